// Reset synchronizer

module dit_reset_sync (
  input  logic clk,
  input  logic reset_in_n,
  input  logic test_mode,
  output logic reset_out_n
);

  logic sync_stage1;
  logic sync_stage2;

  // Synchronize assertion and release
  // Both stages are plain flops without a reset. Their names contain sync_stage so that the
  // scan step leaves them out of the chains.
  always_ff @(posedge clk) begin
    sync_stage1 <= reset_in_n;
    sync_stage2 <= sync_stage1;
  end

  // Bypass in test mode
  assign reset_out_n = test_mode ? reset_in_n : sync_stage2;

endmodule
