// Gradient output unit

module dit_grad_out #(
  parameter int PE_ROWS = 3
) (
  // PE_ROWS is the tile's own parameter (3 or 4). Row block R holds features PE_ROWS*R upwards,
  // and a group sends only the rows that lie below feature 32.
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  // Block descriptors
  input  logic         block_start,
  input  logic         block_backward,
  input  logic [3:0]   block_row,
  /* verilator lint_off UNUSEDSIGNAL */
  // A group follows bits 2:0 of the element block alone.
  input  logic [4:0]   block_col,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         block_job_first,
  input  logic         block_job_last,
  // Array drain
  input  logic         drain_valid,
  input  logic [1:0]   drain_row,
  input  logic [1:0]   drain_col,
  input  logic [31:0]  drain_data,
  // Job events
  /* verilator lint_off UNUSEDSIGNAL */
  // Jobs are tracked through the block descriptors, so these are not needed here.
  input  logic         job_start,
  input  logic         job_backward,
  input  logic [1:0]   job_slot,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         job_abort,
  input  logic         gout_release,
  // Room for one more backward block
  output logic         gout_room,
  // Gradient output stream
  output logic         out_valid,
  input  logic         out_ready,
  output logic [255:0] out_data,
  output logic         out_last,
  output logic         backward_sample_done
);

  localparam int DEPTH = 4;

  // Row block geometry
  localparam int RowBlocks = (32 + PE_ROWS - 1) / PE_ROWS;
  localparam logic [3:0] LastBlock = 4'(RowBlocks - 1);
  localparam logic [1:0] FullEnd = 2'(PE_ROWS - 1);
  localparam logic [1:0] LastEnd = 2'(32 - PE_ROWS * (RowBlocks - 1) - 1);
  localparam logic [3:0] LastResult = 4'(4 * PE_ROWS - 1);

  // Descriptor queue
  logic [DEPTH-1:0]    queue_backward;
  logic [DEPTH-1:0]    queue_buffer;
  logic [1:0]          queue_offset [DEPTH];
  logic [DEPTH-1:0]    queue_group_end;
  logic [DEPTH-1:0]    queue_tag;
  logic [DEPTH-1:0]    queue_drop;
  logic [1:0]          queue_write;
  logic [1:0]          queue_read;
  logic [2:0]          queue_count;
  logic [3:0]          result_count;
  logic                result_last;
  logic                job_tag;
  logic                push_tag;

  // Drain pipeline
  logic                drain1_valid;
  logic [1:0]          drain1_row;
  logic [1:0]          drain1_col;
  logic [31:0]         drain1_data;
  logic                drain1_buffer;
  logic [1:0]          drain1_offset;
  logic                drain1_group_done;
  logic                drain1_tag;
  logic [15:0]         drain1_rounded;
  logic [15:0]         drain2_data;
  logic [1:0]          drain2_write;
  logic [PE_ROWS-1:0]  drain2_row_select;
  logic [15:0]         drain2_col_select;
  logic [1:0]          drain2_done;
  logic                drain2_tag;

  // Reorder groups
  logic [15:0]         group [2][PE_ROWS][16];
  logic                drain2_abort;
  logic [1:0]          group_write;
  logic [PE_ROWS-1:0]  row_write [2];
  logic [1:0]          group_busy;
  logic [1:0]          group_full;
  logic [1:0]          group_tag;
  logic [1:0]          group_first;
  logic [1:0]          group_last;
  logic [1:0]          group_abort;
  logic [1:0]          group_end [2];
  logic                emit_end;

  // Room prediction
  logic                next_new_group;
  logic                next_buffer;

  // Emission
  logic                emit_buffer;
  logic [1:0]          emit_row;
  logic                emit_taken;
  logic [255:0]        emit_beat;
  logic [PE_ROWS-1:0]  emit_select [2];

  // Queue descriptors
  assign result_last = drain_valid & (result_count == LastResult);
  assign push_tag = block_job_first ? ~job_tag : job_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_write <= '0;
      queue_read <= '0;
      queue_count <= '0;
      result_count <= '0;
      job_tag <= 1'b0;
    end else begin
      if (block_start) begin
        queue_backward[queue_write] <= block_backward;
        queue_buffer[queue_write] <= block_col[2];
        queue_offset[queue_write] <= block_col[1:0];
        queue_group_end[queue_write] <= block_col[1:0] == 2'd3;
        queue_tag[queue_write] <= push_tag;
        queue_drop[queue_write] <= 1'b0;
        queue_write <= queue_write + 2'd1;
      end

      if (block_start && block_backward) begin
        job_tag <= push_tag;
      end

      // Mark the aborted job's blocks that are still draining
      if (job_abort) begin
        for (int i = 0; i < DEPTH; i++) begin
          if (queue_backward[i] && queue_tag[i] == job_tag) begin
            queue_drop[i] <= 1'b1;
          end
        end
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

  // Capture backward results
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain1_valid <= 1'b0;
    end else begin
      drain1_valid <= drain_valid & queue_backward[queue_read] & ~queue_drop[queue_read] &
                      ~(job_abort & (queue_tag[queue_read] == job_tag));
    end
  end

  always_ff @(posedge clk) begin
    drain1_row <= drain_row;
    drain1_col <= drain_col;
    drain1_data <= drain_data;
    drain1_buffer <= queue_buffer[queue_read];
    drain1_offset <= queue_offset[queue_read];
    drain1_group_done <= result_last & queue_group_end[queue_read];
    drain1_tag <= queue_tag[queue_read];
  end

  // Round and place results
  dit_bf16_round u_round (
    .value   (drain1_data),
    .rounded (drain1_rounded)
  );

  always_ff @(posedge clk) begin
    drain2_data <= drain1_rounded;
    drain2_row_select <= PE_ROWS'(4'b0001 << drain1_row);
    drain2_col_select <= 16'd1 << {drain1_offset, drain1_col};
    drain2_tag <= drain1_tag;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain2_write <= '0;
      drain2_done <= '0;
    end else begin
      drain2_write[0] <= drain1_valid & ~drain1_buffer & ~(job_abort & (drain1_tag == job_tag));
      drain2_write[1] <= drain1_valid & drain1_buffer & ~(job_abort & (drain1_tag == job_tag));
      drain2_done[0] <= drain1_valid & drain1_group_done & ~drain1_buffer & ~(job_abort & (drain1_tag == job_tag));
      drain2_done[1] <= drain1_valid & drain1_group_done & drain1_buffer & ~(job_abort & (drain1_tag == job_tag));
    end
  end

  // Write reorder groups
  // Block Q of a row block fills columns 4(Q mod 4) .. +3 of group (Q / 4) mod 2. Every entry
  // has its own clock gate and no reset, because a group is sent only after all of its entries
  // are written. A result whose job is aborted in the cycle of its write is dropped as well.
  assign drain2_abort = job_abort & (drain2_tag == job_tag);

  for (genvar b = 0; b < 2; b++) begin : g_group_write
    assign group_write[b] = drain2_write[b] & ~drain2_abort;

    for (genvar i = 0; i < PE_ROWS; i++) begin : g_row
      assign row_write[b][i] = group_write[b] & drain2_row_select[i];

      for (genvar c = 0; c < 16; c++) begin : g_entry
        logic        entry_clk;
        logic [15:0] entry;

        dit_clock_gate u_gate (
          .clk         (clk),
          .enable      (row_write[b][i] & drain2_col_select[c]),
          .test_enable (scan_en),
          .gated_clk   (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
          entry <= drain2_data;
        end

        assign group[b][i][c] = entry;
      end
    end
  end

  // Send beats
  // Row k of a group is feature PE_ROWS*R+k, elements 16q .. 16q+15. The first beat of a job
  // waits for gout_release.
  // Select the emitted row
  for (genvar b = 0; b < 2; b++) begin : g_emit_select
    assign emit_select[b] = {PE_ROWS{emit_buffer == 1'(b)}} & PE_ROWS'(4'b0001 << emit_row);
  end

  always_comb begin
    emit_beat = '0;
    for (int b = 0; b < 2; b++) begin
      for (int i = 0; i < PE_ROWS; i++) begin
        for (int c = 0; c < 16; c++) begin
          emit_beat[16*c +: 16] = emit_beat[16*c +: 16] | (group[b][i][c] & {16{emit_select[b][i]}});
        end
      end
    end
  end

  assign out_valid = group_full[emit_buffer] & (~group_first[emit_buffer] | (emit_row != 2'd0) | gout_release);
  assign out_data = emit_beat;
  assign emit_end = emit_row == group_end[emit_buffer];
  assign out_last = group_last[emit_buffer] & emit_end;
  assign emit_taken = out_valid & out_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      emit_buffer <= 1'b0;
      emit_row <= '0;
    end else if (emit_taken) begin
      if (emit_end) begin
        emit_buffer <= ~emit_buffer;
        emit_row <= '0;
      end else begin
        emit_row <= emit_row + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      backward_sample_done <= 1'b0;
    end else begin
      backward_sample_done <= emit_taken & out_last;
    end
  end

  // Track groups
  // A group is busy from the block that opens it until its last beat is loaded. The last row
  // block sends only its rows below feature 32.
  for (genvar b = 0; b < 2; b++) begin : g_group
    assign group_abort[b] = job_abort & group_busy[b] & (group_tag[b] == job_tag);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        group_busy[b] <= 1'b0;
        group_full[b] <= 1'b0;
        group_tag[b] <= 1'b0;
        group_first[b] <= 1'b0;
        group_last[b] <= 1'b0;
        group_end[b] <= FullEnd;
      end else if (group_abort[b]) begin
        group_busy[b] <= 1'b0;
        group_full[b] <= 1'b0;
        group_first[b] <= 1'b0;
        group_last[b] <= 1'b0;
      end else begin
        if (block_start && block_backward && block_col[2] == 1'(b)) begin
          if (block_col[1:0] == 2'd0) begin
            group_busy[b] <= 1'b1;
            group_tag[b] <= push_tag;
            group_first[b] <= block_job_first;
            group_end[b] <= (block_row == LastBlock) ? LastEnd : FullEnd;
          end
          if (block_job_last) begin
            group_last[b] <= 1'b1;
          end
        end

        if (drain2_done[b]) begin
          group_full[b] <= 1'b1;
        end

        if (emit_taken && emit_buffer == 1'(b) && emit_end) begin
          group_busy[b] <= 1'b0;
          group_full[b] <= 1'b0;
          group_first[b] <= 1'b0;
          group_last[b] <= 1'b0;
        end
      end
    end
  end

  // Predict the needs of the next backward block
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_new_group <= 1'b1;
      next_buffer <= 1'b0;
    end else if (job_abort) begin
      next_new_group <= 1'b1;
      next_buffer <= 1'b0;
    end else if (block_start && block_backward) begin
      next_new_group <= block_col[1:0] == 2'd3;
      next_buffer <= ~block_col[2];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gout_room <= 1'b0;
    end else begin
      gout_room <= ~next_new_group | ~group_busy[next_buffer];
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
      assert (!(block_start && job_abort));
      assert (!(block_start && block_backward && block_col[1:0] == 2'd0 && group_busy[block_col[2]]));
      assert (!(block_start && block_backward && block_row > LastBlock));
    end
  end

endmodule
