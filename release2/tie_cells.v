// Tie cell models for simulation

// Drive a one
module TIEHIx1_ASAP7_75t_L (
  output wire H
);
  assign H = 1'b1;
endmodule

// Drive a zero
module TIELOx1_ASAP7_75t_L (
  output wire L
);
  assign L = 1'b0;
endmodule
