// Processing element

module dit_pe #(
  parameter int ROW = 0,
  parameter int COLUMN = 0
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [15:0] west_row,
  input  logic        west_acc_en,
  input  logic        west_first,
  input  logic        west_last,
  input  logic        west_phase,
  output logic [15:0] east_row,
  output logic        east_acc_en,
  output logic        east_first,
  output logic        east_last,
  output logic        east_phase,

  input  logic [15:0] north_col,
  output logic [15:0] south_col,

  input  logic        chain_in_valid,
  input  logic [1:0]  chain_in_row,
  input  logic [1:0]  chain_in_col,
  input  logic [31:0] chain_in_data,
  output logic        chain_out_valid,
  output logic [1:0]  chain_out_row,
  output logic [1:0]  chain_out_col,
  output logic [31:0] chain_out_data
);

  localparam logic [1:0] TagRow = 2'(ROW);
  localparam logic [1:0] TagColA = 2'(2 * COLUMN);
  localparam logic [1:0] TagColB = 2'(2 * COLUMN + 1);

  logic        multiply_acc_en;
  logic        multiply_first;
  logic        multiply_last;
  logic        multiply_phase;
  logic [31:0] product;
  logic [31:0] product_q;
  logic        product_first;
  logic        product_last;
  logic        product_phase;
  logic        adder_last;
  logic        adder_phase;
  logic        sum_last;
  logic        sum_phase;
  logic [31:0] sum;
  logic        load_a;
  logic        load_b;
  logic        slot_b_valid;
  logic [1:0]  slot_b_row;
  logic [1:0]  slot_b_col;
  logic [31:0] slot_b_data;

  // register operands, pass them east and south
  always_ff @(posedge clk) begin
    east_row <= west_row;
    east_acc_en <= west_acc_en;
    east_phase <= west_phase;
    south_col <= north_col;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      east_first <= 1'b0;
      east_last <= 1'b0;
    end else begin
      east_first <= west_first;
      east_last <= west_last;
    end
  end

  // multiply
  dit_bf16_mul u_mul (
    .clk     (clk),
    .a       (east_row),
    .b       (south_col),
    .product (product)
  );

  // A skipped step adds -0, which leaves every accumulator value unchanged (+0 included).
  always_ff @(posedge clk) begin
    multiply_acc_en <= east_acc_en;
    multiply_phase <= east_phase;
    product_q <= multiply_acc_en ? product : 32'h8000_0000;
    product_phase <= multiply_phase;
    adder_phase <= product_phase;
    sum_phase <= adder_phase;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      multiply_first <= 1'b0;
      multiply_last <= 1'b0;
      product_first <= 1'b0;
      product_last <= 1'b0;
      adder_last <= 1'b0;
      sum_last <= 1'b0;
    end else begin
      multiply_first <= east_first;
      multiply_last <= east_last;
      product_first <= multiply_first;
      product_last <= multiply_last;
      adder_last <= product_last;
      sum_last <= adder_last;
    end
  end

  // accumulate outputs A and B interleaved
  // The adder takes +0 in place of the accumulator for the first term of a block, so the final
  // sum of the previous block stays in the accumulator register for one more cycle and drains from there.
  dit_fp32_add u_add (
    .clk    (clk),
    .augend (sum),
    .addend (product_q),
    .clear  (product_first),
    .sum    (sum)
  );

  // load the drain slots, B ahead of A
  assign load_a = sum_last & ~sum_phase;
  assign load_b = sum_last & sum_phase;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_b_valid <= 1'b0;
      chain_out_valid <= 1'b0;
    end else begin
      slot_b_valid <= load_b | chain_in_valid;
      chain_out_valid <= load_a | slot_b_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (load_b) begin
      slot_b_row <= TagRow;
      slot_b_col <= TagColB;
      slot_b_data <= sum;
    end else begin
      slot_b_row <= chain_in_row;
      slot_b_col <= chain_in_col;
      slot_b_data <= chain_in_data;
    end
  end

  always_ff @(posedge clk) begin
    if (load_a) begin
      chain_out_row <= TagRow;
      chain_out_col <= TagColA;
      chain_out_data <= sum;
    end else begin
      chain_out_row <= slot_b_row;
      chain_out_col <= slot_b_col;
      chain_out_data <= slot_b_data;
    end
  end

endmodule
