// Cells seen by the proofs

// Clock gate, kept as a box and turned into flop enables before the proof
(* blackbox *)
module ICGx1_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);
endmodule

// Inverter of the reset synchronizer's mode select
module INVx1_ASAP7_75t_L (
  input  logic A,
  output logic Y
);
  assign Y = !A;
endmodule

// AND-OR select of the reset synchronizer
module AO22x1_ASAP7_75t_L (
  input  logic A1,
  input  logic A2,
  input  logic B1,
  input  logic B2,
  output logic Y
);
  assign Y = (A1 && A2) || (B1 && B2);
endmodule
