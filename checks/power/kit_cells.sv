module ICGx2_ASAP7_75t_R (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);
  logic enable;

  always_latch
    if (!CLK)
      enable = ENA | SE;

  assign GCLK = CLK & enable;
endmodule

// The lane gates' enable register: falling-edge flop with an inverted output, as the kit's liberty
// gives it (clocked on !CLK, next state !D).
module DFFLQNx1_ASAP7_75t_R (
  output logic QN,
  input  logic D,
  input  logic CLK
);
  always_ff @(negedge CLK)
    QN <= !D;
endmodule
