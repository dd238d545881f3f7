// Packed output unit

module dit_packer #(
  parameter int PE_ROWS = 3
) (
  // PE_ROWS is the tile's own parameter (3 or 4). Row block R holds features PE_ROWS*R upwards
  // and takes the column blocks from the one that holds feature PE_ROWS*R+1 up to 7. The last row
  // block has column block 7 alone, and its results for rows past feature 31 are dropped.
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  // Block descriptors
  input  logic         block_start,
  input  logic         block_backward,
  input  logic [3:0]   block_row,
  /* verilator lint_off UNUSEDSIGNAL */
  // Forward blocks have column blocks 0 .. 7, so bits 4:3 are not needed here.
  input  logic [4:0]   block_col,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         block_job_first,
  input  logic         block_job_last,
  // Array drain
  input  logic         drain_valid,
  input  logic [1:0]   drain_row,
  input  logic [1:0]   drain_col,
  input  logic [31:0]  drain_data,
  // Feature 0 chunks
  input  logic         feat0_valid,
  input  logic [3:0]   feat0_index,
  input  logic [127:0] feat0_data,
  // Room for one more forward block
  output logic         pack_room,
  // Packed stream
  output logic         out_valid,
  input  logic         out_ready,
  output logic [255:0] out_data,
  output logic         out_last,
  output logic         forward_sample_done
);

  localparam int DEPTH = 4;

  // Row block geometry
  localparam int RowBlocks = (32 + PE_ROWS - 1) / PE_ROWS;
  localparam logic [3:0] LastBlock = 4'(RowBlocks - 1);
  localparam int LastFeature = PE_ROWS * (RowBlocks - 1);
  localparam logic [3:0] LastResult = 4'(4 * PE_ROWS - 1);

  // Feature 0 fills four rows of buffer 0 at any PE_ROWS
  localparam int Buffer0Rows = 4;
  localparam int Sources = Buffer0Rows + PE_ROWS + 1;

  // Count the corner entries ahead of (row, col) in row-major order
  // The corner keeps only the entries of the last row block that lie above the diagonal.
  function automatic int corner_index(input int row, input int col);
    corner_index = 0;
    for (int i = 0; i < PE_ROWS; i++) begin
      for (int k = 0; k < 4; k++) begin
        if ((4 * i + k < 4 * row + col) && (LastFeature + i < 28 + k)) begin
          corner_index = corner_index + 1;
        end
      end
    end
  endfunction

  localparam int CornerSize = corner_index(PE_ROWS, 0);
  localparam logic [4:0] CornerEnd = 5'(CornerSize - 1);

  // Descriptor queue
  logic [DEPTH-1:0]    queue_backward;
  logic [3:0]          queue_row [DEPTH];
  logic [2:0]          queue_col [DEPTH];
  logic [1:0]          queue_write;
  logic [1:0]          queue_read;
  logic [2:0]          queue_count;
  logic [3:0]          result_count;
  logic                result_last;
  logic                head_backward;
  logic [3:0]          head_row;
  logic [2:0]          head_col;

  // Drain pipeline
  logic                drain1_valid;
  logic [1:0]          drain1_row;
  logic [1:0]          drain1_col;
  logic [31:0]         drain1_data;
  logic [3:0]          drain1_band;
  logic [2:0]          drain1_block;
  logic                drain1_band_done;
  logic                drain1_last_band;
  logic [15:0]         drain1_rounded;
  logic [CornerSize-1:0] drain1_corner;
  logic [15:0]         drain2_data;
  logic [1:0]          drain2_write;
  logic                drain2_corner_write;
  logic [PE_ROWS-1:0]  drain2_row_select;
  logic [31:0]         drain2_col_select;
  logic [CornerSize-1:0] drain2_corner_select;
  logic [1:0]          drain2_done;
  logic                drain2_corner_done;

  // Feature 0 chunks
  logic [3:0]          feat0_row_select;
  logic [3:0]          feat0_group_select;
  logic [3:0]          feat0_count;

  // Band buffers and the last row block's corner
  logic [15:0]         buffer0 [Buffer0Rows][32];
  logic [15:0]         buffer1 [PE_ROWS][32];
  logic [15:0]         corner [CornerSize];
  logic [Buffer0Rows-1:0] buffer0_row_write;
  logic [PE_ROWS-1:0]  buffer1_row_write;
  logic [7:0][15:0]    buffer0_lanes;

  // Occupancy
  logic [1:0]          buffer_busy;
  logic [1:0]          buffer_full;
  logic                corner_busy;
  logic                corner_full;
  logic                opens_band;
  logic                next_new_band;
  logic [3:0]          next_band;
  logic                room;

  // Emission walk
  logic                walk_feature0;
  logic [3:0]          walk_band;
  logic [1:0]          walk_row;
  logic [4:0]          walk_col;
  logic [4:0]          walk_feature;
  logic                walk_corner;
  logic                walk_ready;
  logic                walk_end;
  logic                walk_issue;
  logic [4:0]          in_flight;

  // Read pipeline
  logic                read1_valid;
  logic [Sources-1:0]  read1_source;
  logic [31:0]         read1_col_select;
  logic                read1_last;
  logic                read2_valid;
  logic [Sources-1:0]  read2_source;
  logic [15:0]         read2_rows [Sources];
  logic                read2_last;
  logic [15:0]         read2_entry;
  logic                read3_valid;
  logic [15:0]         read3_entry;
  logic                read3_last;
  logic [15:0]         column_pick [Sources];

  // Beat assembly
  logic [15:0]         staging [16];
  logic [15:0]         staging_next [16];
  logic [4:0]          staged;
  logic                staging_full;
  logic                staging_last;
  logic                taken;

  // Find the first column block of a row block, the one that holds feature PE_ROWS*R+1
  function automatic logic [2:0] first_column(input logic [3:0] row_block);
    first_column = 3'((PE_ROWS * int'(row_block) + 1) / 4);
  endfunction

  // Queue descriptors
  assign head_backward = queue_backward[queue_read];
  assign head_row = queue_row[queue_read];
  assign head_col = queue_col[queue_read];
  assign result_last = drain_valid & (result_count == LastResult);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_write <= '0;
      queue_read <= '0;
      queue_count <= '0;
      result_count <= '0;
    end else begin
      if (block_start) begin
        queue_backward[queue_write] <= block_backward;
        queue_row[queue_write] <= block_row;
        queue_col[queue_write] <= block_col[2:0];
        queue_write <= queue_write + 2'd1;
      end

      if (result_last) begin
        queue_read <= queue_read + 2'd1;
      end

      if (result_last) begin
        result_count <= '0;
      end else if (drain_valid) begin
        result_count <= result_count + 4'd1;
      end

      queue_count <= queue_count + {2'd0, block_start} - {2'd0, result_last};
    end
  end

  // Capture forward results
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain1_valid <= 1'b0;
    end else begin
      drain1_valid <= drain_valid & ~head_backward;
    end
  end

  always_ff @(posedge clk) begin
    drain1_row <= drain_row;
    drain1_col <= drain_col;
    drain1_data <= drain_data;
    drain1_band <= head_row;
    drain1_block <= head_col;
    drain1_band_done <= result_last & (head_col == 3'd7);
  end

  // Round and place results
  // Odd row blocks use buffer 0 and even ones buffer 1, because buffer 0 carries feature 0 ahead
  // of row block 0. The last row block is a single block and goes to the corner, so the next
  // job's row block 0 never waits for it.
  dit_bf16_round u_round (
    .value   (drain1_data),
    .rounded (drain1_rounded)
  );

  assign drain1_last_band = drain1_band == LastBlock;

  for (genvar i = 0; i < PE_ROWS; i++) begin : g_corner_row
    for (genvar k = 0; k < 4; k++) begin : g_corner_col
      if (LastFeature + i < 28 + k) begin : g_kept
        assign drain1_corner[corner_index(i, k)] = (drain1_row == 2'(i)) & (drain1_col == 2'(k));
      end
    end
  end

  always_ff @(posedge clk) begin
    drain2_data <= drain1_rounded;
    drain2_row_select <= PE_ROWS'(4'b0001 << drain1_row);
    drain2_col_select <= 32'd1 << {drain1_block, drain1_col};
    drain2_corner_select <= drain1_corner;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain2_write <= '0;
      drain2_corner_write <= 1'b0;
      drain2_done <= '0;
      drain2_corner_done <= 1'b0;
    end else begin
      drain2_write[0] <= drain1_valid & ~drain1_last_band & drain1_band[0];
      drain2_write[1] <= drain1_valid & ~drain1_last_band & ~drain1_band[0];
      drain2_corner_write <= drain1_valid & drain1_last_band;
      drain2_done[0] <= drain1_valid & drain1_band_done & ~drain1_last_band & drain1_band[0];
      drain2_done[1] <= drain1_valid & drain1_band_done & ~drain1_last_band & ~drain1_band[0];
      drain2_corner_done <= drain1_valid & drain1_band_done & drain1_last_band;
    end
  end

  // Merge buffer 0 writers
  // Chunk i holds elements 8i .. 8i+7, which sit in row i/4, columns 8(i mod 4) .. +7. The chunk
  // comes straight from the read register, and no forward result is placed in buffer 0 at
  // the start of a job.
  assign feat0_row_select = 4'b0001 << feat0_index[3:2];
  assign feat0_group_select = 4'b0001 << feat0_index[1:0];

  for (genvar j = 0; j < 8; j++) begin : g_lane
    assign buffer0_lanes[j] = feat0_valid ? feat0_data[16*j +: 16] : drain2_data;
  end

  // Write band buffers
  // Every 16-bit entry has its own clock gate and no reset. The walk reads a band only after
  // all of its entries are written, so an entry is never read before its first write. Row 3
  // of buffer 0 takes feature 0 alone when PE_ROWS is 3.
  for (genvar i = 0; i < Buffer0Rows; i++) begin : g_buffer0_row
    if (i < PE_ROWS) begin : g_drained
      assign buffer0_row_write[i] = drain2_write[0] & drain2_row_select[i];
    end else begin : g_feature0
      assign buffer0_row_write[i] = 1'b0;
    end

    for (genvar c = 0; c < 32; c++) begin : g_entry
      logic        entry_write;
      logic        entry_clk;
      logic [15:0] entry;

      assign entry_write = (feat0_valid & feat0_row_select[i] & feat0_group_select[c / 8]) |
                           (buffer0_row_write[i] & drain2_col_select[c]);

      dit_clock_gate u_gate (
        .clk         (clk),
        .enable      (entry_write),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        entry <= buffer0_lanes[c % 8];
      end

      assign buffer0[i][c] = entry;
    end
  end

  for (genvar i = 0; i < PE_ROWS; i++) begin : g_buffer1_row
    assign buffer1_row_write[i] = drain2_write[1] & drain2_row_select[i];

    for (genvar c = 0; c < 32; c++) begin : g_entry
      logic        entry_clk;
      logic [15:0] entry;

      dit_clock_gate u_gate (
        .clk         (clk),
        .enable      (buffer1_row_write[i] & drain2_col_select[c]),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        entry <= drain2_data;
      end

      assign buffer1[i][c] = entry;
    end
  end

  // Write the corner
  for (genvar n = 0; n < CornerSize; n++) begin : g_corner
    logic        corner_clk;
    logic [15:0] entry;

    dit_clock_gate u_gate (
      .clk         (clk),
      .enable      (drain2_corner_write & drain2_corner_select[n]),
      .test_enable (scan_en),
      .gated_clk   (corner_clk)
    );

    always_ff @(posedge corner_clk) begin
      entry <= drain2_data;
    end

    assign corner[n] = entry;
  end

  // Walk the entries in packed order
  // Feature 0 is row-major over buffer 0. Row i of row block R is feature a = PE_ROWS*R+i, and
  // it runs from column a+1 to 31.
  assign walk_corner = walk_band == LastBlock;

  always_comb begin
    if (walk_feature0) begin
      walk_ready = buffer_full[0];
      walk_end = (walk_row == 2'd3) & (walk_col == 5'd31);
    end else if (walk_corner) begin
      walk_ready = corner_full;
      walk_end = walk_col == CornerEnd;
    end else begin
      walk_ready = walk_band[0] ? buffer_full[0] : buffer_full[1];
      walk_end = (walk_row == 2'(PE_ROWS - 1)) & (walk_col == 5'd31);
    end
  end

  assign walk_issue = walk_ready & (in_flight != 5'd16);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_feature0 <= 1'b1;
      walk_band <= '0;
      walk_row <= '0;
      walk_col <= '0;
      walk_feature <= '0;
    end else if (walk_issue) begin
      if (walk_end) begin
        walk_feature0 <= ~walk_feature0 & walk_corner;
        walk_band <= walk_feature0 ? 4'd0 : walk_band + 4'd1;
        walk_row <= '0;
        if (walk_feature0) begin
          walk_col <= 5'd1;
          walk_feature <= '0;
        end else if (walk_band >= LastBlock - 4'd1) begin
          walk_col <= '0;
        end else begin
          walk_col <= walk_feature + 5'd2;
          walk_feature <= walk_feature + 5'd1;
        end
      end else if (walk_col == 5'd31) begin
        walk_row <= walk_row + 2'd1;
        walk_col <= walk_feature0 ? 5'd0 : walk_feature + 5'd2;
        walk_feature <= walk_feature + 5'd1;
      end else begin
        walk_col <= walk_col + 5'd1;
      end
    end
  end

  // Issue the entry read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read1_valid <= 1'b0;
      read1_last <= 1'b0;
    end else begin
      read1_valid <= walk_issue;
      read1_last <= walk_issue & walk_end & ~walk_feature0 & walk_corner;
    end
  end

  always_ff @(posedge clk) begin
    if (walk_feature0 || (!walk_corner && walk_band[0])) begin
      read1_source <= Sources'(4'b0001 << walk_row);
    end else if (walk_corner) begin
      read1_source <= Sources'(1) << (Sources - 1);
    end else begin
      read1_source <= Sources'(4'b0001 << walk_row) << Buffer0Rows;
    end
    read1_col_select <= 32'd1 << walk_col;
  end

  // Pick the column in every row
  always_comb begin
    for (int i = 0; i < Buffer0Rows; i++) begin
      column_pick[i] = '0;
      for (int c = 0; c < 32; c++) begin
        column_pick[i] = column_pick[i] | (buffer0[i][c] & {16{read1_col_select[c]}});
      end
    end
    for (int i = 0; i < PE_ROWS; i++) begin
      column_pick[Buffer0Rows + i] = '0;
      for (int c = 0; c < 32; c++) begin
        column_pick[Buffer0Rows + i] = column_pick[Buffer0Rows + i] |
                                       (buffer1[i][c] & {16{read1_col_select[c]}});
      end
    end
    column_pick[Sources - 1] = '0;
    for (int n = 0; n < CornerSize; n++) begin
      column_pick[Sources - 1] = column_pick[Sources - 1] | (corner[n] & {16{read1_col_select[n]}});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read2_valid <= 1'b0;
      read2_last <= 1'b0;
    end else begin
      read2_valid <= read1_valid;
      read2_last <= read1_last;
    end
  end

  always_ff @(posedge clk) begin
    read2_source <= read1_source;
    for (int s = 0; s < Sources; s++) begin
      read2_rows[s] <= column_pick[s];
    end
  end

  // Pick the row
  always_comb begin
    read2_entry = '0;
    for (int s = 0; s < Sources; s++) begin
      read2_entry = read2_entry | (read2_rows[s] & {16{read2_source[s]}});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read3_valid <= 1'b0;
      read3_last <= 1'b0;
    end else begin
      read3_valid <= read2_valid;
      read3_last <= read2_last;
    end
  end

  always_ff @(posedge clk) begin
    read3_entry <= read2_entry;
  end

  // Assemble beats
  // Entries enter at lane 15 and move down one lane each, so the first of a beat ends in lane 0.
  // The walk keeps at most 16 entries between issue and the taking of their beat, so a full
  // beat stays still until the skid buffer takes it.
  assign taken = staging_full & out_ready;

  always_comb begin
    for (int l = 0; l < 15; l++) begin
      staging_next[l] = staging[l + 1];
    end
    staging_next[15] = read3_entry;
  end

  // Shift two lanes on each clock gate
  for (genvar p = 0; p < 8; p++) begin : g_staging
    logic        pair_clk;
    logic [15:0] lane_low;
    logic [15:0] lane_high;

    dit_clock_gate #(
      .DRIVE (2)
    ) u_gate (
      .clk         (clk),
      .enable      (read3_valid),
      .test_enable (scan_en),
      .gated_clk   (pair_clk)
    );

    always_ff @(posedge pair_clk) begin
      lane_low <= staging_next[2*p];
      lane_high <= staging_next[2*p + 1];
    end

    assign staging[2*p] = lane_low;
    assign staging[2*p + 1] = lane_high;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      staged <= '0;
      staging_full <= 1'b0;
      staging_last <= 1'b0;
    end else if (read3_valid) begin
      staged <= staged + 5'd1;
      staging_full <= staged == 5'd15;
      staging_last <= staging_last | read3_last;
    end else if (taken) begin
      staged <= '0;
      staging_full <= 1'b0;
      staging_last <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_flight <= '0;
    end else if (taken) begin
      in_flight <= '0;
    end else if (walk_issue) begin
      in_flight <= in_flight + 5'd1;
    end
  end

  // Present beats
  assign out_valid = staging_full;
  assign out_last = staging_last;

  for (genvar l = 0; l < 16; l++) begin : g_out
    assign out_data[16*l +: 16] = staging[l];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      forward_sample_done <= 1'b0;
    end else begin
      forward_sample_done <= taken & staging_last;
    end
  end

  // Track buffer occupancy
  // A buffer is busy from the block that opens its band until the walk leaves it.
  assign opens_band = block_col[2:0] == first_column(block_row);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_busy <= '0;
      buffer_full <= '0;
      corner_busy <= 1'b0;
      corner_full <= 1'b0;
      feat0_count <= '0;
    end else begin
      if (block_start && !block_backward && block_job_first) begin
        buffer_busy <= 2'b11;
      end else if (block_start && !block_backward && opens_band) begin
        if (block_row == LastBlock) begin
          corner_busy <= 1'b1;
        end else if (block_row[0]) begin
          buffer_busy[0] <= 1'b1;
        end else begin
          buffer_busy[1] <= 1'b1;
        end
      end

      if (feat0_valid) begin
        feat0_count <= feat0_count + 4'd1;
      end

      if ((feat0_valid && feat0_count == 4'd15) || drain2_done[0]) begin
        buffer_full[0] <= 1'b1;
      end

      if (drain2_done[1]) begin
        buffer_full[1] <= 1'b1;
      end

      if (drain2_corner_done) begin
        corner_full <= 1'b1;
      end

      if (walk_issue && walk_end) begin
        if (walk_feature0 || (!walk_corner && walk_band[0])) begin
          buffer_busy[0] <= 1'b0;
          buffer_full[0] <= 1'b0;
        end else if (walk_corner) begin
          corner_busy <= 1'b0;
          corner_full <= 1'b0;
        end else begin
          buffer_busy[1] <= 1'b0;
          buffer_full[1] <= 1'b0;
        end
      end
    end
  end

  // Predict the needs of the next forward block
  // A job's first block needs both buffers, for feature 0 and row block 0.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_new_band <= 1'b1;
      next_band <= '0;
    end else if (block_start && !block_backward) begin
      next_new_band <= block_job_last | (block_col[2:0] == 3'd7);
      next_band <= block_job_last ? 4'd0 : block_row + 4'd1;
    end
  end

  always_comb begin
    if (!next_new_band) begin
      room = 1'b1;
    end else if (next_band == 4'd0) begin
      room = ~buffer_busy[0] & ~buffer_busy[1];
    end else if (next_band == LastBlock) begin
      room = ~corner_busy;
    end else if (next_band[0]) begin
      room = ~buffer_busy[0];
    end else begin
      room = ~buffer_busy[1];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pack_room <= 1'b0;
    end else begin
      pack_room <= room;
    end
  end

  // Arm the checks after the first reset cycle
  // The flop starts at 0 in simulation, so the checks stay off until reset has reached the
  // logic, even when the synchronizer output powers up high. Only the checks read it, so
  // synthesis removes it.
  /* verilator lint_off PROCASSINIT */
  logic checks_armed = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  // Check the protocol
  always_ff @(posedge clk) begin
    if (rst_n && checks_armed) begin
      assert (!(block_start && queue_count == 3'(DEPTH)));
      assert (!(drain_valid && queue_count == 3'd0));
      assert (!(feat0_valid && drain2_write[0]));
      assert (!(read3_valid && staging_full));
      assert (!(block_start && !block_backward && block_row > LastBlock));
    end
  end

endmodule
