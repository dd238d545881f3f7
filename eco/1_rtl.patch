Release 1.1 RTL: stall counters per output stream and the VERSION register
Written with diff -u against the release 1.0 sources in rtl/.

--- a/rtl/dit_counters.sv
+++ b/rtl/dit_counters.sv
@@ -18,12 +18,14 @@
   // Levels
   input  logic             job_active,
   input  logic             output_stall,
+  input  logic             pack_stall,
+  input  logic             grad_stall,
   input  logic [11:0]      slot_state,
   // Flag for ingest and unpacker
   output logic             core_reset_seen,
-  // Values read by dit_regs (STATUS, and offsets 0x010 .. 0x028 in index order)
+  // Values read by dit_regs (STATUS, and offsets 0x010 .. 0x030 in index order)
   output logic [31:0]      status_value,
-  output logic [6:0][31:0] counter_values
+  output logic [8:0][31:0] counter_values
 );
 
   localparam int FORWARD_SAMPLES = 0;
@@ -33,8 +35,10 @@
   localparam int EMB_FRAMING_ERRORS = 4;
   localparam int GRAD_FRAMING_ERRORS = 5;
   localparam int ORPHAN_GRADIENTS = 6;
+  localparam int PACK_STALL_CYCLES = 7;
+  localparam int GRAD_STALL_CYCLES = 8;
 
-  logic [6:0]  count_event;
+  logic [8:0]  count_event;
   logic [11:0] slot_state_q;
   logic        array_busy;
   logic        emb_framing_error;
@@ -57,13 +61,15 @@
       count_event[EMB_FRAMING_ERRORS] <= emb_framing_event;
       count_event[GRAD_FRAMING_ERRORS] <= grad_framing_event;
       count_event[ORPHAN_GRADIENTS] <= orphan_event;
+      count_event[PACK_STALL_CYCLES] <= pack_stall;
+      count_event[GRAD_STALL_CYCLES] <= grad_stall;
       slot_state_q <= slot_state;
       array_busy <= job_active;
     end
   end
 
   // Count events, clear first
-  for (genvar i = 0; i < 7; i++) begin : g_counter
+  for (genvar i = 0; i < 9; i++) begin : g_counter
     always_ff @(posedge clk) begin
       if (!rst_n || counter_clear) begin
         counter_values[i] <= '0;
--- a/rtl/dit_regs.sv
+++ b/rtl/dit_regs.sv
@@ -35,16 +35,20 @@
   output logic [3:0]       status_clear,
   // Core values from dit_counters, sampled on the read accept edge
   input  logic [31:0]      status_value,
-  input  logic [6:0][31:0] counter_values
+  input  logic [8:0][31:0] counter_values
 );
 
   localparam logic [9:0] INDEX_ID = 10'd0;
   localparam logic [9:0] INDEX_CTRL = 10'd1;
   localparam logic [9:0] INDEX_STATUS = 10'd2;
   localparam logic [9:0] INDEX_COUNTER_CLEAR = 10'd3;
-  localparam logic [9:0] INDEX_LAST = 10'd10;
+  localparam logic [9:0] INDEX_VERSION = 10'd13;
+  localparam logic [9:0] INDEX_LAST = 10'd13;
 
   localparam logic [31:0] ID_VALUE = {16'hD17E, 8'(PE_COLUMNS), 8'(PE_ROWS)};
+  localparam logic [7:0] VERSION_MAJOR = 8'd1;
+  localparam logic [7:0] VERSION_MINOR = 8'd1;
+  localparam logic [31:0] VERSION_VALUE = {16'd0, VERSION_MAJOR, VERSION_MINOR};
 
   logic        write_enable;
   logic [9:0]  write_index;
@@ -131,6 +135,9 @@
       10'd8: read_data = counter_values[4];
       10'd9: read_data = counter_values[5];
       10'd10: read_data = counter_values[6];
+      10'd11: read_data = counter_values[7];
+      10'd12: read_data = counter_values[8];
+      INDEX_VERSION: read_data = VERSION_VALUE;
       default: read_data = '0;
     endcase
   end
--- a/rtl/dit_tile.sv
+++ b/rtl/dit_tile.sv
@@ -68,7 +68,7 @@
   logic                   counter_clear;
   logic [3:0]             status_clear;
   logic [31:0]            status_value;
-  logic [6:0][31:0]       counter_values;
+  logic [8:0][31:0]       counter_values;
   logic                   core_reset_seen;
   logic                   forward_sample_done;
   logic                   backward_sample_done;
@@ -81,6 +81,8 @@
   logic                   grad_framing_event;
   logic                   orphan_event;
   logic                   output_stall;
+  logic                   pack_stall;
+  logic                   grad_stall;
 
   // Embedding path
   logic                   emb_port_open;
@@ -258,7 +260,9 @@
   assign backward_sample_done = grad_out_valid & grad_out_ready & grad_out_last;
 
   // Count events and hold status flags
-  assign output_stall = (pack_out_valid & ~pack_out_ready) | (grad_out_valid & ~grad_out_ready);
+  assign pack_stall = pack_out_valid & ~pack_out_ready;
+  assign grad_stall = grad_out_valid & ~grad_out_ready;
+  assign output_stall = pack_stall | grad_stall;
 
   dit_counters u_counters (
     .clk                  (clk),
@@ -272,6 +276,8 @@
     .orphan_event         (orphan_event),
     .job_active           (job_active),
     .output_stall         (output_stall),
+    .pack_stall           (pack_stall),
+    .grad_stall           (grad_stall),
     .slot_state           (slot_state),
     .core_reset_seen      (core_reset_seen),
     .status_value         (status_value),
