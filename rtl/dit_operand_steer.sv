// Operand steering

module dit_operand_steer #(
  parameter int PE_ROWS = 3
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  // Read command, address cycle
  input  logic [3:0]            read_pair,
  input  logic                  read_odd,
  input  logic                  read_lane_load,
  input  logic [2:0]            read_lane,
  input  logic                  read_feat0,
  input  logic [3:0]            read_feat0_index,
  input  logic                  read_column,
  input  logic                  read_half,
  input  logic                  gmat_read,
  input  logic                  gmat_read_upper,
  input  logic [1:0]            gmat_read_offset,
  // Step command, address cycle
  input  logic                  step_valid,
  input  logic                  step_phase,
  input  logic                  step_first,
  input  logic                  step_last,
  input  logic [PE_ROWS-1:0]    step_acc_en,
  input  logic                  step_backward,
  input  logic                  step_dense,
  input  logic [2:0]            step_element,
  input  logic                  step_buffer,
  input  logic [1:0]            step_gmat_column,
  input  logic [4:0]            step_dense_index,
  // Read data
  input  logic [3:0][127:0]     pair_data,
  input  logic [255:0]          gmat_word,
  output logic [4:0]            dense_index,
  input  logic [63:0]           dense_elems,
  // Feature 0 for the packer
  output logic                  feat0_valid,
  output logic [3:0]            feat0_index,
  output logic [127:0]          feat0_data,
  // Block announcement
  output logic                  block_start,
  // Array edge registers
  output logic                  in_valid,
  output logic                  in_phase,
  output logic                  in_first,
  output logic                  in_last,
  output logic [PE_ROWS-1:0][15:0] in_row,
  output logic [PE_ROWS-1:0]    in_row_acc_en,
  output logic [1:0][15:0]      in_col
);

  // Read tag pipeline
  logic            read1_valid;
  logic [3:0]      read1_pair;
  logic            read1_odd;
  logic            read1_lane_load;
  logic [2:0]      read1_lane;
  logic            read1_feat0;
  logic [3:0]      read1_feat0_index;
  logic            read1_column;
  logic            read1_half;
  logic            gmat1_valid;
  logic            gmat1_upper;
  logic [1:0]      gmat1_offset;
  logic [3:0]      sample_select;
  logic            read2_odd;
  logic            read2_lane_load;
  logic [2:0]      read2_lane;
  logic            read2_feat0;
  logic [3:0]      read2_feat0_index;
  logic            read2_column;
  logic            read2_half;
  logic            read3_odd;
  logic            read3_lane_load;
  logic [2:0]      read3_lane;
  logic            read3_feat0;
  logic [3:0]      read3_feat0_index;
  logic            read3_column;
  logic            read3_half;

  // Step pipeline
  logic            step1_valid;
  logic            step1_phase;
  logic            step1_first;
  logic            step1_last;
  logic [PE_ROWS-1:0] step1_acc_en;
  logic            step1_backward;
  logic            step1_dense;
  logic [2:0]      step1_element;
  logic            step1_buffer;
  logic [1:0]      step1_gmat_column;
  logic [4:0]      step1_dense_index;
  logic            step2_valid;
  logic            step2_phase;
  logic            step2_first;
  logic            step2_last;
  logic [PE_ROWS-1:0] step2_acc_en;
  logic            step2_backward;
  logic            step2_dense;
  logic [2:0]      step2_element;
  logic            step2_buffer;
  logic [1:0]      step2_gmat_column;
  logic [4:0]      step2_dense_index;
  logic            step3_valid;
  logic            step3_phase;
  logic            step3_first;
  logic            step3_last;
  logic [PE_ROWS-1:0] step3_acc_en;
  logic            step3_backward;
  logic            step3_dense;
  logic [2:0]      step3_element;
  logic            step3_buffer;
  logic [3:0]      step3_gmat_select;

  // Edge selects, one-hot, in the cycle before the edge registers
  logic            step4_valid;
  logic            step4_phase;
  logic            step4_first;
  logic            step4_last;
  logic [PE_ROWS-1:0] step4_acc_en;
  logic [15:0]     row_select;
  logic            row_matrix;
  logic            row_one;
  logic [15:0]     column_select_even;
  logic [15:0]     column_select_odd;
  logic            column_back_even;
  logic            column_back_odd;
  logic [15:0]     forward_select;

  // Read register and lane buffers
  logic [127:0]                       read_word;
  logic [127:0]                       sample_word;
  logic [PE_ROWS-1:0]                 matrix_load;
  logic [PE_ROWS-1:0][3:0]            matrix_select;
  logic [PE_ROWS-1:0][3:0][15:0]      matrix_row;
  logic [PE_ROWS-1:0][1:0][7:0][15:0] row_buffer;
  logic [3:0][1:0][7:0][15:0]         column_buffer;
  logic [3:0][15:0]                   column_lane;
  logic [PE_ROWS-1:0][15:0]           matrix_lane;
  logic [PE_ROWS-1:0][15:0]           matrix_column;
  logic [PE_ROWS-1:0][15:0]           row_next;
  logic [1:0][15:0]                   column_next;

  // Clock gates
  logic                           pipe_enable;
  logic                           pipe_clk;
  logic                           read_enable;
  logic                           read_clk;
  logic                           column_enable;
  logic                           column_clk;
  logic                           matrix_lane_enable;
  logic                           matrix_lane_clk;
  logic                           step3_matrix;

  // Gate the pipeline while no job runs or drains
  assign pipe_enable = ~rst_n | step_valid | gmat_read | (|read_pair) | read1_valid | gmat1_valid |
                       (|sample_select) | (|matrix_load) | read3_lane_load | read3_feat0 | read3_column |
                       step1_valid | step2_valid | step3_valid | step4_valid | in_valid;

  dit_clock_gate u_pipe_gate (
    .clk         (clk),
    .enable      (pipe_enable),
    .test_enable (scan_en),
    .gated_clk   (pipe_clk)
  );

  // Pipe tags through the bank address stage
  always_ff @(posedge pipe_clk) begin
    if (!rst_n) begin
      read1_valid <= 1'b0;
      read1_pair <= '0;
      read1_odd <= 1'b0;
      read1_lane_load <= 1'b0;
      read1_lane <= '0;
      read1_feat0 <= 1'b0;
      read1_feat0_index <= '0;
      read1_column <= 1'b0;
      read1_half <= 1'b0;
      gmat1_valid <= 1'b0;
      gmat1_upper <= 1'b0;
      gmat1_offset <= '0;
      step1_valid <= 1'b0;
      step1_phase <= 1'b0;
      step1_first <= 1'b0;
      step1_last <= 1'b0;
      step1_acc_en <= '0;
      step1_backward <= 1'b0;
      step1_dense <= 1'b0;
      step1_element <= '0;
      step1_buffer <= 1'b0;
      step1_gmat_column <= '0;
      step1_dense_index <= '0;
    end else begin
      read1_valid <= |read_pair;
      read1_pair <= read_pair;
      read1_odd <= read_odd;
      read1_lane_load <= read_lane_load;
      read1_lane <= read_lane;
      read1_feat0 <= read_feat0;
      read1_feat0_index <= read_feat0_index;
      read1_column <= read_column;
      read1_half <= read_half;
      gmat1_valid <= gmat_read;
      gmat1_upper <= gmat_read_upper;
      gmat1_offset <= gmat_read_offset;
      step1_valid <= step_valid;
      step1_phase <= step_phase;
      step1_first <= step_first;
      step1_last <= step_last;
      step1_acc_en <= step_acc_en;
      step1_backward <= step_backward;
      step1_dense <= step_dense;
      step1_element <= step_element;
      step1_buffer <= step_buffer;
      step1_gmat_column <= step_gmat_column;
      step1_dense_index <= step_dense_index;
    end
  end

  // Pipe tags through the macro access stage
  always_ff @(posedge pipe_clk) begin
    if (!rst_n) begin
      sample_select <= '0;
      read2_odd <= 1'b0;
      read2_lane_load <= 1'b0;
      read2_lane <= '0;
      read2_feat0 <= 1'b0;
      read2_feat0_index <= '0;
      read2_column <= 1'b0;
      read2_half <= 1'b0;
      matrix_load <= '0;
      step2_valid <= 1'b0;
      step2_phase <= 1'b0;
      step2_first <= 1'b0;
      step2_last <= 1'b0;
      step2_acc_en <= '0;
      step2_backward <= 1'b0;
      step2_dense <= 1'b0;
      step2_element <= '0;
      step2_buffer <= 1'b0;
      step2_gmat_column <= '0;
      step2_dense_index <= '0;
    end else begin
      sample_select <= read1_valid ? read1_pair : 4'd0;
      read2_odd <= read1_odd;
      read2_lane_load <= read1_lane_load;
      read2_lane <= read1_lane;
      read2_feat0 <= read1_feat0;
      read2_feat0_index <= read1_feat0_index;
      read2_column <= read1_column;
      read2_half <= read1_half;
      for (int r = 0; r < PE_ROWS; r++) begin
        matrix_load[r] <= gmat1_valid & (gmat1_upper == ({1'b0, gmat1_offset} + 3'(r) > 3'd3));
      end
      step2_valid <= step1_valid;
      step2_phase <= step1_phase;
      step2_first <= step1_first;
      step2_last <= step1_last;
      step2_acc_en <= step1_acc_en;
      step2_backward <= step1_backward;
      step2_dense <= step1_dense;
      step2_element <= step1_element;
      step2_buffer <= step1_buffer;
      step2_gmat_column <= step1_gmat_column;
      step2_dense_index <= step1_dense_index;
    end
  end

  // Decode the sub-block row of each PE row
  // PE row r holds sub-block row (offset + r) mod 4 of the lower word, or of the upper word
  // past the end of the lower one.
  always_ff @(posedge pipe_clk) begin
    for (int r = 0; r < PE_ROWS; r++) begin
      matrix_select[r] <= 4'b0001 << 2'(gmat1_offset + 2'(r));
    end
  end

  // Select the sample
  // This cycle holds the macro output, the pair select at each channel and this 4:1 select,
  // so nothing else may be added in front of the read register.
  always_comb begin
    sample_word = '0;
    for (int s = 0; s < 4; s++) begin
      sample_word = sample_word | ({128{sample_select[s]}} & pair_data[s]);
    end
  end

  // Capture the read register
  assign read_enable = ~rst_n | (|sample_select);

  dit_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_enable),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_word <= sample_word;
  end

  // Capture the gradient matrix rows
  // Each PE row keeps only its own sub-block row of the word it needs. The 4:1 sub-row select
  // sits in the cycle of the macro output, in place of the pair and sample selects of the bank
  // path. When a step group needs two words, the upper one arrives a cycle ahead of the lower.
  for (genvar r = 0; r < PE_ROWS; r++) begin : g_matrix_row
    logic        enable;
    logic        gated_clk;
    logic [63:0] selected;
    logic [63:0] entries;

    assign enable = ~rst_n | matrix_load[r];

    dit_clock_gate u_matrix_gate (
      .clk         (clk),
      .enable      (enable),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_comb begin
      selected = '0;
      for (int s = 0; s < 4; s++) begin
        selected = selected | ({64{matrix_select[r][s]}} & gmat_word[64 * s +: 64]);
      end
    end

    always_ff @(posedge gated_clk) begin
      entries <= selected;
    end

    assign matrix_row[r] = entries;
  end

  // Pipe tags to the read register stage
  always_ff @(posedge pipe_clk) begin
    if (!rst_n) begin
      read3_odd <= 1'b0;
      read3_lane_load <= 1'b0;
      read3_lane <= '0;
      read3_feat0 <= 1'b0;
      read3_feat0_index <= '0;
      read3_column <= 1'b0;
      read3_half <= 1'b0;
      step3_valid <= 1'b0;
      step3_phase <= 1'b0;
      step3_first <= 1'b0;
      step3_last <= 1'b0;
      step3_acc_en <= '0;
      step3_backward <= 1'b0;
      step3_dense <= 1'b0;
      step3_element <= '0;
      step3_buffer <= 1'b0;
      step3_gmat_select <= '0;
      dense_index <= '0;
    end else begin
      read3_odd <= read2_odd;
      read3_lane_load <= read2_lane_load;
      read3_lane <= read2_lane;
      read3_feat0 <= read2_feat0;
      read3_feat0_index <= read2_feat0_index;
      read3_column <= read2_column;
      read3_half <= read2_half;
      step3_valid <= step2_valid;
      step3_phase <= step2_phase;
      step3_first <= step2_first;
      step3_last <= step2_last;
      step3_acc_en <= step2_acc_en;
      step3_backward <= step2_backward;
      step3_dense <= step2_dense;
      step3_element <= step2_element;
      step3_buffer <= step2_buffer;
      step3_gmat_select <= 4'b0001 << step2_gmat_column;
      dense_index <= step2_dense_index;
    end
  end

  // Present feature 0 chunks
  assign feat0_valid = read3_feat0;
  assign feat0_index = read3_feat0_index;
  assign feat0_data = read_word;

  // Fill the forward lane buffers
  // Each forward lane has two chunk buffers, filled alternately by chunk parity, so a lane can
  // be refilled anywhere in the 16 cycles before its next chunk is used. Row lanes are
  // 0 .. PE_ROWS-1 and column lanes 4 .. 7.
  for (genvar l = 0; l < 8; l++) begin : g_lane
    if (l < PE_ROWS || l >= 4) begin : g_used
      for (genvar b = 0; b < 2; b++) begin : g_buffer
        logic         enable;
        logic         gated_clk;
        logic [127:0] chunk;

        assign enable = ~rst_n | (read3_lane_load & (read3_lane == 3'(l)) & (read3_odd == 1'(b)));

        dit_clock_gate u_lane_gate (
          .clk         (clk),
          .enable      (enable),
          .test_enable (scan_en),
          .gated_clk   (gated_clk)
        );

        always_ff @(posedge gated_clk) begin
          chunk <= read_word;
        end

        if (l < 4) begin : g_row
          assign row_buffer[l][b] = chunk;
        end else begin : g_column
          assign column_buffer[l - 4][b] = chunk;
        end
      end
    end
  end

  // Load backward column operands
  // A step uses 4 of the 8 elements of its chunk, or 4 dense gradient elements in the dense step.
  assign column_enable = ~rst_n | read3_column | (step3_valid & step3_dense & ~step3_phase);

  dit_clock_gate u_column_gate (
    .clk         (clk),
    .enable      (column_enable),
    .test_enable (scan_en),
    .gated_clk   (column_clk)
  );

  always_ff @(posedge column_clk) begin
    if (read3_column) begin
      column_lane <= read3_half ? read_word[127:64] : read_word[63:0];
    end else begin
      column_lane <= dense_elems;
    end
  end

  // Load backward row operands
  // A gradient matrix word holds a 4 x 4 sub-block, and step j takes its column j mod 4.
  assign step3_matrix = step3_valid & step3_backward & ~step3_dense & ~step3_phase;
  assign matrix_lane_enable = ~rst_n | step3_matrix;

  dit_clock_gate u_matrix_lane_gate (
    .clk         (clk),
    .enable      (matrix_lane_enable),
    .test_enable (scan_en),
    .gated_clk   (matrix_lane_clk)
  );

  // Write each row out as one AND-OR, because Icarus rejects a loop index into this packed array.
  for (genvar r = 0; r < PE_ROWS; r++) begin : g_matrix_column
    assign matrix_column[r] = ({16{step3_gmat_select[0]}} & matrix_row[r][0])
                            | ({16{step3_gmat_select[1]}} & matrix_row[r][1])
                            | ({16{step3_gmat_select[2]}} & matrix_row[r][2])
                            | ({16{step3_gmat_select[3]}} & matrix_row[r][3]);
  end

  always_ff @(posedge matrix_lane_clk) begin
    matrix_lane <= matrix_column;
  end

  // Decode edge selects
  always_comb begin
    forward_select = '0;
    forward_select[{step3_buffer, step3_element}] = step3_valid & ~step3_backward;
  end

  always_ff @(posedge pipe_clk) begin
    if (!rst_n) begin
      step4_valid <= 1'b0;
      step4_phase <= 1'b0;
      step4_first <= 1'b0;
      step4_last <= 1'b0;
      step4_acc_en <= '0;
      row_select <= '0;
      row_matrix <= 1'b0;
      row_one <= 1'b0;
      column_select_even <= '0;
      column_select_odd <= '0;
      column_back_even <= 1'b0;
      column_back_odd <= 1'b0;
      block_start <= 1'b0;
    end else begin
      step4_valid <= step3_valid;
      step4_phase <= step3_phase;
      step4_first <= step3_first;
      step4_last <= step3_last;
      step4_acc_en <= step3_acc_en;
      row_select <= forward_select;
      row_matrix <= step3_valid & step3_backward & ~step3_dense;
      row_one <= step3_valid & step3_backward & step3_dense;
      column_select_even <= step3_phase ? 16'd0 : forward_select;
      column_select_odd <= step3_phase ? forward_select : 16'd0;
      column_back_even <= step3_valid & step3_backward & ~step3_phase;
      column_back_odd <= step3_valid & step3_backward & step3_phase;
      block_start <= step3_valid & step3_first & ~step3_phase;
    end
  end

  // Select row operands
  // A PE row whose accumulate enable is low gets operand 0, as in the dense step and for the
  // idle rows of a short row block.
  for (genvar r = 0; r < PE_ROWS; r++) begin : g_row_operand
    logic [255:0] chunks;
    logic [15:0]  operand;

    assign chunks = {row_buffer[r][1], row_buffer[r][0]};

    always_comb begin
      operand = {16{row_matrix}} & matrix_lane[r];
      if (r == 0) begin
        operand = operand | ({16{row_one}} & 16'h3F80);
      end
      for (int k = 0; k < 16; k++) begin
        operand = operand | ({16{row_select[k]}} & chunks[16 * k +: 16]);
      end
    end

    assign row_next[r] = {16{step4_acc_en[r]}} & operand;
  end

  // Select column operands
  // PE column c takes lane 4 + 2c in phase A and lane 5 + 2c in phase B.
  for (genvar c = 0; c < 2; c++) begin : g_column_operand
    logic [255:0] even_chunks;
    logic [255:0] odd_chunks;
    logic [15:0]  operand;

    assign even_chunks = {column_buffer[2 * c][1], column_buffer[2 * c][0]};
    assign odd_chunks = {column_buffer[2 * c + 1][1], column_buffer[2 * c + 1][0]};

    always_comb begin
      operand = ({16{column_back_even}} & column_lane[2 * c]) | ({16{column_back_odd}} & column_lane[2 * c + 1]);
      for (int k = 0; k < 16; k++) begin
        operand = operand | ({16{column_select_even[k]}} & even_chunks[16 * k +: 16]);
        operand = operand | ({16{column_select_odd[k]}} & odd_chunks[16 * k +: 16]);
      end
    end

    assign column_next[c] = operand;
  end

  // Load the array edge registers
  always_ff @(posedge pipe_clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_phase <= 1'b0;
      in_first <= 1'b0;
      in_last <= 1'b0;
      in_row_acc_en <= '0;
      in_row <= '0;
      in_col <= '0;
    end else begin
      in_valid <= step4_valid;
      in_phase <= step4_phase;
      in_first <= step4_first;
      in_last <= step4_last;
      in_row_acc_en <= step4_acc_en;
      in_row <= row_next;
      in_col <= column_next;
    end
  end

endmodule
