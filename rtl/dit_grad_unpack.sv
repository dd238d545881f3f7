// Gradient unpacker

module dit_grad_unpack (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  // Gradient stream after the boundary skid buffer
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [255:0] in_data,
  input  logic         in_last,
  // Pairing and framing
  input  logic         core_reset_seen,
  input  logic         held_unpaired,
  output logic         grad_pair,
  output logic         grad_waiting,
  output logic         grad_complete,
  output logic         grad_release,
  output logic [2:0]   grad_release_count,
  output logic         grad_framing_event,
  output logic         orphan_event,
  // Job events
  input  logic         bwd_row0_done,
  input  logic         gmat_last_read,
  // Gradient matrix read port
  input  logic         gmat_read,
  input  logic [5:0]   gmat_read_addr,
  output logic [255:0] gmat_word,
  // Dense gradient buffer read port
  input  logic [4:0]   dense_index,
  output logic [63:0]  dense_elems,
  // Bands written to the gradient matrix
  output logic [7:0]   band_ready
);

  localparam int LAST_BEAT = 38;
  localparam int DENSE_BEATS = 8;

  // Framing
  logic                expect_first;
  logic                paired;
  logic                orphan;
  logic                discard;
  logic [5:0]          beat_index;
  logic [2:0]          discard_count;
  logic [5:0]          discard_phase;
  logic                kill;
  logic                orphan_now;
  logic                ring_settling;
  logic                take;
  logic                take_pair;
  logic                take_orphan;
  logic                take_band_beat;
  logic                fail_early;
  logic                fail_missing;
  logic                fail;
  logic                fail_band_beats;
  logic                complete;
  logic                discard_end;
  logic [2:0]          discard_count_next;
  logic                discard_wrap;
  logic                release_now;
  logic                release_owner;

  // Dense gradient buffer
  logic [255:0]        dense [DENSE_BEATS];
  logic [DENSE_BEATS-1:0] dense_write;
  logic [31:0]         dense_select;
  logic                dense_free;
  logic                row0_armed;

  // Beat register and entry walk
  logic [15:0]         beat_entries [16];
  logic [4:0]          beat_count;
  logic [3:0]          beat_lane;
  logic                beat_current;
  logic                beat_load_ok;
  logic                consume;
  logic [4:0]          walk_row;
  logic [4:0]          walk_col;
  logic                walk_band_end;

  // Band buffer
  logic                entry_valid;
  logic [15:0]         entry_value;
  logic [3:0]          entry_row_select;
  logic [31:1]         entry_col_select;
  logic                entry_band_end;
  logic                entry_current;
  logic [15:0]         band [4][32];
  logic [3:0]          band_row_write;
  logic                band_hold;
  logic                band_full;
  logic [2:0]          band_index;
  logic                band_current;

  // Gradient matrix writes
  logic                owner_valid;
  logic                current_owns;
  logic                writer_active;
  logic [2:0]          writer_band;
  logic [2:0]          writer_col;
  logic [7:0]          writer_select;
  logic                writer_second;
  logic                writer_current;
  logic                writer_start;
  logic                writer_diagonal;
  logic                writer_final;
  logic                writer_band_end;
  logic                write_issue;
  logic [15:0]         block_pick [4][4];
  logic [255:0]        word_data;
  logic                gmat_ce;
  logic                gmat_we;
  logic [5:0]          gmat_addr;
  logic [255:0]        gmat_write_data;

  // Decide the beat at the input
  // held_unpaired follows a pairing or a release one cycle late. After a gradient that ends on
  // its first beat, or a release of more than one sample, the next first beat waits one cycle
  // so that it is not paired from the old value.
  assign orphan_now = ~held_unpaired | core_reset_seen;
  assign ring_settling = grad_pair | (grad_release & (grad_release_count != 3'd1));
  assign beat_load_ok = (beat_count == 5'd0) | ((beat_count == 5'd1) & consume);

  always_comb begin
    if (expect_first) begin
      in_ready = (orphan_now | dense_free) & ~ring_settling;
    end else if (paired && beat_index >= 6'(DENSE_BEATS)) begin
      in_ready = beat_load_ok;
    end else begin
      in_ready = 1'b1;
    end
  end

  assign take = in_valid & in_ready;
  assign take_pair = take & expect_first & ~orphan_now;
  assign take_orphan = take & expect_first & orphan_now;
  assign fail_early = (take_pair & in_last) | (take & paired & in_last & (beat_index != 6'(LAST_BEAT)));
  assign fail_missing = take & paired & ~in_last & (beat_index == 6'(LAST_BEAT));
  assign fail = fail_early | fail_missing;
  assign complete = take & paired & in_last & (beat_index == 6'(LAST_BEAT));
  assign take_band_beat = take & paired & (beat_index >= 6'(DENSE_BEATS)) & ~fail;
  assign fail_band_beats = fail & paired & (beat_index >= 6'(DENSE_BEATS));
  assign grad_waiting = in_valid & expect_first & ~orphan_now;

  // Drop what a failed gradient left in the band path
  // Band path state carries a current flag that a new pairing clears, so the bands of older
  // gradients survive the failure of a younger one.
  assign kill = fail & ~take_pair;

  // Count the beats a missing _last discards
  // n discarded beats release max(1, n / 39) samples, at most 4.
  assign discard_wrap = discard_phase == 6'(LAST_BEAT);
  assign discard_count_next = (discard_wrap && discard_count != 3'd4) ? discard_count + 3'd1 : discard_count;
  assign discard_end = take & discard & in_last;
  assign release_now = fail_early | discard_end;
  assign release_owner = release_now & current_owns & ~take_pair;

  // Track framing
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      expect_first <= 1'b1;
      paired <= 1'b0;
      orphan <= 1'b0;
      discard <= 1'b0;
      beat_index <= '0;
      discard_count <= '0;
      discard_phase <= '0;
    end else if (take) begin
      if (take_orphan) begin
        expect_first <= in_last;
        orphan <= ~in_last;
      end else if (take_pair) begin
        expect_first <= in_last;
        paired <= ~in_last;
        beat_index <= 6'd1;
      end else if (paired) begin
        beat_index <= beat_index + 6'd1;
        if (in_last) begin
          expect_first <= 1'b1;
          paired <= 1'b0;
        end else if (fail_missing) begin
          paired <= 1'b0;
          discard <= 1'b1;
          discard_count <= 3'd1;
          discard_phase <= '0;
        end
      end else if (orphan) begin
        if (in_last) begin
          expect_first <= 1'b1;
          orphan <= 1'b0;
        end
      end else begin
        discard_phase <= discard_wrap ? '0 : discard_phase + 6'd1;
        discard_count <= discard_count_next;
        if (in_last) begin
          expect_first <= 1'b1;
          discard <= 1'b0;
        end
      end
    end
  end

  // Report pairing and framing
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grad_pair <= 1'b0;
      grad_complete <= 1'b0;
      grad_release <= 1'b0;
      grad_release_count <= '0;
      grad_framing_event <= 1'b0;
      orphan_event <= 1'b0;
    end else begin
      grad_pair <= take_pair;
      grad_complete <= complete;
      grad_release <= release_now;
      grad_release_count <= discard_end ? discard_count_next : 3'd1;
      grad_framing_event <= release_now;
      orphan_event <= take_orphan;
    end
  end

  // Write dense beats
  // Beat k goes straight to dense[k]. The buffer has no reset, because a backward job reads it
  // only after band 0 of its gradient is written, which follows all eight dense beats.
  assign dense_write[0] = take_pair;

  for (genvar k = 1; k < DENSE_BEATS; k++) begin : g_dense_write
    assign dense_write[k] = take & paired & (beat_index == 6'(k));
  end

  for (genvar k = 0; k < DENSE_BEATS; k++) begin : g_dense_beat
    for (genvar q = 0; q < 8; q++) begin : g_slice
      logic        slice_clk;
      logic [31:0] slice;

      dit_clock_gate #(
        .DRIVE (2)
      ) u_gate (
        .clk         (clk),
        .enable      (dense_write[k]),
        .test_enable (scan_en),
        .gated_clk   (slice_clk)
      );

      always_ff @(posedge slice_clk) begin
        slice <= in_data[32*q +: 32];
      end

      assign dense[k][32*q +: 32] = slice;
    end
  end

  // Select the dense elements
  assign dense_select = 32'd1 << dense_index;

  always_comb begin
    dense_elems = '0;
    for (int n = 0; n < 32; n++) begin
      dense_elems = dense_elems | (dense[n / 4][64*(n % 4) +: 64] & {64{dense_select[n]}});
    end
  end

  // Hand the dense buffer over
  // bwd_row0_done frees the buffer only while band 0 of the owner is written, because an
  // aborted job can still report its row block 0 after its gradient has failed.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dense_free <= 1'b1;
      row0_armed <= 1'b0;
    end else begin
      if (fail || (bwd_row0_done && row0_armed)) begin
        dense_free <= 1'b1;
      end else if (take_pair) begin
        dense_free <= 1'b0;
      end

      if (bwd_row0_done || release_owner) begin
        row0_armed <= 1'b0;
      end else if (write_issue && writer_band_end && writer_band == 3'd0 && owner_valid) begin
        row0_armed <= 1'b1;
      end
    end
  end

  // Walk the triangle entries of the beat register
  // Entry (a, b) of row a runs from column a+1 to 31. A band ends on column 31 of rows 3 mod 4,
  // and band 7 on row 30.
  assign consume = (beat_count != 5'd0) & ~band_hold;
  assign walk_band_end = (walk_col == 5'd31) & ((walk_row[1:0] == 2'd3) | (walk_row == 5'd30));

  // Load the beat register
  // The register stays still while its entries are consumed, and beat_count selects the next
  // one, so a loaded lane needs no shift multiplexer.
  for (genvar p = 0; p < 8; p++) begin : g_beat
    logic        pair_clk;
    logic [31:0] pair;

    dit_clock_gate #(
      .DRIVE (2)
    ) u_gate (
      .clk         (clk),
      .enable      (take_band_beat),
      .test_enable (scan_en),
      .gated_clk   (pair_clk)
    );

    always_ff @(posedge pair_clk) begin
      pair <= in_data[32*p +: 32];
    end

    assign beat_entries[2*p] = pair[15:0];
    assign beat_entries[2*p + 1] = pair[31:16];
  end

  assign beat_lane = 4'(5'd16 - beat_count);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_count <= '0;
      beat_current <= 1'b0;
    end else if (take_band_beat) begin
      beat_count <= 5'd16;
      beat_current <= 1'b1;
    end else if (fail_band_beats) begin
      beat_count <= '0;
      beat_current <= 1'b0;
    end else begin
      if (consume) begin
        beat_count <= beat_count - 5'd1;
      end

      if (take_pair) begin
        beat_current <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_row <= '0;
      walk_col <= 5'd1;
    end else if (fail_band_beats) begin
      walk_row <= '0;
      walk_col <= 5'd1;
    end else if (consume) begin
      if (walk_col == 5'd31) begin
        walk_row <= (walk_row == 5'd30) ? 5'd0 : walk_row + 5'd1;
        walk_col <= (walk_row == 5'd30) ? 5'd1 : walk_row + 5'd2;
      end else begin
        walk_col <= walk_col + 5'd1;
      end
    end
  end

  // Stage the entry write
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= 1'b0;
      entry_band_end <= 1'b0;
      entry_current <= 1'b0;
    end else begin
      entry_valid <= consume & ~(kill & beat_current);
      entry_band_end <= walk_band_end;
      entry_current <= beat_current & ~take_pair;
    end
  end

  always_ff @(posedge clk) begin
    entry_value <= beat_entries[beat_lane];
    entry_row_select <= 4'b0001 << walk_row[1:0];
    for (int c = 1; c < 32; c++) begin
      entry_col_select[c] <= walk_col == 5'(c);
    end
  end

  // Write the band buffer
  // Every entry has its own clock gate and no reset. Row i of a band starts at column 4r+i+1,
  // so entries with c <= i are never written or used and are left out.
  for (genvar i = 0; i < 4; i++) begin : g_band_row
    assign band_row_write[i] = entry_valid & entry_row_select[i];

    for (genvar c = 0; c < 32; c++) begin : g_entry
      if (c > i) begin : g_kept
        logic        entry_clk;
        logic [15:0] entry;

        dit_clock_gate u_gate (
          .clk         (clk),
          .enable      (band_row_write[i] & entry_col_select[c]),
          .test_enable (scan_en),
          .gated_clk   (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
          entry <= entry_value;
        end

        assign band[i][c] = entry;
      end else begin : g_unused
        assign band[i][c] = '0;
      end
    end
  end

  // Hold the band until its last word is written
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      band_hold <= 1'b0;
      band_full <= 1'b0;
      band_index <= '0;
      band_current <= 1'b0;
    end else if (kill && band_hold && band_current) begin
      band_hold <= 1'b0;
      band_full <= 1'b0;
      band_current <= 1'b0;
    end else begin
      if (take_pair) begin
        band_current <= 1'b0;
      end

      if (consume && walk_band_end && !(kill && beat_current)) begin
        band_hold <= 1'b1;
        band_index <= walk_row[4:2];
        band_current <= beat_current & ~take_pair;
      end

      if (entry_valid && entry_band_end && !(kill && entry_current)) begin
        band_full <= 1'b1;
      end

      if (write_issue && writer_band_end) begin
        band_hold <= 1'b0;
        band_full <= 1'b0;
      end
    end
  end

  // Own the gradient matrix
  // Band 0 of a gradient is written only after the previous job's last read, and a failed
  // gradient gives the matrix up when it is released.
  assign writer_start = band_full & ~writer_active & ((band_index == 3'd0) ? ~owner_valid : owner_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owner_valid <= 1'b0;
      current_owns <= 1'b0;
      band_ready <= '0;
    end else begin
      if (writer_start && band_index == 3'd0) begin
        owner_valid <= 1'b1;
        current_owns <= 1'b1;
      end else if (take_pair) begin
        current_owns <= 1'b0;
      end

      if (write_issue && writer_band_end && owner_valid) begin
        band_ready[writer_band] <= 1'b1;
      end

      // Ignore a last-read pulse before band 7 is written, because only an aborted job sends one.
      if ((gmat_last_read && band_ready[7]) || release_owner) begin
        owner_valid <= 1'b0;
        current_owns <= 1'b0;
        band_ready <= '0;
      end
    end
  end

  // Walk the words of the band
  // Column block c gives the sub-block word (r, c) and, off the diagonal, its transpose (c, r).
  // Reads of the sequencer take the port first, and the word waits for a free cycle.
  assign writer_diagonal = writer_col == writer_band;
  assign writer_final = writer_diagonal | writer_second;
  assign writer_band_end = writer_final & (writer_col == 3'd7);
  assign write_issue = writer_active & ~gmat_read;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      writer_active <= 1'b0;
      writer_band <= '0;
      writer_col <= '0;
      writer_select <= '0;
      writer_second <= 1'b0;
      writer_current <= 1'b0;
    end else if (kill && writer_active && writer_current) begin
      writer_active <= 1'b0;
      writer_current <= 1'b0;
    end else if (writer_start) begin
      writer_active <= 1'b1;
      writer_band <= band_index;
      writer_col <= band_index;
      writer_select <= 8'd1 << band_index;
      writer_second <= 1'b0;
      writer_current <= band_current & ~take_pair;
    end else begin
      if (write_issue) begin
        if (writer_final) begin
          writer_col <= writer_col + 3'd1;
          writer_select <= writer_select << 1;
          writer_second <= 1'b0;
          if (writer_col == 3'd7) begin
            writer_active <= 1'b0;
          end
        end else begin
          writer_second <= 1'b1;
        end
      end

      if (take_pair) begin
        writer_current <= 1'b0;
      end
    end
  end

  // Form the matrix word
  // The diagonal word takes the upper half from the band and mirrors it, with zeros on the
  // diagonal. The second word of an off-diagonal block is its transpose.
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      for (int j = 0; j < 4; j++) begin
        block_pick[i][j] = '0;
        for (int c = 0; c < 8; c++) begin
          block_pick[i][j] = block_pick[i][j] | (band[i][4*c + j] & {16{writer_select[c]}});
        end
      end
    end
  end

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      for (int j = 0; j < 4; j++) begin
        if (writer_diagonal) begin
          if (i < j) begin
            word_data[16*(4*i + j) +: 16] = block_pick[i][j];
          end else if (i > j) begin
            word_data[16*(4*i + j) +: 16] = block_pick[j][i];
          end else begin
            word_data[16*(4*i + j) +: 16] = '0;
          end
        end else if (writer_second) begin
          word_data[16*(4*i + j) +: 16] = block_pick[j][i];
        end else begin
          word_data[16*(4*i + j) +: 16] = block_pick[i][j];
        end
      end
    end
  end

  // Register the matrix port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gmat_ce <= 1'b0;
      gmat_we <= 1'b0;
      gmat_addr <= '0;
    end else begin
      gmat_ce <= gmat_read | writer_active;
      gmat_we <= write_issue;
      if (gmat_read) begin
        gmat_addr <= gmat_read_addr;
      end else if (writer_active) begin
        gmat_addr <= writer_second ? {writer_col, writer_band} : {writer_band, writer_col};
      end
    end
  end

  // Hold the write data
  for (genvar p = 0; p < 8; p++) begin : g_write_data
    logic        slice_clk;
    logic [31:0] slice;

    dit_clock_gate #(
      .DRIVE (2)
    ) u_gate (
      .clk         (clk),
      .enable      (write_issue),
      .test_enable (scan_en),
      .gated_clk   (slice_clk)
    );

    always_ff @(posedge slice_clk) begin
      slice <= word_data[32*p +: 32];
    end

    assign gmat_write_data[32*p +: 32] = slice;
  end

  dit_sram_64x256 u_gmat (
    .clk        (clk),
    .scan_en    (scan_en),
    .rst_n      (rst_n),
    .ce         (gmat_ce),
    .we         (gmat_we),
    .addr       (gmat_addr),
    .write_data (gmat_write_data),
    .read_data  (gmat_word)
  );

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
      assert (!(take_band_beat && beat_count > 5'd1));
      assert (!(entry_valid && band_full));
    end
  end

endmodule
