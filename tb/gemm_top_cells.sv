// The reset synchronizers instantiate these kit cells, whose Verilog the kit
// ships only for another threshold voltage. The bench build uses this model;
// the sign-off command supplies the kit's own and is not given this file.
module DFFASRHQNx1_ASAP7_75t_L (
  input  logic CLK,
  input  logic D,
  input  logic RESETN,
  input  logic SETN,
  output logic QN
);

  always_ff @(posedge CLK or negedge RESETN or negedge SETN)
    if (!RESETN)
      QN <= 1'b1;
    else if (!SETN)
      QN <= 1'b0;
    else
      QN <= !D;

endmodule

module INVx1_ASAP7_75t_L (
  input  logic A,
  output logic Y
);

  assign Y = !A;

endmodule

module AO22x1_ASAP7_75t_L (
  input  logic A1,
  input  logic A2,
  input  logic B1,
  input  logic B2,
  output logic Y
);

  assign Y = (A1 & A2) | (B1 & B2);

endmodule
