// Embedding ingest

module dit_ingest (
  input  logic         clk,
  input  logic         rst_n,
  // Embedding stream from the boundary skid buffer
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [255:0] in_data,
  input  logic         in_last,
  input  logic         in_keep,
  // Slot ring
  input  logic [3:0]   slot_free,
  input  logic         core_reset_seen,
  output logic         port_open,
  output logic         fill_start,
  output logic [1:0]   fill_start_slot,
  output logic         fill_keep,
  output logic         fill_done,
  output logic         fill_abort,
  output logic [1:0]   fill_slot,
  // Bank writes
  output logic [3:0]   write_enable,
  output logic [7:0]   write_address,
  output logic [255:0] write_data,
  // Counter event
  output logic         framing_event
);

  logic       filling;
  logic       discarding;
  logic [7:0] beat;
  logic [1:0] slot;
  logic [1:0] lowest_free;
  logic [1:0] target_slot;
  logic       any_free;
  logic       take;
  logic       first_beat;
  logic       final_beat;
  logic       early_last;
  logic       missing_last;

  // Pick lowest free slot
  assign any_free = |slot_free;

  always_comb begin
    if (slot_free[0]) begin
      lowest_free = 2'd0;
    end else if (slot_free[1]) begin
      lowest_free = 2'd1;
    end else if (slot_free[2]) begin
      lowest_free = 2'd2;
    end else begin
      lowest_free = 2'd3;
    end
  end

  // Accept beats
  // A beat that opens a sample needs a free slot. Beats of a filling or discarded sample are
  // always taken.
  assign in_ready = discarding | filling | any_free;
  assign take = in_valid & in_ready;
  assign first_beat = take & ~discarding & ~filling;
  assign final_beat = beat == 8'd255;
  assign early_last = in_last & ~final_beat;
  assign missing_last = ~in_last & final_beat;

  // Report slot events
  assign fill_start = first_beat & ~in_last;
  assign fill_start_slot = lowest_free;
  assign fill_keep = in_keep;
  assign fill_done = take & filling & final_beat & in_last;
  assign fill_abort = take & filling & (early_last | missing_last);
  assign fill_slot = slot;
  assign framing_event = (first_beat & in_last) | fill_abort;

  // Write both banks of the slot
  assign target_slot = filling ? slot : lowest_free;
  assign write_address = beat;
  assign write_data = in_data;

  always_comb begin
    write_enable = '0;
    if (take && !discarding) begin
      write_enable[target_slot] = 1'b1;
    end
  end

  // Track framing
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      filling <= 1'b0;
      discarding <= 1'b0;
      beat <= '0;
      slot <= '0;
    end else if (take) begin
      if (discarding) begin
        discarding <= ~in_last;
      end else if (!filling) begin
        filling <= ~in_last;
        beat <= in_last ? 8'd0 : 8'd1;
        slot <= lowest_free;
      end else if (in_last || final_beat) begin
        filling <= 1'b0;
        discarding <= missing_last;
        beat <= '0;
      end else begin
        beat <= beat + 8'd1;
      end
    end
  end

  // Open the port
  // emb_in_ready and the skid input are gated with this flag, so no beat is taken while
  // core_reset_seen is set or while no slot can take a new sample.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_open <= 1'b0;
    end else begin
      port_open <= ~core_reset_seen & (any_free | filling | discarding);
    end
  end

endmodule
