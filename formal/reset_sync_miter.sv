// Reset synchronizer against its mutated copy

module reset_sync_miter (
  input logic clk,
  input logic rst_n,
  input logic scan_mode
);

  logic rst_n_out [2];

  mrc_reset_sync original (
    .clk      (clk),
    .rst_n_in (rst_n),
    .scan_mode(scan_mode),
    .rst_n_out(rst_n_out[0])
  );

  mrc_reset_sync_mutant mutant (
    .clk      (clk),
    .rst_n_in (rst_n),
    .scan_mode(scan_mode),
    .rst_n_out(rst_n_out[1])
  );

  // Compare the synchronized reset in every cycle
  // scan_mode is free, which covers both modes.
  always_comb begin
    assert (rst_n_out[0] == rst_n_out[1]);
  end

endmodule
