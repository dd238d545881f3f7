// Job sequencer

module dit_sequencer #(
  parameter int PE_ROWS = 3
) (
  // When a block of PE_ROWS = 3 spans two gradient matrix word rows, the upper word of a step
  // group is read one cycle before the lower one. That read can fall in phase B of a step or
  // in the last cycle of the block before, so gmat_read can be high in two consecutive cycles
  // and before the block_start of the block that uses it. The unpacker holds its write in
  // every such cycle, as it does for any read.
  input  logic        clk,
  input  logic        rst_n,
  // Control
  input  logic        ctrl_enable,
  // Ingest
  input  logic        fill_start,
  input  logic [1:0]  fill_start_slot,
  input  logic        fill_keep,
  input  logic        fill_done,
  input  logic        fill_abort,
  input  logic [1:0]  fill_slot,
  output logic [3:0]  slot_free,
  output logic [11:0] slot_state,
  // Output room
  input  logic        pack_room,
  input  logic        gout_room,
  // Gradient pairing and bands
  output logic        held_unpaired,
  input  logic        grad_pair,
  input  logic        grad_waiting,
  input  logic        grad_complete,
  input  logic        grad_release,
  input  logic [2:0]  grad_release_count,
  input  logic [7:0]  band_ready,
  // Job events
  output logic        job_start,
  output logic        job_backward,
  output logic [1:0]  job_slot,
  output logic        job_abort,
  output logic        job_active,
  output logic        bwd_row0_done,
  output logic        gmat_last_read,
  output logic        gout_release,
  // Block descriptor fields, valid with block_start
  output logic        block_backward,
  output logic [3:0]  block_row,
  output logic [4:0]  block_col,
  output logic        block_job_first,
  output logic        block_job_last,
  // Read command
  output logic [3:0]  read_pair,
  output logic        read_odd,
  output logic [7:0]  read_address,
  output logic        read_lane_load,
  output logic [2:0]  read_lane,
  output logic        read_feat0,
  output logic [3:0]  read_feat0_index,
  output logic        read_column,
  output logic        read_half,
  output logic        gmat_read,
  output logic [5:0]  gmat_read_addr,
  output logic        gmat_read_upper,
  output logic [1:0]  gmat_read_offset,
  // Step command
  output logic        step_valid,
  output logic        step_phase,
  output logic        step_first,
  output logic        step_last,
  output logic [PE_ROWS-1:0] step_acc_en,
  output logic        step_backward,
  output logic        step_dense,
  output logic [2:0]  step_element,
  output logic        step_buffer,
  output logic [1:0]  step_gmat_column,
  output logic [4:0]  step_dense_index
);

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] PREFILL = 2'd1;
  localparam logic [1:0] RUN = 2'd2;
  localparam logic [1:0] WAIT = 2'd3;

  // A job is chosen 16 cycles ahead of its first step, so the gap thresholds are GAP_F - 15
  // and GAP_B - 15 cycles after the last step of the job before.
  localparam logic [5:0] SINCE_FORWARD = 6'd1;
  localparam logic [5:0] SINCE_BACKWARD = 6'd17;

  localparam int ROW_BLOCKS = (32 + PE_ROWS - 1) / PE_ROWS;
  localparam logic [3:0] LAST_ROW = 4'(ROW_BLOCKS - 1);

  // Row blocks of 4 rows start on a gradient matrix word row and never span two, so the
  // upper word reads and the row offset fold away in that build.
  localparam bit ALIGNED = (4 % PE_ROWS) == 0;

  // Find the oldest member of a queue
  function automatic logic [3:0] oldest_of(input logic [3:0] members, input logic [15:0] older);
    for (int i = 0; i < 4; i++) begin
      oldest_of[i] = members[i];
      for (int j = 0; j < 4; j++) begin
        if (j != i && members[j] && older[4 * j + i]) begin
          oldest_of[i] = 1'b0;
        end
      end
    end
  endfunction

  // Mark the PE rows that hold a feature
  function automatic logic [PE_ROWS-1:0] live_rows(input logic [5:0] first);
    for (int r = 0; r < PE_ROWS; r++) begin
      live_rows[r] = first + 6'(r) < 6'd32;
    end
  endfunction

  // Find the word row of the last feature of a row block
  function automatic logic [2:0] last_word_row(input logic [5:0] first);
    logic [5:0] last;
    last = first + 6'(PE_ROWS - 1);
    last_word_row = (last > 6'd31) ? 3'd7 : last[4:2];
  endfunction

  // Check whether a row block spans two gradient matrix word rows
  function automatic logic upper_needed(input logic [5:0] first);
    upper_needed = !ALIGNED && (last_word_row(first) != first[4:2]);
  endfunction

  // List the bands that a row block reads
  function automatic logic [7:0] bands_needed(input logic [5:0] first);
    for (int b = 0; b < 8; b++) begin
      bands_needed[b] = 3'(b) <= last_word_row(first);
    end
  endfunction

  // Find the first column block with a pair above the diagonal
  function automatic logic [4:0] first_column(input logic [5:0] first);
    first_column = 5'((first + 6'd1) >> 2);
  endfunction

  // Encode a one-hot slot
  function automatic logic [1:0] index_of(input logic [3:0] onehot);
    index_of = '0;
    for (int i = 0; i < 4; i++) begin
      if (onehot[i]) begin
        index_of = 2'(i);
      end
    end
  endfunction

  // Slot ring
  logic [3:0]      is_free;
  logic [3:0]      is_filling;
  logic [3:0]      is_ready;
  logic [3:0]      is_forward;
  logic [3:0]      is_held;
  logic [3:0]      is_backward;
  logic [3:0]      keep;
  logic [3:0]      paired;
  logic [3:0]      gradient_done;
  logic [15:0]     older;
  logic [1:0]      last_paired;

  // Job and block loop
  logic [1:0]      state;
  logic [7:0]      cycle;
  logic [3:0]      row;
  logic [4:0]      column;
  logic            keep_job;
  logic            abort_pending;
  logic            row0_done_sent;
  logic            gmat_done_sent;
  logic            backward_outstanding;
  logic            last_job_backward;
  logic [5:0]      since_step;

  // Decision
  logic [3:0]      held_head;
  logic [3:0]      ready_head;
  logic [3:0]      unpaired_head;
  logic            backward_eligible;
  logic            forward_eligible;
  logic            gap_done;
  logic            decide;
  logic [3:0]      decide_onehot;

  // Row block geometry, registered for this row block and the following one
  logic [4:0]         base;
  logic [PE_ROWS-1:0] live;
  logic               upper;
  logic [7:0]         bands;
  logic [5:0]         following_base;
  logic [PE_ROWS-1:0] following_live;
  logic               following_upper;
  logic [7:0]         following_bands;
  logic [4:0]         following_column;
  logic [5:0]         later_base;

  // Block geometry
  logic [7:0]         last_cycle;
  logic               block_end;
  logic               final_block;
  logic               block_advance;
  logic               row_advance;
  logic [3:0]         next_row;
  logic [4:0]         next_first;
  logic [PE_ROWS-1:0] next_live;
  logic               next_upper;
  logic [7:0]         next_bands;
  logic [4:0]         next_column;
  logic            start_current;
  logic            start_next;
  logic            job_end;
  logic            job_aborted;

  // Release
  logic [3:0]      lineage;
  logic [3:0]      unpaired;
  logic [3:0][1:0] rank;
  logic [3:0]      release_own;
  logic [3:0]      release_mask;
  logic            release_hits_job;
  logic [3:0]      job_onehot;
  logic [3:0]      last_paired_onehot;

  // Slot events
  logic [3:0]      enter_queue;
  logic [3:0]      free_now;

  // Step decode
  logic            running;
  logic            prefilling;
  logic [6:0]      step_index;
  logic            dense_now;
  logic [4:0]      term;
  logic [3:0]      offset;
  logic [3:0]      chunk;
  logic            first_block;

  // Read decode
  logic            lane_slot;
  logic            lane_live;
  logic            lane_read;
  logic [2:0]      lane;
  logic [3:0]      lane_chunk;
  logic [4:0]      lane_first;
  logic [3:0]      lane_rows;
  logic [2:0]      lane_column;
  logic [4:0]      lane_row_feature;
  logic [4:0]      lane_feature;
  logic            feat0_read;
  logic [3:0]      feat0_chunk;
  logic            column_read;
  logic            lower_read;
  logic            upper_inner;
  logic            launch_next;
  logic            launch_current;
  logic            upper_launch;
  logic            upper_read;
  logic [4:0]      matrix_first;
  logic [2:0]      matrix_group;
  logic [2:0]      matrix_word_row;
  logic [3:0]      read_pair_next;
  logic            read_odd_next;
  logic [7:0]      read_address_next;

  // Decode slot ring
  assign slot_free = is_free;
  assign lineage = is_held | is_backward;
  assign unpaired = lineage & ~paired;
  assign held_unpaired = |unpaired;

  for (genvar s = 0; s < 4; s++) begin : g_state
    assign slot_state[3*s +: 3] = is_filling[s] ? 3'd1 :
                                  is_ready[s] ? 3'd2 :
                                  is_forward[s] ? 3'd3 :
                                  is_held[s] ? 3'd4 :
                                  is_backward[s] ? 3'd5 : 3'd0;
  end

  assign job_onehot = 4'b0001 << job_slot;
  assign last_paired_onehot = 4'b0001 << last_paired;

  // Choose the next job
  assign held_head = oldest_of(is_held, older);
  assign ready_head = oldest_of(is_ready, older);
  assign unpaired_head = oldest_of(unpaired, older);
  assign backward_eligible = (|is_held) & ((|(held_head & paired)) | grad_waiting);
  assign forward_eligible = |is_ready;
  assign gap_done = since_step >= (last_job_backward ? SINCE_BACKWARD : SINCE_FORWARD);
  assign decide = (state == IDLE) & gap_done & ctrl_enable & (backward_eligible | forward_eligible) & ~grad_release;
  assign decide_onehot = backward_eligible ? held_head : ready_head;

  // Rank unpaired samples for release
  // A failed gradient frees its own sample and the next (count - 1) oldest unpaired samples.
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      rank[i] = '0;
      for (int j = 0; j < 4; j++) begin
        if (j != i && unpaired[j] && older[4 * j + i]) begin
          rank[i] = rank[i] + 2'd1;
        end
      end
    end
  end

  // Pick the sample of the failed gradient
  // A gradient with _last on its first beat is paired and released in the same cycle. It
  // releases the sample it pairs with in that cycle, not the one paired before it.
  assign release_own = grad_pair ? unpaired_head : last_paired_onehot & lineage & paired;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      release_mask[i] = grad_release & (release_own[i] |
                                        (unpaired[i] & ({1'b0, rank[i]} + 3'd1 < grad_release_count)));
    end
  end

  assign release_hits_job = (state != IDLE) & job_backward & |(release_mask & job_onehot);

  // Decode block geometry
  assign last_cycle = ~job_backward ? 8'd255 : (row == 4'd0) ? 8'd65 : 8'd63;
  assign block_end = cycle == last_cycle;
  assign final_block = (row == LAST_ROW) & (job_backward ? column == 5'd31 : column == 5'd7);

  // Advance to the next block
  // A forward row block starts at the first column block that holds a pair a < b.
  assign block_advance = (state == RUN) & block_end & ~final_block & ~abort_pending;
  assign row_advance = job_backward ? column == 5'd31 : column[2:0] == 3'd7;
  assign next_row = row_advance ? row + 4'd1 : row;
  assign next_first = row_advance ? following_base[4:0] : base;
  assign next_live = row_advance ? following_live : live;
  assign next_upper = row_advance ? following_upper : upper;
  assign next_bands = row_advance ? following_bands : bands;

  always_comb begin
    if (!job_backward && row_advance) begin
      next_column = following_column;
    end else begin
      next_column = column + 5'd1;
    end
  end

  // Track row block geometry
  // The following row block is kept ready, so that no adder lies on the paths from the block
  // boundary to the band check and the read addresses.
  assign later_base = following_base + 6'(PE_ROWS);

  always_ff @(posedge clk) begin
    if (!rst_n || decide) begin
      base <= '0;
      live <= live_rows(6'd0);
      upper <= upper_needed(6'd0);
      bands <= bands_needed(6'd0);
      following_base <= 6'(PE_ROWS);
      following_live <= live_rows(6'(PE_ROWS));
      following_upper <= upper_needed(6'(PE_ROWS));
      following_bands <= bands_needed(6'(PE_ROWS));
      following_column <= first_column(6'(PE_ROWS));
    end else if (block_advance && row_advance) begin
      base <= following_base[4:0];
      live <= following_live;
      upper <= following_upper;
      bands <= following_bands;
      following_base <= later_base;
      following_live <= live_rows(later_base);
      following_upper <= upper_needed(later_base);
      following_bands <= bands_needed(later_base);
      following_column <= first_column(later_base);
    end
  end

  // Check room and bands at block boundaries
  assign start_current = job_backward ? gout_room & (&(band_ready | ~bands)) : pack_room;
  assign start_next = job_backward ? gout_room & (&(band_ready | ~next_bands)) : pack_room;

  // End the job
  assign job_end = ((state == RUN) & block_end & (final_block | abort_pending)) |
                   ((state == PREFILL) & (cycle == 8'd15) & abort_pending) |
                   ((state == WAIT) & abort_pending);
  assign job_aborted = abort_pending | release_hits_job;

  // Sequence jobs and blocks
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      cycle <= '0;
      row <= '0;
      column <= '0;
      job_slot <= '0;
      job_backward <= 1'b0;
      keep_job <= 1'b0;
      last_job_backward <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (decide) begin
            state <= PREFILL;
            cycle <= 8'd1;
            row <= '0;
            column <= '0;
            job_slot <= index_of(decide_onehot);
            job_backward <= backward_eligible;
            keep_job <= |(keep & decide_onehot);
          end
        end

        PREFILL: begin
          if (cycle == 8'd15) begin
            cycle <= '0;
            if (abort_pending) begin
              state <= IDLE;
            end else if (start_current) begin
              state <= RUN;
            end else begin
              state <= WAIT;
            end
          end else begin
            cycle <= cycle + 8'd1;
          end
        end

        RUN: begin
          if (block_end) begin
            cycle <= '0;
            if (final_block || abort_pending) begin
              state <= IDLE;
            end else begin
              row <= next_row;
              column <= next_column;
              if (!start_next) begin
                state <= WAIT;
              end
            end
          end else begin
            cycle <= cycle + 8'd1;
          end
        end

        default: begin
          if (abort_pending) begin
            state <= IDLE;
          end else if (start_current) begin
            state <= RUN;
          end
        end
      endcase

      if (job_end) begin
        last_job_backward <= job_backward;
      end
    end
  end

  // Count cycles since the last step
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      since_step <= '1;
    end else if (state == RUN && cycle[0]) begin
      since_step <= 6'd1;
    end else if (since_step != '1) begin
      since_step <= since_step + 6'd1;
    end
  end

  // Track abort and buffer releases of the job
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      abort_pending <= 1'b0;
      row0_done_sent <= 1'b0;
      gmat_done_sent <= 1'b0;
    end else if (decide) begin
      abort_pending <= 1'b0;
      row0_done_sent <= 1'b0;
      gmat_done_sent <= 1'b0;
    end else begin
      if (job_end) begin
        abort_pending <= 1'b0;
      end else if (release_hits_job) begin
        abort_pending <= 1'b1;
      end

      if (bwd_row0_done) begin
        row0_done_sent <= 1'b1;
      end

      if (gmat_last_read) begin
        gmat_done_sent <= 1'b1;
      end
    end
  end

  // Collect slot events
  assign enter_queue = ({4{fill_done}} & (4'b0001 << fill_slot)) |
                       ({4{job_end & ~job_backward & keep_job}} & job_onehot);
  assign free_now = ({4{fill_abort}} & (4'b0001 << fill_slot)) |
                    ({4{job_end & (job_backward | ~keep_job)}} & job_onehot) |
                    (release_mask & is_held);

  // Update slot states
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      is_free <= '1;
      is_filling <= '0;
      is_ready <= '0;
      is_forward <= '0;
      is_held <= '0;
      is_backward <= '0;
      keep <= '0;
    end else begin
      for (int s = 0; s < 4; s++) begin
        if (fill_start && fill_start_slot == 2'(s)) begin
          is_free[s] <= 1'b0;
          is_filling[s] <= 1'b1;
          keep[s] <= fill_keep;
        end

        if (enter_queue[s] && is_filling[s]) begin
          is_filling[s] <= 1'b0;
          is_ready[s] <= 1'b1;
        end

        if (enter_queue[s] && is_forward[s]) begin
          is_forward[s] <= 1'b0;
          is_held[s] <= 1'b1;
        end

        if (decide && decide_onehot[s]) begin
          is_ready[s] <= 1'b0;
          is_held[s] <= 1'b0;
          is_forward[s] <= ~backward_eligible;
          is_backward[s] <= backward_eligible;
        end

        if (free_now[s]) begin
          is_filling[s] <= 1'b0;
          is_forward[s] <= 1'b0;
          is_held[s] <= 1'b0;
          is_backward[s] <= 1'b0;
          is_free[s] <= 1'b1;
        end
      end
    end
  end

  // Order queue entries by age
  // Entry into the ready or the held queue makes a slot the youngest. Slots in different
  // queues are never compared, so one matrix serves both queues.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      older <= '0;
    end else begin
      for (int i = 0; i < 4; i++) begin
        for (int j = 0; j < 4; j++) begin
          if (i != j && enter_queue[j]) begin
            older[4 * i + j] <= 1'b1;
          end else if (i != j && enter_queue[i]) begin
            older[4 * i + j] <= 1'b0;
          end
        end
      end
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

  // Check gradient events
  // A gradient is paired only while a held sample waits for one, and a pairing meets a release
  // only when that gradient ends on its first beat.
  always_ff @(posedge clk) begin
    if (rst_n && checks_armed) begin
      assert (!(grad_pair && !held_unpaired));
      assert (!(grad_pair && grad_release && grad_release_count != 3'd1));
    end
  end

  // Pair gradients with held samples
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      paired <= '0;
      gradient_done <= '0;
      last_paired <= '0;
    end else begin
      if (grad_pair && |unpaired) begin
        last_paired <= index_of(unpaired_head);
      end

      for (int s = 0; s < 4; s++) begin
        if (free_now[s]) begin
          paired[s] <= 1'b0;
          gradient_done[s] <= 1'b0;
        end else begin
          if (grad_pair && unpaired_head[s]) begin
            paired[s] <= 1'b1;
          end

          if (grad_complete && last_paired_onehot[s] && paired[s]) begin
            gradient_done[s] <= 1'b1;
          end
        end
      end
    end
  end

  // Release the gradient output
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gout_release <= 1'b0;
      backward_outstanding <= 1'b0;
    end else begin
      if (decide && backward_eligible) begin
        gout_release <= |(decide_onehot & gradient_done) |
                        (grad_complete & |(decide_onehot & last_paired_onehot));
      end else if (grad_complete && job_backward && last_paired == job_slot) begin
        gout_release <= 1'b1;
      end

      if (decide && backward_eligible) begin
        backward_outstanding <= 1'b0;
      end else if (job_end && job_backward && !job_aborted) begin
        backward_outstanding <= ~gout_release & ~grad_complete;
      end else if (grad_complete || grad_release) begin
        backward_outstanding <= 1'b0;
      end
    end
  end

  // Pulse job events
  // A gradient that fails after its job has issued every step still drops that job's output.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_start <= 1'b0;
      job_abort <= 1'b0;
    end else begin
      job_start <= decide;
      job_abort <= (job_end & job_backward & job_aborted) | (grad_release & backward_outstanding & (state == IDLE || !job_backward));
    end
  end

  assign job_active = state != IDLE;

  // Describe the current block
  assign block_backward = job_backward;
  assign block_row = row;
  assign block_col = column;
  assign block_job_first = (row == 4'd0) & (column == 5'd0);
  assign block_job_last = final_block;

  // Decode the step
  assign running = state == RUN;
  assign prefilling = (state == PREFILL) & ~job_backward;
  assign step_index = cycle[7:1];
  assign dense_now = job_backward & (row == 4'd0) & (step_index == 7'd0);
  assign term = (row == 4'd0) ? step_index[4:0] - 5'd1 : step_index[4:0];
  assign offset = cycle[3:0];
  assign chunk = cycle[7:4];
  assign first_block = (row == 4'd0) & (column == 5'd0);

  // Read schedule
  //
  // Every command leaves this unit from a register in the address cycle. A bank read reaches
  // the read register three cycles later and a lane buffer four cycles later, together with
  // the step command, which reaches the array edge registers five cycles after the address
  // cycle. The tile makes at most one bank read per cycle.
  //
  // A forward block runs 128 steps of two cycles, so a chunk of 8 elements lasts 16 cycles
  // (offset o = 0 .. 15 within chunk m). Lanes 0 .. PE_ROWS-1 hold the row features
  // base + 0 .. base + PE_ROWS-1 and lanes 4 .. 7 the column features 4C+0..3, each with two
  // chunk buffers used alternately. Lanes 0 .. 6 read chunk m+1 at o = 2, 4, .., 14 of chunk m
  // (chunk 0 of the next block while m = 15), and lane 7 reads chunk m itself at o = 0. The
  // slot of a lane that is missing or idle in the block is left empty. The 15 prefill cycles
  // before the first step of a job read chunk 0 of the first block for lanes 0 .. 6 at the
  // same offsets.
  //
  // The odd offsets of chunks 0 and 1 of the first block read feature 0 chunks 0 .. 7 and
  // 8 .. 15 for the packer. They must not come before the first block has passed its room
  // check, because that check covers the packer buffer that receives them.
  //
  // A backward step reads one chunk of feature j (element block Q) in phase A for the column
  // lanes of that step only. A gradient matrix word serves 4 steps and is read on its own port
  // in phase A of steps j = 0, 4, .., 28. When the rows of a block lie in two word rows, the
  // word of the upper row is read one cycle earlier, in phase B of step j - 1 or in the cycle
  // before the first step of the block, so both words are captured before step j needs them.
  // The dense step of row block 0 reads no bank and takes its column operands from the dense
  // buffer.

  // Schedule forward lane reads
  always_comb begin
    lane_slot = 1'b0;
    lane = 3'd7;
    lane_chunk = chunk;
    lane_first = base;
    lane_rows = 4'(live);
    lane_column = column[2:0];
    if (running && !job_backward && offset == 4'd0) begin
      lane_slot = 1'b1;
    end else if ((running || prefilling) && !job_backward && !offset[0]) begin
      lane = offset[3:1] - 3'd1;
      if (prefilling) begin
        lane_slot = 1'b1;
        lane_chunk = 4'd0;
      end else if (chunk != 4'd15) begin
        lane_slot = 1'b1;
        lane_chunk = chunk + 4'd1;
      end else begin
        lane_slot = ~final_block;
        lane_chunk = 4'd0;
        lane_first = next_first;
        lane_rows = 4'(next_live);
        lane_column = next_column[2:0];
      end
    end
  end

  // Skip missing and idle row lanes
  assign lane_row_feature = lane_first + {3'd0, lane[1:0]};
  assign lane_live = lane[2] | lane_rows[lane[1:0]];
  assign lane_read = lane_slot & lane_live;
  assign lane_feature = lane[2] ? {lane_column, lane[1:0]} : lane_row_feature;

  // Schedule feature 0 reads for the packer
  assign feat0_read = running & ~job_backward & first_block & offset[0] & (chunk[3:1] == 3'd0);
  assign feat0_chunk = {chunk[0], offset[3:1]};

  // Schedule backward bank reads
  assign column_read = running & job_backward & ~cycle[0] & ~dense_now;

  // Schedule gradient matrix reads
  assign lower_read = column_read & (term[1:0] == 2'd0);
  assign upper_inner = running & job_backward & cycle[0] & (term[1:0] == 2'd3) & (term != 5'd31) & upper;
  assign launch_next = job_backward & block_advance & start_next;
  assign launch_current = job_backward & ~abort_pending & start_current &
                          ((state == WAIT) | ((state == PREFILL) & (cycle == 8'd15)));
  assign upper_launch = (launch_next & next_upper) | (launch_current & upper);
  assign upper_read = upper_inner | upper_launch;

  // Address the gradient matrix word
  // A block spans at most two word rows, so the upper word row is the next one.
  assign matrix_first = launch_next ? next_first : base;
  assign matrix_word_row = matrix_first[4:2] + {2'd0, upper_read};

  always_comb begin
    if (upper_launch) begin
      matrix_group = 3'd0;
    end else if (upper_inner) begin
      matrix_group = term[4:2] + 3'd1;
    end else begin
      matrix_group = term[4:2];
    end
  end

  // Check the matrix port
  always_ff @(posedge clk) begin
    if (rst_n && checks_armed) begin
      assert (!(lower_read && upper_read));
    end
  end

  // Form the read command
  always_comb begin
    read_pair_next = '0;
    read_odd_next = 1'b0;
    read_address_next = '0;
    if (lane_read) begin
      read_pair_next = job_onehot;
      read_odd_next = lane_chunk[0];
      read_address_next = {lane_feature, lane_chunk[3:1]};
    end else if (feat0_read) begin
      read_pair_next = job_onehot;
      read_odd_next = feat0_chunk[0];
      read_address_next = {5'd0, feat0_chunk[3:1]};
    end else if (column_read) begin
      read_pair_next = job_onehot;
      read_odd_next = column[1];
      read_address_next = {term, column[4:2]};
    end
  end

  // Register the commands
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pair <= '0;
      read_odd <= 1'b0;
      read_address <= '0;
      read_lane_load <= 1'b0;
      read_lane <= '0;
      read_feat0 <= 1'b0;
      read_feat0_index <= '0;
      read_column <= 1'b0;
      read_half <= 1'b0;
      gmat_read <= 1'b0;
      gmat_read_addr <= '0;
      gmat_read_upper <= 1'b0;
      gmat_read_offset <= '0;
      gmat_last_read <= 1'b0;
      bwd_row0_done <= 1'b0;
      step_valid <= 1'b0;
      step_phase <= 1'b0;
      step_first <= 1'b0;
      step_last <= 1'b0;
      step_acc_en <= '0;
      step_backward <= 1'b0;
      step_dense <= 1'b0;
      step_element <= '0;
      step_buffer <= 1'b0;
      step_gmat_column <= '0;
      step_dense_index <= '0;
    end else begin
      read_pair <= read_pair_next;
      read_odd <= read_odd_next;
      read_address <= read_address_next;
      read_lane_load <= lane_read;
      read_lane <= lane;
      read_feat0 <= feat0_read & ~lane_read;
      read_feat0_index <= feat0_chunk;
      read_column <= column_read;
      read_half <= column[0];
      gmat_read <= lower_read | upper_read;
      gmat_read_addr <= {matrix_word_row, matrix_group};
      gmat_read_upper <= upper_read;
      gmat_read_offset <= ALIGNED ? 2'd0 : matrix_first[1:0];
      gmat_last_read <= (lower_read & (row == LAST_ROW) & (column == 5'd31) & (term == 5'd28)) |
                        (job_end & job_backward & ~gmat_done_sent);
      bwd_row0_done <= (running & job_backward & (row == 4'd0) & (column == 5'd31) & block_end) |
                       (job_end & job_backward & ~row0_done_sent);
      step_valid <= running;
      step_phase <= cycle[0];
      step_first <= step_index == 7'd0;
      step_last <= step_index == last_cycle[7:1];
      step_acc_en <= dense_now ? PE_ROWS'(1) : live;
      step_backward <= job_backward;
      step_dense <= dense_now;
      step_element <= cycle[3:1];
      step_buffer <= cycle[4];
      step_gmat_column <= term[1:0];
      step_dense_index <= column;
    end
  end

endmodule
