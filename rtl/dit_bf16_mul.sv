// BF16 multiplier, two stages

module dit_bf16_mul (
  input  logic        clk,
  input  logic [15:0] a,
  input  logic [15:0] b,
  output logic [31:0] product
);

  logic        a_zero;
  logic        b_zero;
  logic        a_infinite;
  logic        b_infinite;
  logic        a_nan;
  logic        b_nan;

  logic        sign_q;
  logic        nan_q;
  logic        infinite_q;
  logic        zero_q;
  logic [15:0] significand_q;
  logic [9:0]  exponent_q;

  logic [9:0]  exponent_carry;
  logic [7:0]  exponent_field;
  logic [22:0] fraction;
  logic        overflow;
  logic        underflow;

  // classify operands
  assign a_zero = a[14:7] == 8'd0;
  assign b_zero = b[14:7] == 8'd0;
  assign a_infinite = (a[14:7] == 8'hff) & (a[6:0] == 7'd0);
  assign b_infinite = (b[14:7] == 8'hff) & (b[6:0] == 7'd0);
  assign a_nan = (a[14:7] == 8'hff) & (a[6:0] != 7'd0);
  assign b_nan = (b[14:7] == 8'hff) & (b[6:0] != 7'd0);

  // multiply significands, add exponents
  always_ff @(posedge clk) begin
    sign_q <= a[15] ^ b[15];
    nan_q <= a_nan | b_nan | (a_infinite & b_zero) | (a_zero & b_infinite);
    infinite_q <= a_infinite | b_infinite;
    zero_q <= a_zero | b_zero;
    significand_q <= {1'b1, a[6:0]} * {1'b1, b[6:0]};
    exponent_q <= {2'd0, a[14:7]} + {2'd0, b[14:7]} - 10'd127;
  end

  // normalize the exact product
  assign exponent_carry = exponent_q + 10'd1;
  assign fraction = significand_q[15] ? {significand_q[14:0], 8'd0} : {significand_q[13:0], 9'd0};
  assign exponent_field = significand_q[15] ? exponent_carry[7:0] : exponent_q[7:0];
  assign overflow = significand_q[15] ? (~exponent_carry[9] & (exponent_carry[8:0] >= 9'd255)) : (~exponent_q[9] & (exponent_q[8:0] >= 9'd255));
  assign underflow = significand_q[15] ? (exponent_carry[9] | (exponent_carry == 10'd0)) : (exponent_q[9] | (exponent_q == 10'd0));

  // select the result
  always_comb begin
    if (nan_q) begin
      product = 32'h7fc0_0000;
    end else if (infinite_q) begin
      product = {sign_q, 8'hff, 23'd0};
    end else if (zero_q) begin
      product = {sign_q, 31'd0};
    end else if (overflow) begin
      product = {sign_q, 8'hff, 23'd0};
    end else if (underflow) begin
      product = {sign_q, 31'd0};
    end else begin
      product = {sign_q, exponent_field, fraction};
    end
  end

endmodule
