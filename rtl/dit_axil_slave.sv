// AXI4-Lite slave

module dit_axil_slave (
  input  logic        clk,
  input  logic        rst_n,
  // AXI4-Lite
  // Address bits 1:0 are ignored.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] s_axi_awaddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] s_axi_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  // Register access, valid in the cycle of the accepting edge
  output logic        write_enable,
  output logic [9:0]  write_index,
  output logic [31:0] write_data,
  output logic [3:0]  write_strobe,
  input  logic        write_error,
  output logic [9:0]  read_index,
  input  logic [31:0] read_data,
  input  logic        read_error
);

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  logic write_ready;
  logic write_response;
  logic read_ready;
  logic read_response;
  logic read_enable;

  // Detect accepting edges
  assign write_enable = s_axi_awready & s_axi_awvalid & s_axi_wvalid;
  assign read_enable = s_axi_arready & s_axi_arvalid;

  assign write_index = s_axi_awaddr[11:2];
  assign write_data = s_axi_wdata;
  assign write_strobe = s_axi_wstrb;
  assign read_index = s_axi_araddr[11:2];

  // Run write channel
  // The ready flop rises for one cycle once AW and W are both valid, so both channels are taken
  // on the same edge while awready and wready stay registered outputs.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ready <= 1'b0;
      write_response <= 1'b0;
      s_axi_bresp <= RESP_OKAY;
    end else begin
      write_ready <= s_axi_awvalid & s_axi_wvalid & ~write_ready & ~write_response;

      if (write_enable) begin
        write_response <= 1'b1;
        s_axi_bresp <= write_error ? RESP_SLVERR : RESP_OKAY;
      end else if (s_axi_bready) begin
        write_response <= 1'b0;
      end
    end
  end

  // Run read channel
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_ready <= 1'b0;
      read_response <= 1'b0;
      s_axi_rresp <= RESP_OKAY;
      s_axi_rdata <= '0;
    end else begin
      read_ready <= s_axi_arvalid & ~read_ready & ~read_response;

      if (read_enable) begin
        read_response <= 1'b1;
        s_axi_rresp <= read_error ? RESP_SLVERR : RESP_OKAY;
        s_axi_rdata <= read_data;
      end else if (s_axi_rready) begin
        read_response <= 1'b0;
      end
    end
  end

  // Gate handshakes with reset
  assign s_axi_awready = write_ready & rst_n;
  assign s_axi_wready = write_ready & rst_n;
  assign s_axi_bvalid = write_response & rst_n;
  assign s_axi_arready = read_ready & rst_n;
  assign s_axi_rvalid = read_response & rst_n;

endmodule
