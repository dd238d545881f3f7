// AXI register file

module dit_regs #(
  parameter int PE_ROWS = 3,
  parameter int PE_COLUMNS = 2
) (
  input  logic             clk,
  input  logic             rst_n,
  // AXI4-Lite
  input  logic [11:0]      s_axi_awaddr,
  input  logic             s_axi_awvalid,
  output logic             s_axi_awready,
  input  logic [31:0]      s_axi_wdata,
  input  logic [3:0]       s_axi_wstrb,
  input  logic             s_axi_wvalid,
  output logic             s_axi_wready,
  output logic [1:0]       s_axi_bresp,
  output logic             s_axi_bvalid,
  input  logic             s_axi_bready,
  input  logic [11:0]      s_axi_araddr,
  input  logic             s_axi_arvalid,
  output logic             s_axi_arready,
  output logic [31:0]      s_axi_rdata,
  output logic [1:0]       s_axi_rresp,
  output logic             s_axi_rvalid,
  input  logic             s_axi_rready,
  // CTRL fields, read by the core directly
  output logic             ctrl_enable,
  output logic             ctrl_keep_features,
  // Clear pulses of one axi_clk cycle, to dit_counters
  //   counter_clear    COUNTER_CLEAR bit 0
  //   status_clear[0]  core_reset_seen, [1] emb_framing_error,
  //   status_clear[2]  grad_framing_error, [3] orphan_gradient
  output logic             counter_clear,
  output logic [3:0]       status_clear,
  // Core values from dit_counters, sampled on the read accept edge
  input  logic [31:0]      status_value,
  input  logic [6:0][31:0] counter_values
);

  localparam logic [9:0] INDEX_ID = 10'd0;
  localparam logic [9:0] INDEX_CTRL = 10'd1;
  localparam logic [9:0] INDEX_STATUS = 10'd2;
  localparam logic [9:0] INDEX_COUNTER_CLEAR = 10'd3;
  localparam logic [9:0] INDEX_LAST = 10'd10;

  localparam logic [31:0] ID_VALUE = {16'hD17E, 8'(PE_COLUMNS), 8'(PE_ROWS)};

  logic        write_enable;
  logic [9:0]  write_index;
  logic        write_error;
  logic [9:0]  read_index;
  logic [31:0] read_data;
  logic        read_error;

  // Only the defined fields and their byte strobes are decoded.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  /* verilator lint_on UNUSEDSIGNAL */

  // Terminate AXI4-Lite
  dit_axil_slave u_axil (
    .clk,
    .rst_n,
    .s_axi_awaddr,
    .s_axi_awvalid,
    .s_axi_awready,
    .s_axi_wdata,
    .s_axi_wstrb,
    .s_axi_wvalid,
    .s_axi_wready,
    .s_axi_bresp,
    .s_axi_bvalid,
    .s_axi_bready,
    .s_axi_araddr,
    .s_axi_arvalid,
    .s_axi_arready,
    .s_axi_rdata,
    .s_axi_rresp,
    .s_axi_rvalid,
    .s_axi_rready,
    .write_enable,
    .write_index,
    .write_data,
    .write_strobe,
    .write_error,
    .read_index,
    .read_data,
    .read_error
  );

  // Decode unmapped offsets
  assign write_error = write_index > INDEX_LAST;
  assign read_error = read_index > INDEX_LAST;

  // Write CTRL and clear pulses
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctrl_enable <= 1'b0;
      ctrl_keep_features <= 1'b0;
      counter_clear <= 1'b0;
      status_clear <= '0;
    end else begin
      if (write_enable && write_index == INDEX_CTRL && write_strobe[0]) begin
        ctrl_enable <= write_data[0];
        ctrl_keep_features <= write_data[1];
      end

      counter_clear <= write_enable && write_index == INDEX_COUNTER_CLEAR && write_strobe[0] && write_data[0];

      if (write_enable && write_index == INDEX_STATUS && write_strobe[2]) begin
        status_clear <= write_data[19:16];
      end else begin
        status_clear <= '0;
      end
    end
  end

  // Select read data
  always_comb begin
    read_data = '0;
    case (read_index)
      INDEX_ID: read_data = ID_VALUE;
      INDEX_CTRL: read_data = {30'd0, ctrl_keep_features, ctrl_enable};
      INDEX_STATUS: read_data = status_value;
      10'd4: read_data = counter_values[0];
      10'd5: read_data = counter_values[1];
      10'd6: read_data = counter_values[2];
      10'd7: read_data = counter_values[3];
      10'd8: read_data = counter_values[4];
      10'd9: read_data = counter_values[5];
      10'd10: read_data = counter_values[6];
      default: read_data = '0;
    endcase
  end

endmodule
