// PE array

module dit_pe_array #(
  parameter int PE_ROWS = 4
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic                      in_valid,
  input  logic                      in_phase,
  input  logic                      in_first,
  input  logic                      in_last,
  input  logic [PE_ROWS-1:0][15:0]  in_row,
  input  logic [PE_ROWS-1:0]        in_row_acc_en,
  input  logic [1:0][15:0]          in_col,
  output logic                      drain_valid,
  output logic [1:0]                drain_row,
  output logic [1:0]                drain_col,
  output logic [31:0]               drain_data,
  output logic                      busy
);

  // The last drain output of a block comes DrainLatency cycles after the last input cycle of the
  // block (phase B of its last step), 24 cycles for PE_ROWS = 4. Every offset is fixed, and so is
  // the order, listed at the drain output below.
  localparam int DrainLatency = 5 * PE_ROWS + 4 + PE_ROWS % 2;
  localparam int CountWidth = $clog2(DrainLatency + 1);
  localparam int Links = 2 * PE_ROWS;

  logic                   clock_enable;
  logic [PE_ROWS-1:0]     row_clk;
  logic [CountWidth-1:0]  remaining;

  logic [PE_ROWS-1:0][1:0][15:0] row_operand;
  logic [PE_ROWS-1:0][1:0]       row_acc_en;
  logic [PE_ROWS-1:0][1:0]       row_first;
  logic [PE_ROWS-1:0][1:0]       row_last;
  logic [PE_ROWS-1:0][1:0]       row_phase;
  logic [PE_ROWS:0][1:0][15:0]   col_operand;

  logic [Links:0]         chain_valid;
  logic [Links:0][1:0]    chain_row;
  logic [Links:0][1:0]    chain_col;
  logic [Links:0][31:0]   chain_data;

  // gate the clock of each PE row
  assign clock_enable = in_valid | busy | ~rst_n;

  for (genvar r = 0; r < PE_ROWS; r++) begin : g_gate
    dit_clock_gate u_gate (
      .clk         (clk),
      .enable      (clock_enable),
      .test_enable (scan_en),
      .gated_clk   (row_clk[r])
    );
  end

  // count down to the last drain output of the latest block
  always_ff @(posedge row_clk[0]) begin
    if (!rst_n) begin
      remaining <= '0;
    end else if (in_valid) begin
      remaining <= CountWidth'(DrainLatency);
    end else if (remaining != '0) begin
      remaining <= remaining - 1'b1;
    end
  end

  assign busy = remaining != '0;

  // skew the west edge, row r by r cycles
  for (genvar r = 0; r < PE_ROWS; r++) begin : g_west
    logic [r:0][15:0] operand;
    logic [r:0]       acc_en;
    logic [r:0]       first;
    logic [r:0]       last;
    logic [r:0]       phase;

    assign operand[0] = in_row[r];
    assign acc_en[0] = in_row_acc_en[r];
    assign first[0] = in_valid & in_first;
    assign last[0] = in_valid & in_last;
    assign phase[0] = in_phase;

    for (genvar s = 1; s <= r; s++) begin : g_stage
      always_ff @(posedge row_clk[r]) begin
        operand[s] <= operand[s-1];
        acc_en[s] <= acc_en[s-1];
        phase[s] <= phase[s-1];
      end

      always_ff @(posedge row_clk[r]) begin
        if (!rst_n) begin
          first[s] <= 1'b0;
          last[s] <= 1'b0;
        end else begin
          first[s] <= first[s-1];
          last[s] <= last[s-1];
        end
      end
    end

    assign row_operand[r][0] = operand[r];
    assign row_acc_en[r][0] = acc_en[r];
    assign row_first[r][0] = first[r];
    assign row_last[r][0] = last[r];
    assign row_phase[r][0] = phase[r];
  end

  // skew the north edge, column c by c cycles
  assign col_operand[0][0] = in_col[0];

  always_ff @(posedge row_clk[0]) begin
    col_operand[0][1] <= in_col[1];
  end

  // connect the processing elements
  // The drain chain snakes through the rows from the south edge to PE (0,0), phase B slot ahead
  // of phase A in every PE. Along that order the results of a block load into the chain at times
  // that never meet a result already on it, so the chain shifts every cycle without a stall.
  assign chain_valid[0] = 1'b0;
  assign chain_row[0] = 2'd0;
  assign chain_col[0] = 2'd0;
  assign chain_data[0] = 32'd0;

  for (genvar r = 0; r < PE_ROWS; r++) begin : g_row
    for (genvar c = 0; c < 2; c++) begin : g_col
      localparam int Link = 2 * (PE_ROWS - 1 - r) + ((r % 2 == 1) ? c : 1 - c);

      logic [15:0] east_row;
      logic        east_acc_en;
      logic        east_first;
      logic        east_last;
      logic        east_phase;

      dit_pe #(
        .ROW    (r),
        .COLUMN (c)
      ) u_pe (
        .clk             (row_clk[r]),
        .rst_n           (rst_n),
        .west_row        (row_operand[r][c]),
        .west_acc_en     (row_acc_en[r][c]),
        .west_first      (row_first[r][c]),
        .west_last       (row_last[r][c]),
        .west_phase      (row_phase[r][c]),
        .east_row        (east_row),
        .east_acc_en     (east_acc_en),
        .east_first      (east_first),
        .east_last       (east_last),
        .east_phase      (east_phase),
        .north_col       (col_operand[r][c]),
        .south_col       (col_operand[r+1][c]),
        .chain_in_valid  (chain_valid[Link]),
        .chain_in_row    (chain_row[Link]),
        .chain_in_col    (chain_col[Link]),
        .chain_in_data   (chain_data[Link]),
        .chain_out_valid (chain_valid[Link+1]),
        .chain_out_row   (chain_row[Link+1]),
        .chain_out_col   (chain_col[Link+1]),
        .chain_out_data  (chain_data[Link+1])
      );

      if (c == 0) begin : g_forward
        assign row_operand[r][1] = east_row;
        assign row_acc_en[r][1] = east_acc_en;
        assign row_first[r][1] = east_first;
        assign row_last[r][1] = east_last;
        assign row_phase[r][1] = east_phase;
      end
    end
  end

  // drive the drain output from the chain end
  // Offsets from the last input cycle of a block for PE_ROWS = 4:
  //   cycle      5  7  8 10 11 12 13 14 15 17 18 20 21 22 23 24
  //   drain_row  0  0  0  0  1  1  1  1  2  2  2  2  3  3  3  3
  //   drain_col  0  1  2  3  2  0  3  1  0  1  2  3  2  0  3  1
  assign drain_valid = chain_valid[Links];
  assign drain_row = chain_row[Links];
  assign drain_col = chain_col[Links];
  assign drain_data = chain_data[Links];

endmodule
