// Gradient release and matrix release proof

// Bound into dit_tile, with the units outside the sequencer, the unpacker and ingest left as
// black boxes whose outputs are free in every cycle. The invariants make the two properties
// inductive. owner_slot and owner_done are proof state only: the slot whose gradient owns the
// gradient matrix, and whether that gradient has taken its last beat.
module dit_release_proof #(
  parameter int PE_ROWS = 3
) (
  input logic clk,
  input logic rst_n
);

  localparam int RowBlocks = (32 + PE_ROWS - 1) / PE_ROWS;
  localparam logic [3:0] LastRow = 4'(RowBlocks - 1);
  localparam logic [1:0] Idle = 2'd0;
  localparam logic [1:0] Prefill = 2'd1;
  localparam logic [1:0] Run = 2'd2;
  localparam logic [1:0] Wait = 2'd3;

  // Sequencer state
  wire [1:0]  state = u_sequencer.state;
  wire        job_backward = u_sequencer.job_backward;
  wire [1:0]  job_slot = u_sequencer.job_slot;
  wire [3:0]  job_onehot = 4'b0001 << job_slot;
  wire        gout_release = u_sequencer.gout_release;
  wire        abort_pending = u_sequencer.abort_pending;
  wire        done_sent = u_sequencer.gmat_done_sent;
  wire        last_read_sent = u_sequencer.gmat_last_read;
  wire [7:0]  cycle = u_sequencer.cycle;
  wire [3:0]  row = u_sequencer.row;
  wire [4:0]  column = u_sequencer.column;
  wire [3:0]  slot_paired = u_sequencer.paired;
  wire [3:0]  gradient_done = u_sequencer.gradient_done;
  wire [1:0]  last_paired = u_sequencer.last_paired;
  wire [3:0]  is_free = u_sequencer.is_free;
  wire [3:0]  is_filling = u_sequencer.is_filling;
  wire [3:0]  is_ready = u_sequencer.is_ready;
  wire [3:0]  is_forward = u_sequencer.is_forward;
  wire [3:0]  is_held = u_sequencer.is_held;
  wire [3:0]  is_backward = u_sequencer.is_backward;
  wire [3:0]  lineage = is_held | is_backward;
  wire [15:0] older = u_sequencer.older;
  wire        running = state != Idle;
  wire        backward_job = running & job_backward;
  wire [5:0]  first_feature = 6'(row) * 6'(PE_ROWS);

  // Unpacker state
  wire        owner_valid = u_grad_unpack.owner_valid;
  wire        current_owns = u_grad_unpack.current_owns;
  wire [7:0]  band_ready = u_grad_unpack.band_ready;
  wire        expect_first = u_grad_unpack.expect_first;
  wire        gradient_open = u_grad_unpack.paired;
  wire        orphan = u_grad_unpack.orphan;
  wire        discard = u_grad_unpack.discard;
  wire        grad_pair = u_grad_unpack.grad_pair;
  wire        grad_complete = u_grad_unpack.grad_complete;
  wire        grad_release = u_grad_unpack.grad_release;
  wire [5:0]  beat_index = u_grad_unpack.beat_index;
  wire [4:0]  beat_count = u_grad_unpack.beat_count;
  wire        beat_current = u_grad_unpack.beat_current;
  wire [4:0]  walk_row = u_grad_unpack.walk_row;
  wire [4:0]  walk_col = u_grad_unpack.walk_col;
  wire        band_hold = u_grad_unpack.band_hold;
  wire [2:0]  band_index = u_grad_unpack.band_index;
  wire        band_current = u_grad_unpack.band_current;
  wire        writer_active = u_grad_unpack.writer_active;
  wire [2:0]  writer_band = u_grad_unpack.writer_band;
  wire [2:0]  writer_col = u_grad_unpack.writer_col;
  wire        writer_current = u_grad_unpack.writer_current;

  // Start in reset
  logic first_cycle = 1'b1;

  always_ff @(posedge clk) begin
    first_cycle <= 1'b0;
  end

  always_comb begin
    if (first_cycle) begin
      assume (!rst_n);
    end
  end

  wire check = rst_n && !first_cycle;

  // Track the matrix owner
  logic [1:0] owner_slot;
  logic       owner_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owner_slot <= '0;
      owner_done <= 1'b0;
    end else if (u_grad_unpack.writer_start && band_index == 3'd0) begin
      owner_slot <= last_paired;
      owner_done <= 1'b0;
    end else if (grad_complete && current_owns) begin
      owner_done <= 1'b1;
    end
  end

  // Count cycles since the running job was marked for abort
  logic [7:0] abort_age;

  always_ff @(posedge clk) begin
    if (!rst_n || !abort_pending) begin
      abort_age <= 8'd1;
    end else if (abort_age != 8'hff) begin
      abort_age <= abort_age + 8'd1;
    end
  end

  // Count the triangle entries of the band path
  // walk_position is the index of the next entry in packed order. The entries still in the
  // beat register and those already walked add up to 16 per band beat of the open gradient,
  // modulo the 496 entries of a whole gradient.
  wire [10:0] walk_row_wide = 11'(walk_row);
  wire [10:0] walk_position = 11'd31 * walk_row_wide - (walk_row_wide * (walk_row_wide - 11'd1)) / 11'd2 +
                              11'(walk_col) - walk_row_wide - 11'd1;
  wire [10:0] band_beats = (gradient_open && beat_index >= 6'd8) ? 11'(beat_index - 6'd8) : 11'd0;
  wire [10:0] entries_walked = (walk_position + 11'(beat_count)) % 11'd496;
  wire        last_beat_held = beat_count != 0 && entries_walked == 0;
  wire [7:0]  band0_writes = (writer_col == 3'd0) ? 8'd0 :
                             8'({writer_col, 1'b0}) - 8'd1 + 8'(u_grad_unpack.writer_second);

  function automatic logic [7:0] bands_of(input logic [5:0] first);
    logic [5:0] last;
    last = first + 6'(PE_ROWS - 1);
    if (last > 6'd31) begin
      last = 6'd31;
    end
    for (int b = 0; b < 8; b++) begin
      bands_of[b] = 3'(b) <= last[4:2];
    end
  endfunction

  // Check slot states and ages
  logic slots_ok;
  logic paired_done_ok;
  logic [5:0] ages_ok;

  always_comb begin
    slots_ok = 1'b1;
    paired_done_ok = 1'b1;
    ages_ok = '1;
    for (int i = 0; i < 4; i++) begin
      if (3'(is_free[i]) + 3'(is_filling[i]) + 3'(is_ready[i]) + 3'(is_forward[i]) + 3'(is_held[i]) +
          3'(is_backward[i]) != 3'd1) begin
        slots_ok = 1'b0;
      end
      if (lineage[i] && slot_paired[i] && !gradient_done[i] &&
          !(last_paired == 2'(i) && (gradient_open || discard || grad_complete || grad_release)) &&
          !(backward_job && job_slot == 2'(i) && abort_pending)) begin
        paired_done_ok = 1'b0;
      end
      for (int j = 0; j < 4; j++) begin
        if (i != j && lineage[i] && lineage[j] && older[4*i+j] == older[4*j+i]) begin
          ages_ok[0] = 1'b0;
        end
        if (i != j && is_ready[i] && is_ready[j] && older[4*i+j] == older[4*j+i]) begin
          ages_ok[1] = 1'b0;
        end
        if (i != j && lineage[i] && lineage[j] && slot_paired[i] && !slot_paired[j] && !older[4*i+j]) begin
          ages_ok[2] = 1'b0;
        end
        if (i != j && owner_valid && owner_slot == 2'(i) && lineage[j] && slot_paired[j] && !older[4*i+j] &&
            !(backward_job && job_slot == 2'(j) && (abort_pending || done_sent || last_read_sent))) begin
          ages_ok[3] = 1'b0;
        end
        if (i != j && backward_job && job_slot == 2'(i) && !slot_paired[i] && is_held[j] && !older[4*i+j]) begin
          ages_ok[4] = 1'b0;
        end
        for (int k = 0; k < 4; k++) begin
          if (i != j && j != k && i != k && older[4*i+j] && older[4*j+k] && !older[4*i+k] &&
              ((lineage[i] && lineage[j] && lineage[k]) || (is_ready[i] && is_ready[j] && is_ready[k]))) begin
            ages_ok[5] = 1'b0;
          end
        end
      end
    end
  end

  // Hold the invariants
  always_comb begin
    if (check) begin
      // slot ring and ingest
      slot_states: assert (slots_ok);
      ingest_state: assert (!(u_ingest.filling && u_ingest.discarding));
      filling_slot: assert (is_filling == (u_ingest.filling ? (4'b0001 << u_ingest.slot) : 4'b0000));
      job_slot_state: assert ((is_forward | is_backward) == (running ? job_onehot : 4'b0000));
      job_kind: assert (!running || (job_backward ? is_backward[job_slot] : is_forward[job_slot]));
      ages_in_lineage: assert (ages_ok[0]);
      ages_in_ready_queue: assert (ages_ok[1]);
      paired_are_older: assert (ages_ok[2]);
      owner_is_oldest: assert (ages_ok[3]);
      unpaired_job_is_oldest: assert (ages_ok[4]);
      ages_transitive: assert (ages_ok[5]);
      paired_in_lineage: assert ((slot_paired & ~lineage) == 0);
      done_are_paired: assert ((gradient_done & ~slot_paired) == 0);
      paired_are_done: assert (paired_done_ok);
      one_done: assert ((gradient_done & (gradient_done - 4'd1)) == 0);

      // job loop
      wait_cycle: assert (state != Wait || cycle == 8'd0);
      prefill_cycle: assert (state != Prefill || (cycle >= 8'd1 && cycle <= 8'd15 && row == 4'd0 && column == 5'd0));
      run_cycle: assert (state != Run || cycle <= u_sequencer.last_cycle);
      row_range: assert (!running || (row <= LastRow && (job_backward || column <= 5'd7)));
      row_geometry: assert (u_sequencer.base == first_feature[4:0] &&
                            u_sequencer.following_base == first_feature + 6'(PE_ROWS) &&
                            u_sequencer.bands == bands_of(first_feature) &&
                            u_sequencer.following_bands == bands_of(first_feature + 6'(PE_ROWS)) &&
                            u_sequencer.following_column == 5'((first_feature + 6'(PE_ROWS) + 6'd1) >> 2));
      bands_held: assert (!(backward_job && !abort_pending && !u_sequencer.release_hits_job && state == Run &&
                            !done_sent && !last_read_sent) || &(band_ready | ~u_sequencer.bands));
      final_reads: assert (!(backward_job && state == Run && u_sequencer.final_block) ||
                           (cycle <= 8'd56 ? !(done_sent || last_read_sent) :
                            cycle == 8'd57 ? (last_read_sent && !done_sent) : done_sent));
      done_sent_late: assert (!(backward_job && done_sent) || (state == Run && u_sequencer.final_block && cycle >= 8'd58));
      last_read_late: assert (!(backward_job && last_read_sent) || (state == Run && u_sequencer.final_block && cycle == 8'd57));

      // pairing
      framing_state: assert ((4'(expect_first) + 4'(gradient_open) + 4'(orphan) + 4'(discard)) == 4'd1);
      beat_range: assert (!gradient_open || (beat_index >= 6'd1 && beat_index <= 6'd38));
      pair_first_beat: assert (!grad_pair || expect_first || (gradient_open && beat_index == 6'd1));
      open_is_paired: assert (!((gradient_open || discard) && !grad_pair) ||
                              (slot_paired[last_paired] && lineage[last_paired] && !gradient_done[last_paired]));
      complete_is_paired: assert (!grad_complete || (slot_paired[last_paired] && lineage[last_paired]));
      release_not_done: assert (!grad_release || grad_pair || !gradient_done[last_paired]);
      unpaired_job: assert (!(backward_job && !slot_paired[job_slot]) ||
                            (!discard && (!grad_release || grad_pair) && (!gradient_open || grad_pair)));
      unpaired_job_pairs: assert (!(backward_job && !slot_paired[job_slot] && grad_pair) ||
                                  u_sequencer.unpaired_head == job_onehot);

      // gradient output release
      release_follows_done: assert (!backward_job || gout_release == gradient_done[job_slot]);
      late_release: assert (!(backward_job && !abort_pending && state == Run && u_sequencer.bands[7]) || gout_release);

      // matrix ownership
      current_owner: assert (!current_owns || (owner_valid && owner_slot == last_paired));
      open_owner: assert (!(current_owns && !owner_done) || gradient_open || discard || grad_complete);
      done_owner: assert (!(current_owns && owner_done) || (!gradient_open && !discard));
      older_owner: assert (!(owner_valid && !current_owns) || (owner_done && (grad_pair || owner_slot != last_paired)));
      owner_done_slot: assert (!(owner_valid && owner_done) ||
                               (gradient_done == (4'b0001 << owner_slot) && lineage[owner_slot]));
      done_owns: assert (!(|(gradient_done & lineage)) || (owner_valid && owner_done) ||
                         (backward_job && gradient_done[job_slot] && (abort_pending || done_sent || last_read_sent)));
      job_owns: assert (!(owner_valid && owner_done && backward_job && !abort_pending) || owner_slot == job_slot);
      bands_owned: assert (band_ready == 0 || owner_valid);
      band7_done: assert (!band_ready[7] || (owner_done && !writer_active));

      // band path
      walk_range: assert (walk_row <= 5'd30 && walk_col > walk_row && beat_count <= 5'd16);
      entries_counted: assert (entries_walked == (11'd16 * band_beats) % 11'd496);
      blocked_at_band0: assert (!(gradient_open && band_beats != 0 && walk_row >= 5'd4) || current_owns ||
                                (band_hold && band_index == 3'd0));
      last_beat_owned: assert (!last_beat_held || (owner_valid && owner_done) ||
                               (grad_complete && current_owns && beat_count == 5'd16));
      beat_is_current: assert (!(gradient_open && band_beats != 0) || beat_current);
      last_beat_current: assert (!last_beat_held || beat_current == current_owns);
      entry_current: assert (!(u_grad_unpack.entry_valid && u_grad_unpack.entry_current) || beat_current);
      band_full_held: assert (!u_grad_unpack.band_full || band_hold);
      hold_walk: assert (!band_hold || (band_index == 3'd7 ? (walk_row == 5'd0 && walk_col == 5'd1) :
                                        (walk_row == {band_index + 3'd1, 2'b00} && walk_col == walk_row + 5'd1)));
      hold_current: assert (!(band_hold && band_current) || beat_current);
      hold_older: assert (!(band_hold && !band_current) || !current_owns);
      hold_blocked: assert (!(band_hold && band_current && !current_owns) || band_index == 3'd0);
      hold_open: assert (!(band_hold && band_index != 3'd7 && ((gradient_open && band_beats != 0) || last_beat_held)) ||
                         band_current == beat_current);
      hold_band7: assert (!(band_hold && band_index == 3'd7) || (owner_valid && owner_done));
      writer_held: assert (!writer_active || (band_hold && writer_band == band_index && owner_valid &&
                                              writer_current == current_owns && writer_current == band_current));
      writer_band7: assert (!(writer_active && writer_band == 3'd7) || (owner_valid && owner_done));
      order_at_hold: assert (!(band_hold && !(band_current && !current_owns)) ||
                             band_ready == 8'((9'd1 << band_index) - 9'd1));
      order_at_walk: assert (!(((gradient_open && current_owns) || last_beat_held) && !band_hold) ||
                             band_ready == 8'((9'd1 << walk_row[4:2]) - 9'd1));

      // last matrix read and abort
      last_read_owner: assert (!(backward_job && !abort_pending && last_read_sent) ||
                               (band_ready[7] && owner_valid && owner_done && owner_slot == job_slot));
      after_last_read: assert (!(backward_job && !abort_pending && done_sent) ||
                               (!(owner_valid && owner_done) && band_ready == 8'd0 &&
                                (!writer_active || (writer_band == 3'd0 && band0_writes + 8'd58 <= cycle))));
      abort_paired: assert (!(backward_job && abort_pending) ||
                            (slot_paired[job_slot] && !gradient_done[job_slot] && !(owner_valid && owner_done) &&
                             !((gradient_open || discard) && !grad_pair && last_paired == job_slot)));
      abort_short: assert (!(backward_job && abort_pending) ||
                           (state == Wait ? abort_age <= 8'd1 : abort_age <= cycle + 8'd1));
      abort_gradient_slow: assert (!(backward_job && abort_pending && gradient_open && !grad_pair && last_paired != job_slot) ||
                                   11'd16 * band_beats <= 11'(abort_age) + 11'(beat_count));
    end
  end

`ifdef GRADIENT_RELEASE
  // Release before a completed backward job ends
  // backward_outstanding takes ~gout_release & ~grad_complete at this end, and gout_release is
  // always 1 there, so the grad_complete term never reaches the register.
  always_comb begin
    if (check && u_sequencer.job_end && job_backward && !u_sequencer.job_aborted) begin
      gradient_release: assert (gout_release);
    end
  end
`endif

`ifdef MATRIX_RELEASE
  // Find band 7 empty after every backward job end
  // The last-read pulse that a job end sends without the last read, under either polarity of
  // gmat_done_sent, only clears the matrix when band 7 is written, and band 7 never is then.
  logic end_without_read;

  always_ff @(posedge clk) begin
    end_without_read <= u_sequencer.job_end & job_backward &
                        ~(u_sequencer.lower_read & (row == LastRow) & (column == 5'd31) & (u_sequencer.term == 5'd28));
  end

  always_comb begin
    if (check && end_without_read) begin
      matrix_release: assert (!band_ready[7]);
    end
  end
`endif

`ifdef NEGATIVE_CONTROL
  // Fail on purpose: samples do fill
  always_comb begin
    if (check) begin
      negative_control: assert (is_filling == 4'b0000);
    end
  end
`endif

endmodule

bind dit_tile dit_release_proof #(
  .PE_ROWS (PE_ROWS)
) u_release_proof (
  .clk   (clk),
  .rst_n (core_rst_n)
);
