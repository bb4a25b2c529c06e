// Reset synchronizer

module mrc_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic scan_mode,
  output logic rst_n_out
);

  logic first_stage;
  logic second_stage;
  logic functional_mode;

  // Assert and release through both flops
  // The port may change at any time, and the synchronized reset changes only at rising
  // edges of the clock, so no output or register input of the core sees the port's edge.
  always_ff @(posedge clk) begin
    first_stage <= rst_n_in;
    second_stage <= first_stage;
  end

  // Bypass in scan mode so the port controls the reset
  // The select is built from kit cells because synthesis makes an inferred mux
  // hazard-free with a consensus term, and that term lets the raw reset past
  // the select in functional mode.
  INVx1_ASAP7_75t_L u_mode_inverter (
    .A(scan_mode),
    .Y(functional_mode)
  );

  AO22x1_ASAP7_75t_L u_bypass (
    .A1(scan_mode),
    .A2(rst_n_in),
    .B1(functional_mode),
    .B2(second_stage),
    .Y (rst_n_out)
  );

endmodule
