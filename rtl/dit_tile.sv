// Dhahran-DIT tile

module dit_tile #(
  parameter int PE_ROWS = 3
) (
  // Core clock and reset
  input  logic         clk,
  input  logic         rst_n,
  // AXI clock and reset
  input  logic         axi_clk,
  input  logic         axi_aresetn,
  // Embedding in
  input  logic         emb_in_valid,
  output logic         emb_in_ready,
  input  logic [255:0] emb_in_data,
  input  logic         emb_in_last,
  // Gradient in
  input  logic         grad_in_valid,
  output logic         grad_in_ready,
  input  logic [255:0] grad_in_data,
  input  logic         grad_in_last,
  // Packed out
  output logic         pack_out_valid,
  input  logic         pack_out_ready,
  output logic [255:0] pack_out_data,
  output logic         pack_out_last,
  // Gradient out
  output logic         grad_out_valid,
  input  logic         grad_out_ready,
  output logic [255:0] grad_out_data,
  output logic         grad_out_last,
  // AXI4-Lite slave
  input  logic [11:0]  s_axi_awaddr,
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  output logic [1:0]   s_axi_bresp,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  input  logic [11:0]  s_axi_araddr,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  // Scan
  input  logic         scan_en,
  input  logic         test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  // The flow connects scan_in and scan_out when it stitches the chains.
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out
);

  // Clocks and resets
  logic                   core_rst_n;
  logic                   axi_clock;
  logic                   axi_rst_n;

  // Registers and counters
  logic                   ctrl_enable;
  logic                   ctrl_keep_features;
  logic                   counter_clear;
  logic [3:0]             status_clear;
  logic [31:0]            status_value;
  logic [6:0][31:0]       counter_values;
  logic                   core_reset_seen;
  logic                   forward_sample_done;
  logic                   backward_sample_done;
  /* verilator lint_off UNUSEDSIGNAL */
  // The sample counters follow the port handshakes, so the units' own pulses are not used.
  logic                   pack_sample_done;
  logic                   gout_sample_done;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                   emb_framing_event;
  logic                   grad_framing_event;
  logic                   orphan_event;
  logic                   output_stall;

  // Embedding path
  logic                   emb_port_open;
  logic                   emb_skid_in_valid;
  logic                   emb_skid_in_ready;
  logic                   emb_valid;
  logic                   emb_ready;
  logic [257:0]           emb_beat;
  logic                   fill_start;
  logic [1:0]             fill_start_slot;
  logic                   fill_keep;
  logic                   fill_done;
  logic                   fill_abort;
  logic [1:0]             fill_slot;
  logic [3:0]             slot_free;
  logic [11:0]            slot_state;
  logic [3:0]             write_enable;
  logic [7:0]             write_address;
  logic [255:0]           write_data;

  // Gradient path
  logic                   grad_valid;
  logic                   grad_ready;
  logic [256:0]           grad_beat;

  // Output paths
  logic                   pack_valid;
  logic                   pack_ready;
  logic [255:0]           pack_data;
  logic                   pack_last;
  logic [256:0]           pack_beat;
  logic [256:0]           pack_port_beat;
  logic                   gout_valid;
  logic                   gout_ready;
  logic [255:0]           gout_data;
  logic                   gout_last;
  logic [256:0]           gout_beat;
  logic [256:0]           gout_port_beat;

  // Sequencer and operand path
  logic                   held_unpaired;
  logic                   grad_pair;
  logic                   grad_waiting;
  logic                   grad_complete;
  logic                   grad_release;
  logic [2:0]             grad_release_count;
  logic [7:0]             band_ready;
  logic                   pack_room;
  logic                   gout_room;
  logic                   job_start;
  logic                   job_backward;
  logic [1:0]             job_slot;
  logic                   job_abort;
  logic                   job_active;
  logic                   bwd_row0_done;
  logic                   gmat_last_read;
  logic                   gout_release;
  logic                   block_start;
  logic                   block_backward;
  logic [3:0]             block_row;
  logic [4:0]             block_col;
  logic                   block_job_first;
  logic                   block_job_last;
  logic [3:0]             read_pair;
  logic                   read_odd;
  logic [7:0]             read_address;
  logic                   read_lane_load;
  logic [2:0]             read_lane;
  logic                   read_feat0;
  logic [3:0]             read_feat0_index;
  logic                   read_column;
  logic                   read_half;
  logic                   gmat_read;
  logic [5:0]             gmat_read_addr;
  logic                   gmat_read_upper;
  logic [1:0]             gmat_read_offset;
  logic [255:0]           gmat_word;
  logic [4:0]             dense_index;
  logic [63:0]            dense_elems;
  logic                   step_valid;
  logic                   step_phase;
  logic                   step_first;
  logic                   step_last;
  logic [PE_ROWS-1:0]     step_acc_en;
  logic                   step_backward;
  logic                   step_dense;
  logic [2:0]             step_element;
  logic                   step_buffer;
  logic [1:0]             step_gmat_column;
  logic [4:0]             step_dense_index;
  logic [3:0][127:0]      pair_data;
  logic                   feat0_valid;
  logic [3:0]             feat0_index;
  logic [127:0]           feat0_data;

  // Array
  logic                   in_valid;
  logic                   in_phase;
  logic                   in_first;
  logic                   in_last;
  logic [PE_ROWS-1:0][15:0] in_row;
  logic [PE_ROWS-1:0]     in_row_acc_en;
  logic [1:0][15:0]       in_col;
  logic                   drain_valid;
  logic [1:0]             drain_row;
  logic [1:0]             drain_col;
  logic [31:0]            drain_data;
  /* verilator lint_off UNUSEDSIGNAL */
  // The array gates its own clock with busy, and the tile does not use it.
  logic                   array_busy;
  /* verilator lint_on UNUSEDSIGNAL */

  // Tie off scan outputs
  assign scan_out = '0;

  // Synchronize core reset
  dit_reset_sync u_core_reset_sync (
    .clk         (clk),
    .reset_in_n  (rst_n),
    .test_mode   (test_mode),
    .reset_out_n (core_rst_n)
  );

  // Select AXI clock
  dit_clock_mux u_axi_clock_mux (
    .clk_functional (axi_clk),
    .clk_test       (clk),
    .select_test    (test_mode),
    .clk_out        (axi_clock)
  );

  // Synchronize AXI reset
  dit_reset_sync u_axi_reset_sync (
    .clk         (axi_clock),
    .reset_in_n  (axi_aresetn),
    .test_mode   (test_mode),
    .reset_out_n (axi_rst_n)
  );

  // Serve the AXI4-Lite registers
  dit_regs #(
    .PE_ROWS    (PE_ROWS),
    .PE_COLUMNS (2)
  ) u_regs (
    .clk                (axi_clock),
    .rst_n              (axi_rst_n),
    .s_axi_awaddr       (s_axi_awaddr),
    .s_axi_awvalid      (s_axi_awvalid),
    .s_axi_awready      (s_axi_awready),
    .s_axi_wdata        (s_axi_wdata),
    .s_axi_wstrb        (s_axi_wstrb),
    .s_axi_wvalid       (s_axi_wvalid),
    .s_axi_wready       (s_axi_wready),
    .s_axi_bresp        (s_axi_bresp),
    .s_axi_bvalid       (s_axi_bvalid),
    .s_axi_bready       (s_axi_bready),
    .s_axi_araddr       (s_axi_araddr),
    .s_axi_arvalid      (s_axi_arvalid),
    .s_axi_arready      (s_axi_arready),
    .s_axi_rdata        (s_axi_rdata),
    .s_axi_rresp        (s_axi_rresp),
    .s_axi_rvalid       (s_axi_rvalid),
    .s_axi_rready       (s_axi_rready),
    .ctrl_enable        (ctrl_enable),
    .ctrl_keep_features (ctrl_keep_features),
    .counter_clear      (counter_clear),
    .status_clear       (status_clear),
    .status_value       (status_value),
    .counter_values     (counter_values)
  );

  // Count samples at the ports
  // A sample counts when its last beat leaves the tile, not when it enters the port skid buffer.
  assign forward_sample_done = pack_out_valid & pack_out_ready & pack_out_last;
  assign backward_sample_done = grad_out_valid & grad_out_ready & grad_out_last;

  // Count events and hold status flags
  assign output_stall = (pack_out_valid & ~pack_out_ready) | (grad_out_valid & ~grad_out_ready);

  dit_counters u_counters (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .counter_clear        (counter_clear),
    .status_clear         (status_clear),
    .forward_sample_done  (forward_sample_done),
    .backward_sample_done (backward_sample_done),
    .emb_framing_event    (emb_framing_event),
    .grad_framing_event   (grad_framing_event),
    .orphan_event         (orphan_event),
    .job_active           (job_active),
    .output_stall         (output_stall),
    .slot_state           (slot_state),
    .core_reset_seen      (core_reset_seen),
    .status_value         (status_value),
    .counter_values       (counter_values)
  );

  // Register the embedding port
  // The beat carries CTRL.keep_features as sampled on its acceptance edge at the port.
  assign emb_skid_in_valid = emb_in_valid & emb_port_open;
  assign emb_in_ready = emb_skid_in_ready & emb_port_open;

  dit_stream_skid #(
    .WIDTH (258)
  ) u_emb_skid (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .in_valid  (emb_skid_in_valid),
    .in_ready  (emb_skid_in_ready),
    .in_data   ({ctrl_keep_features, emb_in_last, emb_in_data}),
    .out_valid (emb_valid),
    .out_ready (emb_ready),
    .out_data  (emb_beat)
  );

  // Register the gradient port
  dit_stream_skid #(
    .WIDTH (257)
  ) u_grad_skid (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .in_valid  (grad_in_valid),
    .in_ready  (grad_in_ready),
    .in_data   ({grad_in_last, grad_in_data}),
    .out_valid (grad_valid),
    .out_ready (grad_ready),
    .out_data  (grad_beat)
  );

  // Register the packed output port
  assign pack_beat = {pack_last, pack_data};

  dit_stream_skid #(
    .WIDTH (257)
  ) u_pack_skid (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .in_valid  (pack_valid),
    .in_ready  (pack_ready),
    .in_data   (pack_beat),
    .out_valid (pack_out_valid),
    .out_ready (pack_out_ready),
    .out_data  (pack_port_beat)
  );

  assign pack_out_data = pack_port_beat[255:0];
  assign pack_out_last = pack_port_beat[256];

  // Register the gradient output port
  assign gout_beat = {gout_last, gout_data};

  dit_stream_skid #(
    .WIDTH (257)
  ) u_gout_skid (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .in_valid  (gout_valid),
    .in_ready  (gout_ready),
    .in_data   (gout_beat),
    .out_valid (grad_out_valid),
    .out_ready (grad_out_ready),
    .out_data  (gout_port_beat)
  );

  assign grad_out_data = gout_port_beat[255:0];
  assign grad_out_last = gout_port_beat[256];

  // Write embeddings to the banks
  dit_ingest u_ingest (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .in_valid        (emb_valid),
    .in_ready        (emb_ready),
    .in_data         (emb_beat[255:0]),
    .in_last         (emb_beat[256]),
    .in_keep         (emb_beat[257]),
    .slot_free       (slot_free),
    .core_reset_seen (core_reset_seen),
    .port_open       (emb_port_open),
    .fill_start      (fill_start),
    .fill_start_slot (fill_start_slot),
    .fill_keep       (fill_keep),
    .fill_done       (fill_done),
    .fill_abort      (fill_abort),
    .fill_slot       (fill_slot),
    .write_enable    (write_enable),
    .write_address   (write_address),
    .write_data      (write_data),
    .framing_event   (emb_framing_event)
  );

  // Place slot s in banks 2s and 2s+1
  for (genvar s = 0; s < 4; s++) begin : g_slot
    dit_bank_pair #(
      .SLOT (s)
    ) u_pair (
      .clk           (clk),
      .rst_n         (core_rst_n),
      .scan_en       (scan_en),
      .write_enable  (write_enable[s]),
      .write_address (write_address),
      .write_data    (write_data),
      .read_enable   (read_pair[s]),
      .read_odd      (read_odd),
      .read_address  (read_address),
      .read_data     (pair_data[s])
    );
  end

  // Sequence jobs and blocks
  dit_sequencer #(
    .PE_ROWS (PE_ROWS)
  ) u_sequencer (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .ctrl_enable        (ctrl_enable),
    .fill_start         (fill_start),
    .fill_start_slot    (fill_start_slot),
    .fill_keep          (fill_keep),
    .fill_done          (fill_done),
    .fill_abort         (fill_abort),
    .fill_slot          (fill_slot),
    .slot_free          (slot_free),
    .slot_state         (slot_state),
    .pack_room          (pack_room),
    .gout_room          (gout_room),
    .held_unpaired      (held_unpaired),
    .grad_pair          (grad_pair),
    .grad_waiting       (grad_waiting),
    .grad_complete      (grad_complete),
    .grad_release       (grad_release),
    .grad_release_count (grad_release_count),
    .band_ready         (band_ready),
    .job_start          (job_start),
    .job_backward       (job_backward),
    .job_slot           (job_slot),
    .job_abort          (job_abort),
    .job_active         (job_active),
    .bwd_row0_done      (bwd_row0_done),
    .gmat_last_read     (gmat_last_read),
    .gout_release       (gout_release),
    .block_backward     (block_backward),
    .block_row          (block_row),
    .block_col          (block_col),
    .block_job_first    (block_job_first),
    .block_job_last     (block_job_last),
    .read_pair          (read_pair),
    .read_odd           (read_odd),
    .read_address       (read_address),
    .read_lane_load     (read_lane_load),
    .read_lane          (read_lane),
    .read_feat0         (read_feat0),
    .read_feat0_index   (read_feat0_index),
    .read_column        (read_column),
    .read_half          (read_half),
    .gmat_read          (gmat_read),
    .gmat_read_addr     (gmat_read_addr),
    .gmat_read_upper    (gmat_read_upper),
    .gmat_read_offset   (gmat_read_offset),
    .step_valid         (step_valid),
    .step_phase         (step_phase),
    .step_first         (step_first),
    .step_last          (step_last),
    .step_acc_en        (step_acc_en),
    .step_backward      (step_backward),
    .step_dense         (step_dense),
    .step_element       (step_element),
    .step_buffer        (step_buffer),
    .step_gmat_column   (step_gmat_column),
    .step_dense_index   (step_dense_index)
  );

  // Steer operands to the array
  dit_operand_steer #(
    .PE_ROWS (PE_ROWS)
  ) u_operand_steer (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .read_pair        (read_pair),
    .read_odd         (read_odd),
    .read_lane_load   (read_lane_load),
    .read_lane        (read_lane),
    .read_feat0       (read_feat0),
    .read_feat0_index (read_feat0_index),
    .read_column      (read_column),
    .read_half        (read_half),
    .gmat_read        (gmat_read),
    .gmat_read_upper  (gmat_read_upper),
    .gmat_read_offset (gmat_read_offset),
    .step_valid       (step_valid),
    .step_phase       (step_phase),
    .step_first       (step_first),
    .step_last        (step_last),
    .step_acc_en      (step_acc_en),
    .step_backward    (step_backward),
    .step_dense       (step_dense),
    .step_element     (step_element),
    .step_buffer      (step_buffer),
    .step_gmat_column (step_gmat_column),
    .step_dense_index (step_dense_index),
    .pair_data        (pair_data),
    .gmat_word        (gmat_word),
    .dense_index      (dense_index),
    .dense_elems      (dense_elems),
    .feat0_valid      (feat0_valid),
    .feat0_index      (feat0_index),
    .feat0_data       (feat0_data),
    .block_start      (block_start),
    .in_valid         (in_valid),
    .in_phase         (in_phase),
    .in_first         (in_first),
    .in_last          (in_last),
    .in_row           (in_row),
    .in_row_acc_en    (in_row_acc_en),
    .in_col           (in_col)
  );

  // Run the PE array
  dit_pe_array #(
    .PE_ROWS (PE_ROWS)
  ) u_pe_array (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .in_valid      (in_valid),
    .in_phase      (in_phase),
    .in_first      (in_first),
    .in_last       (in_last),
    .in_row        (in_row),
    .in_row_acc_en (in_row_acc_en),
    .in_col        (in_col),
    .drain_valid   (drain_valid),
    .drain_row     (drain_row),
    .drain_col     (drain_col),
    .drain_data    (drain_data),
    .busy          (array_busy)
  );

  // Pack forward results
  dit_packer #(
    .PE_ROWS (PE_ROWS)
  ) u_packer (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .block_start         (block_start),
    .block_backward      (block_backward),
    .block_row           (block_row),
    .block_col           (block_col),
    .block_job_first     (block_job_first),
    .block_job_last      (block_job_last),
    .drain_valid         (drain_valid),
    .drain_row           (drain_row),
    .drain_col           (drain_col),
    .drain_data          (drain_data),
    .feat0_valid         (feat0_valid),
    .feat0_index         (feat0_index),
    .feat0_data          (feat0_data),
    .pack_room           (pack_room),
    .out_valid           (pack_valid),
    .out_ready           (pack_ready),
    .out_data            (pack_data),
    .out_last            (pack_last),
    .forward_sample_done (pack_sample_done)
  );

  // Unpack gradients
  dit_grad_unpack u_grad_unpack (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .in_valid           (grad_valid),
    .in_ready           (grad_ready),
    .in_data            (grad_beat[255:0]),
    .in_last            (grad_beat[256]),
    .core_reset_seen    (core_reset_seen),
    .held_unpaired      (held_unpaired),
    .grad_pair          (grad_pair),
    .grad_waiting       (grad_waiting),
    .grad_complete      (grad_complete),
    .grad_release       (grad_release),
    .grad_release_count (grad_release_count),
    .grad_framing_event (grad_framing_event),
    .orphan_event       (orphan_event),
    .bwd_row0_done      (bwd_row0_done),
    .gmat_last_read     (gmat_last_read),
    .gmat_read          (gmat_read),
    .gmat_read_addr     (gmat_read_addr),
    .gmat_word          (gmat_word),
    .dense_index        (dense_index),
    .dense_elems        (dense_elems),
    .band_ready         (band_ready)
  );

  // Send embedding gradients
  dit_grad_out #(
    .PE_ROWS (PE_ROWS)
  ) u_grad_out (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .scan_en              (scan_en),
    .block_start          (block_start),
    .block_backward       (block_backward),
    .block_row            (block_row),
    .block_col            (block_col),
    .block_job_first      (block_job_first),
    .block_job_last       (block_job_last),
    .drain_valid          (drain_valid),
    .drain_row            (drain_row),
    .drain_col            (drain_col),
    .drain_data           (drain_data),
    .job_start            (job_start),
    .job_backward         (job_backward),
    .job_slot             (job_slot),
    .job_abort            (job_abort),
    .gout_release         (gout_release),
    .gout_room            (gout_room),
    .out_valid            (gout_valid),
    .out_ready            (gout_ready),
    .out_data             (gout_data),
    .out_last             (gout_last),
    .backward_sample_done (gout_sample_done)
  );

endmodule
