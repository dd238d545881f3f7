// FP32 to BF16 rounding

module dit_bf16_round (
  input  logic [31:0] value,
  output logic [15:0] rounded
);

  logic nan;
  logic round_up;

  // detect NaN and the rounding increment
  assign nan = (value[30:23] == 8'hff) & (value[22:0] != 23'd0);
  assign round_up = value[15] & ((value[14:0] != 15'd0) | value[16]);

  // round to nearest even, carrying into the exponent
  assign rounded = nan ? 16'h7fc0 : value[31:16] + {15'd0, round_up};

endmodule
