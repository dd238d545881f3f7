// Stream skid buffer

module dit_stream_skid #(
  parameter int WIDTH = 257
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             main_valid;
  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             accept;
  logic             advance;

  // Gate handshakes with reset
  assign in_ready = ~skid_valid & rst_n;
  assign out_valid = main_valid & rst_n;

  assign accept = in_valid & in_ready;
  assign advance = ~main_valid | out_ready;

  // Track occupancy
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (advance) begin
      main_valid <= skid_valid | accept;
      skid_valid <= 1'b0;
    end else if (accept) begin
      skid_valid <= 1'b1;
    end
  end

  // Move data
  // Data flops carry no reset because valid qualifies them.
  always_ff @(posedge clk) begin
    if (advance) begin
      out_data <= skid_valid ? skid_data : in_data;
    end

    if (!advance && accept) begin
      skid_data <= in_data;
    end
  end

endmodule
