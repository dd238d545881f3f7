// Release 1.1 read and write response terms

// The release 1.0 read select gives 0 at 0x02C to 0x034 and its error decode flags them, so
// release 1.1 is the 1.0 logic with these terms ORed into each s_axi_rdata D pin and ANDed into
// the SLVERR bit of each response. Inputs are the release 1.0 nets that the terms read, and
// register states come as the flops' QN.
module dit_eco_terms (
  input  logic        axi_rst_n,
  input  logic        read_ready_qn,
  input  logic        write_ready_qn,
  input  logic        s_axi_arvalid,
  input  logic        s_axi_awvalid,
  input  logic        s_axi_wvalid,
  input  logic [11:2] s_axi_araddr,
  input  logic [11:2] s_axi_awaddr,
  input  logic [31:0] pack_stall_qn,
  input  logic [31:0] grad_stall_qn,
  output logic [31:0] read_term,
  output logic        read_keep_error,
  output logic        write_keep_error
);

  localparam logic [9:0] INDEX_PACK_STALL_CYCLES = 10'd11;
  localparam logic [9:0] INDEX_GRAD_STALL_CYCLES = 10'd12;
  localparam logic [9:0] INDEX_VERSION = 10'd13;
  localparam logic [31:0] VERSION_VALUE = 32'h0000_0101;

  logic read_enable;
  logic write_enable;
  logic read_new_index;
  logic write_new_index;

  // Detect accepting edges as the 1.0 slave does
  assign read_enable = axi_rst_n & ~read_ready_qn & s_axi_arvalid;
  assign write_enable = axi_rst_n & ~write_ready_qn & s_axi_awvalid & s_axi_wvalid;

  // Decode the new offsets
  assign read_new_index = s_axi_araddr >= INDEX_PACK_STALL_CYCLES && s_axi_araddr <= INDEX_VERSION;
  assign write_new_index = s_axi_awaddr >= INDEX_PACK_STALL_CYCLES && s_axi_awaddr <= INDEX_VERSION;

  // Select the new read data
  always_comb begin
    read_term = '0;
    if (read_enable) begin
      case (s_axi_araddr)
        INDEX_PACK_STALL_CYCLES: read_term = ~pack_stall_qn;
        INDEX_GRAD_STALL_CYCLES: read_term = ~grad_stall_qn;
        INDEX_VERSION: read_term = VERSION_VALUE;
        default: read_term = '0;
      endcase
    end
  end

  // Clear SLVERR at the new offsets
  assign read_keep_error = ~(read_enable & read_new_index);
  assign write_keep_error = ~(write_enable & write_new_index);

endmodule
