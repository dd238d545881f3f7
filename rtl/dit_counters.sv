// Counters and status flags

module dit_counters (
  input  logic             clk,
  input  logic             rst_n,
  // Clears from dit_regs (axi_clk registers, seen here for two cycles)
  //   counter_clear    COUNTER_CLEAR bit 0
  //   status_clear[0]  core_reset_seen, [1] emb_framing_error,
  //   status_clear[2]  grad_framing_error, [3] orphan_gradient
  input  logic             counter_clear,
  input  logic [3:0]       status_clear,
  // Event pulses
  input  logic             forward_sample_done,
  input  logic             backward_sample_done,
  input  logic             emb_framing_event,
  input  logic             grad_framing_event,
  input  logic             orphan_event,
  // Levels
  input  logic             job_active,
  input  logic             output_stall,
  input  logic [11:0]      slot_state,
  // Flag for ingest and unpacker
  output logic             core_reset_seen,
  // Values read by dit_regs (STATUS, and offsets 0x010 .. 0x028 in index order)
  output logic [31:0]      status_value,
  output logic [6:0][31:0] counter_values
);

  localparam int FORWARD_SAMPLES = 0;
  localparam int BACKWARD_SAMPLES = 1;
  localparam int BUSY_CYCLES = 2;
  localparam int STALL_CYCLES = 3;
  localparam int EMB_FRAMING_ERRORS = 4;
  localparam int GRAD_FRAMING_ERRORS = 5;
  localparam int ORPHAN_GRADIENTS = 6;

  logic [6:0]  count_event;
  logic [11:0] slot_state_q;
  logic        array_busy;
  logic        emb_framing_error;
  logic        grad_framing_error;
  logic        orphan_gradient;

  // Register events and levels
  // The inputs come from logic in other units and from the output ports, so they are
  // registered here to start every crossing into the AXI domain at a flop.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_event <= '0;
      slot_state_q <= '0;
      array_busy <= 1'b0;
    end else begin
      count_event[FORWARD_SAMPLES] <= forward_sample_done;
      count_event[BACKWARD_SAMPLES] <= backward_sample_done;
      count_event[BUSY_CYCLES] <= job_active;
      count_event[STALL_CYCLES] <= output_stall;
      count_event[EMB_FRAMING_ERRORS] <= emb_framing_event;
      count_event[GRAD_FRAMING_ERRORS] <= grad_framing_event;
      count_event[ORPHAN_GRADIENTS] <= orphan_event;
      slot_state_q <= slot_state;
      array_busy <= job_active;
    end
  end

  // Count events, clear first
  for (genvar i = 0; i < 7; i++) begin : g_counter
    always_ff @(posedge clk) begin
      if (!rst_n || counter_clear) begin
        counter_values[i] <= '0;
      end else if (count_event[i]) begin
        counter_values[i] <= counter_values[i] + 32'd1;
      end
    end
  end

  // Hold sticky flags, clear first
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_reset_seen <= 1'b1;
      emb_framing_error <= 1'b0;
      grad_framing_error <= 1'b0;
      orphan_gradient <= 1'b0;
    end else begin
      if (status_clear[0]) begin
        core_reset_seen <= 1'b0;
      end

      if (status_clear[1]) begin
        emb_framing_error <= 1'b0;
      end else if (count_event[EMB_FRAMING_ERRORS]) begin
        emb_framing_error <= 1'b1;
      end

      if (status_clear[2]) begin
        grad_framing_error <= 1'b0;
      end else if (count_event[GRAD_FRAMING_ERRORS]) begin
        grad_framing_error <= 1'b1;
      end

      if (status_clear[3]) begin
        orphan_gradient <= 1'b0;
      end else if (count_event[ORPHAN_GRADIENTS]) begin
        orphan_gradient <= 1'b1;
      end
    end
  end

  // Assemble STATUS
  assign status_value = {11'd0, array_busy, orphan_gradient, grad_framing_error, emb_framing_error,
                         core_reset_seen, 4'd0, slot_state_q};

endmodule
