// Edge table against its mutated copy

module edge_table_miter (
  input logic        clk,
  input logic        rst_n,
  input logic        scan_en,
  input logic        entry_valid,
  input logic [63:0] entry_data,
  input logic        head_pop
);

  logic        entry_ready [2];
  logic        head_valid [2];
  logic [63:0] head_data [2];
  logic        idle [2];

  mrc_edge_table original (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .entry_valid(entry_valid),
    .entry_data (entry_data),
    .entry_ready(entry_ready[0]),
    .head_valid (head_valid[0]),
    .head_data  (head_data[0]),
    .head_pop   (head_pop),
    .idle       (idle[0])
  );

  mrc_edge_table_mutant mutant (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .entry_valid(entry_valid),
    .entry_data (entry_data),
    .entry_ready(entry_ready[1]),
    .head_valid (head_valid[1]),
    .head_data  (head_data[1]),
    .head_pop   (head_pop),
    .idle       (idle[1])
  );

  // Keep the scan enable low, as in functional mode
  always_comb begin
    assume (!scan_en);
  end

  // Offer entries only while the figure input can send them
  // The figure input holds entry_valid until entry_ready takes the entry, and
  // the merge pops only a valid head.
  logic held_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
    end else begin
      held_valid <= entry_valid && !entry_ready[0];
    end
  end

  always_comb begin
    if (held_valid) begin
      assume (entry_valid);
    end
    assume (!head_pop || head_valid[0]);
  end

  // Compare every output in every cycle
  always_comb begin
    assert (entry_ready[0] == entry_ready[1]);
    assert (head_valid[0] == head_valid[1]);
    assert (head_data[0] == head_data[1]);
    assert (idle[0] == idle[1]);
  end

endmodule
