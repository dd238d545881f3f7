// Kit cells as black boxes

(* blackbox *)
module ICGx1_ASAP7_75t_L (output logic GCLK, input logic CLK, input logic ENA, input logic SE);
endmodule

(* blackbox *)
module ICGx2_ASAP7_75t_L (output logic GCLK, input logic CLK, input logic ENA, input logic SE);
endmodule

(* blackbox *)
module ICGx4_ASAP7_75t_L (output logic GCLK, input logic CLK, input logic ENA, input logic SE);
endmodule

(* blackbox *)
module ICGx8DC_ASAP7_75t_L (output logic GCLK, input logic CLK, input logic ENA, input logic SE);
endmodule

(* blackbox *)
module INVx1_ASAP7_75t_L (output logic Y, input logic A);
endmodule

(* blackbox *)
module AO22x2_ASAP7_75t_L (output logic Y, input logic A1, input logic A2, input logic B1, input logic B2);
endmodule

(* blackbox *)
module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);
endmodule

(* blackbox *)
module fakeram7_64x256 (
  output logic [255:0] rd_out,
  input  logic [5:0]   addr_in,
  input  logic         we_in,
  input  logic [255:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);
endmodule
