// Clock gate

module dit_clock_gate #(
  parameter int DRIVE = 1
) (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  // Pick ICG cell by drive
  if (DRIVE == 8) begin : g_x8
    ICGx8DC_ASAP7_75t_L u_icg (
      .CLK(clk),
      .ENA(enable),
      .SE(test_enable),
      .GCLK(gated_clk)
    );
  end else if (DRIVE == 4) begin : g_x4
    ICGx4_ASAP7_75t_L u_icg (
      .CLK(clk),
      .ENA(enable),
      .SE(test_enable),
      .GCLK(gated_clk)
    );
  end else if (DRIVE == 2) begin : g_x2
    ICGx2_ASAP7_75t_L u_icg (
      .CLK(clk),
      .ENA(enable),
      .SE(test_enable),
      .GCLK(gated_clk)
    );
  end else begin : g_x1
    ICGx1_ASAP7_75t_L u_icg (
      .CLK(clk),
      .ENA(enable),
      .SE(test_enable),
      .GCLK(gated_clk)
    );
  end

endmodule
