// FP32 adder, two stages

module dit_fp32_add (
  input  logic        clk,
  input  logic [31:0] augend,
  input  logic [31:0] addend,
  input  logic        clear,
  output logic [31:0] sum
);

  logic [31:0] x;
  logic [31:0] y;
  logic [7:0]  x_exponent;
  logic [7:0]  y_exponent;
  logic [23:0] x_significand;
  logic [23:0] y_significand;
  logic        x_infinite;
  logic        y_infinite;
  logic        x_nan;
  logic        y_nan;
  logic        subtract;
  logic [8:0]  x_ahead;
  logic [7:0]  y_ahead;
  logic        x_first;
  logic        exponents_equal;
  logic        x_above;
  logic        y_above;
  logic [4:0]  x_trailing;
  logic [4:0]  y_trailing;
  logic        x_far;
  logic        y_far;
  logic [25:0] x_shifted;
  logic [25:0] y_shifted;
  logic        x_sticky;
  logic        y_sticky;
  logic [27:0] x_aligned;
  logic [27:0] y_aligned;
  logic [25:0] near_x_level;
  logic [25:0] near_y_level;
  logic [25:0] near_x_above;
  logic [25:0] near_y_above;
  logic [24:0] near_difference;
  logic        near_sign;

  logic [23:0] big_q;
  logic [27:0] small_q;
  logic [7:0]  exponent_q;
  logic        subtract_q;
  logic        far_sign_q;
  logic        near_q;
  logic [24:0] near_difference_q;
  logic        near_sign_q;
  logic        zero_q;
  logic        zero_sign_q;
  logic        nan_q;
  logic        infinite_q;
  logic        infinite_sign_q;

  logic [2:0]  low;
  logic [25:0] high_sum;
  logic [26:0] high_carry;
  logic [25:0] high_next;
  logic        level_carry;
  logic [25:0] level_high;
  logic [25:0] left_high;
  logic [2:0]  left_low;
  logic        carry_tie;
  logic        level_tie;
  logic        left_tie;
  logic        carry_out;
  logic [7:0]  exponent_up;
  logic [7:0]  exponent_up_two;
  logic [7:0]  exponent_down;
  logic [7:0]  far_exponent;
  logic [22:0] far_fraction;
  logic        far_overflow;
  logic [31:0] far_result;
  logic [5:0]  leading;
  logic [31:0] shift16;
  logic [31:0] shift8;
  logic [31:0] shift4;
  logic [31:0] shift2;
  logic [31:0] shift1;
  logic [7:0]  near_exponent;
  logic [24:0] near_floor;
  logic        near_underflow;
  logic [31:0] near_result;
  logic [31:0] result;

  // count leading zeros in a pairwise tree, all-zero flag on top
  function automatic logic [5:0] leading_zeros(input logic [31:0] value);
    logic [31:0]      zero;
    logic [31:0][4:0] count;
    for (int i = 0; i < 32; i++) begin
      zero[i] = ~value[i];
      count[i] = 5'd0;
    end
    for (int level = 1; level <= 5; level++) begin
      for (int i = 0; i < (32 >> level); i++) begin
        count[i] = zero[2*i+1] ? (count[2*i] | (5'd1 << (level - 1))) : count[2*i+1];
        zero[i] = zero[2*i+1] & zero[2*i];
      end
    end
    return {zero[0], count[0]};
  endfunction

  // count trailing zeros of a significand
  function automatic logic [4:0] trailing_zeros(input logic [23:0] value);
    logic [31:0] reversed;
    logic [5:0]  count;
    for (int i = 0; i < 24; i++) begin
      reversed[31-i] = value[i];
    end
    reversed[7:0] = 8'hff;
    count = leading_zeros(reversed);
    return count[4:0];
  endfunction

  // Shift right with the 1-bit stage first, because the low distance bits leave the exponent
  // subtractor first. An inverted significand is filled with ones.
  function automatic logic [25:0] align(input logic [23:0] significand, input logic [4:0] distance, input logic invert);
    logic [25:0] value;
    value = {significand, 2'd0} ^ {26{invert}};
    for (int stage = 0; stage < 5; stage++) begin
      if (distance[stage]) begin
        value = (value >> (1 << stage)) | (~({26{1'b1}} >> (1 << stage)) & {26{invert}});
      end
    end
    return value;
  endfunction

  // take +0 for the accumulator at the start of a block
  assign x = clear ? 32'd0 : augend;
  assign y = addend;

  // unpack operands
  assign x_exponent = x[30:23];
  assign y_exponent = y[30:23];
  assign x_significand = {x_exponent != 8'd0, x[22:0]};
  assign y_significand = {y_exponent != 8'd0, y[22:0]};
  assign x_infinite = (x_exponent == 8'hff) & (x[22:0] == 23'd0);
  assign y_infinite = (y_exponent == 8'hff) & (y[22:0] == 23'd0);
  assign x_nan = (x_exponent == 8'hff) & (x[22:0] != 23'd0);
  assign y_nan = (y_exponent == 8'hff) & (y[22:0] != 23'd0);
  assign subtract = x[31] ^ y[31];

  // compare exponents
  assign x_ahead = {1'b0, x_exponent} - {1'b0, y_exponent};
  assign y_ahead = y_exponent - x_exponent;
  assign x_first = ~x_ahead[8];
  assign exponents_equal = x_exponent == y_exponent;
  assign x_above = x_ahead == 9'd1;
  assign y_above = y_ahead == 8'd1;

  // align for the far path
  // Both operands are aligned to each other and the exponent order picks one pair at the stage
  // register, which keeps the order decision off the shifter path. The smaller operand of a
  // subtraction is inverted ahead of its shifter, so the adder only needs a carry in. Sticky bits
  // come from trailing-zero counts instead of from the bits shifted out.
  assign x_trailing = trailing_zeros(x_significand);
  assign y_trailing = trailing_zeros(y_significand);
  assign y_shifted = align(y_significand, x_ahead[4:0], subtract);
  assign x_shifted = align(x_significand, y_ahead[4:0], subtract);
  assign y_far = x_ahead[7:5] != 3'd0;
  assign x_far = y_ahead[7:5] != 3'd0;
  assign y_sticky = y_significand[23] & (y_far | (y_trailing + 5'd2 < x_ahead[4:0]));
  assign x_sticky = x_significand[23] & (x_far | (x_trailing + 5'd2 < y_ahead[4:0]));
  assign y_aligned = y_far ? {{27{subtract}}, y_sticky ^ subtract} : {subtract, y_shifted, y_sticky ^ subtract};
  assign x_aligned = x_far ? {{27{subtract}}, x_sticky ^ subtract} : {subtract, x_shifted, x_sticky ^ subtract};

  // subtract for the near path
  // The near path takes subtractions whose exponents differ by at most one and that cancel at
  // least the leading bit, so its result is exact. All four operand orders are formed at once.
  assign near_x_level = {1'b0, x_significand, 1'b0} - {1'b0, y_significand, 1'b0};
  assign near_y_level = {1'b0, y_significand, 1'b0} - {1'b0, x_significand, 1'b0};
  assign near_x_above = {1'b0, x_significand, 1'b0} - {2'b0, y_significand};
  assign near_y_above = {1'b0, y_significand, 1'b0} - {2'b0, x_significand};

  always_comb begin
    if (exponents_equal) begin
      near_difference = near_x_level[25] ? near_y_level[24:0] : near_x_level[24:0];
      near_sign = near_x_level[25] ? y[31] : x[31];
    end else if (x_first) begin
      near_difference = near_x_above[24:0];
      near_sign = x[31];
    end else begin
      near_difference = near_y_above[24:0];
      near_sign = y[31];
    end
  end

  // register stage one
  always_ff @(posedge clk) begin
    big_q <= x_first ? x_significand : y_significand;
    small_q <= x_first ? y_aligned : x_aligned;
    exponent_q <= x_first ? x_exponent : y_exponent;
    subtract_q <= subtract;
    far_sign_q <= x_first ? x[31] : y[31];
    near_q <= subtract & (exponents_equal | x_above | y_above) & ~near_difference[24];
    near_difference_q <= near_difference;
    near_sign_q <= near_sign;
    zero_q <= (x_exponent == 8'd0) & (y_exponent == 8'd0);
    zero_sign_q <= x[31] & y[31];
    nan_q <= x_nan | y_nan | (x_infinite & y_infinite & subtract);
    infinite_q <= x_infinite | y_infinite;
    infinite_sign_q <= x_infinite ? x[31] : y[31];
  end

  // add the upper 25 bits for the far path
  // Each far case (carry out, leading bit in place, one-bit left shift) rounds by adding half a
  // unit in its last place, at bit 3, 2 or 1 of the 28-bit sum. The lower three bits hold no big
  // operand bits, so they only select between the upper sum and the upper sum plus one. A case
  // is taken from the top bit of its own rounded sum, which also covers rounding that carries into
  // the next case. The sum plus one is formed by its own adder, so synthesis cannot chain it
  // behind the plain sum.
  assign low = small_q[2:0];
  assign high_sum = {2'd0, big_q} + {1'b0, small_q[27:3]};
  assign high_carry = {2'd0, big_q, 1'b1} + {1'b0, small_q[27:3], 1'b1};
  assign high_next = high_carry[26:1];
  assign level_carry = subtract_q ? (low >= 3'd3) : low[2];
  assign level_high = level_carry ? high_next : high_sum;
  assign left_high = (low >= 3'd5) ? high_next : high_sum;
  assign left_low = low + 3'd3;

  // find exact halves for ties to even
  assign carry_tie = high_sum[0] & (low == 3'd0);
  assign level_tie = low == (subtract_q ? 3'd3 : 3'd4);
  assign left_tie = low[1:0] == 2'd1;

  // prepare exponents
  // The upper sum plus one overflows 25 bits only when the operands are exact complements.
  assign carry_out = &({1'b0, big_q} ^ small_q[27:3]);
  assign exponent_up = exponent_q + 8'd1;
  assign exponent_up_two = exponent_q + 8'd2;
  assign exponent_down = exponent_q - 8'd1;

  // normalize the far path
  always_comb begin
    if (!subtract_q && level_high[24]) begin
      far_fraction = {high_next[23:2], high_next[1] & ~carry_tie};
      far_exponent = carry_out ? exponent_up_two : exponent_up;
      far_overflow = (exponent_q == 8'd254) | ((exponent_q == 8'd253) & carry_out);
    end else if (!subtract_q || left_high[23]) begin
      far_fraction = {level_high[22:1], level_high[0] & ~level_tie};
      far_exponent = exponent_q;
      far_overflow = 1'b0;
    end else begin
      far_fraction = {left_high[21:0], left_low[2] & ~left_tie};
      far_exponent = exponent_down;
      far_overflow = 1'b0;
    end
  end

  assign far_result = far_overflow ? {far_sign_q, 8'hff, 23'd0} : {far_sign_q, far_exponent, far_fraction};

  // normalize the near path
  assign leading = leading_zeros({near_difference_q, 7'd0});
  assign shift16 = leading[4] ? {near_difference_q[8:0], 23'd0} : {near_difference_q, 7'd0};
  assign shift8 = leading[3] ? {shift16[23:0], 8'd0} : shift16;
  assign shift4 = leading[2] ? {shift8[27:0], 4'd0} : shift8;
  assign shift2 = leading[1] ? {shift4[29:0], 2'd0} : shift4;
  assign shift1 = leading[0] ? {shift2[30:0], 1'd0} : shift2;
  assign near_exponent = exponent_q - {3'd0, leading[4:0]};

  // Underflow is read from the unshifted difference, next to the leading-zero count. The result
  // is below 2^-126 when the top exponent_q bits of the difference are all zero.
  assign near_floor = ~(25'h1ff_ffff >> exponent_q);
  assign near_underflow = (near_difference_q & near_floor) == 25'd0;

  always_comb begin
    if (leading[5]) begin
      near_result = 32'd0;
    end else if (near_underflow) begin
      near_result = {near_sign_q, 31'd0};
    end else begin
      near_result = {near_sign_q, near_exponent, shift1[30:8]};
    end
  end

  // select the path and special cases
  always_comb begin
    if (nan_q) begin
      result = 32'h7fc0_0000;
    end else if (infinite_q) begin
      result = {infinite_sign_q, 8'hff, 23'd0};
    end else if (zero_q) begin
      result = {zero_sign_q, 31'd0};
    end else if (near_q) begin
      result = near_result;
    end else begin
      result = far_result;
    end
  end

  // register the sum
  always_ff @(posedge clk) begin
    sum <= result;
  end

endmodule
