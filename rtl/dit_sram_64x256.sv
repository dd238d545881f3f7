// Gradient matrix wrapper

module dit_sram_64x256 (
  input  logic         clk,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  // The macro holds no state that needs a reset, so rst_n is not used.
  input  logic         rst_n,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         ce,
  input  logic         we,
  input  logic [5:0]   addr,
  input  logic [255:0] write_data,
  output logic [255:0] read_data
);

  logic macro_clk;

  // Gate macro clock
  dit_clock_gate #(
    .DRIVE(8)
  ) u_clock_gate (
    .clk(clk),
    .enable(ce),
    .test_enable(scan_en),
    .gated_clk(macro_clk)
  );

  // Connect macro
  fakeram7_64x256 u_macro (
    .clk(macro_clk),
    .ce_in(ce),
    .we_in(we),
    .addr_in(addr),
    .wd_in(write_data),
    .rd_out(read_data)
  );

endmodule
