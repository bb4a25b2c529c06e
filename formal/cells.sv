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
