// Edge merge against its mutated copy

module merge_miter (
  input logic        clk,
  input logic        rst_n,
  input logic        scan_en,
  input logic [12:0] cfg_frame_rows,
  input logic        head_valid,
  input logic [63:0] head_data,
  input logic        snap_ready
);

  localparam int ENTRIES = 32;

  // Phase codes of the merge
  localparam logic [2:0] RETIRE = 3'd0;
  localparam logic [2:0] SORT = 3'd4;
  localparam logic [2:0] INSERT = 3'd5;

  logic         head_pop [2];
  logic         snap_valid [2];
  logic [511:0] snap_keys [2];
  logic [31:0]  snap_signs [2];
  logic [31:0]  snap_present [2];
  logic         snap_first_row [2];
  logic         snap_last_row [2];
  logic         inc_dropped [2];
  logic         idle [2];

  mrc_edge_merge original (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .cfg_frame_rows(cfg_frame_rows),
    .head_valid    (head_valid),
    .head_data     (head_data),
    .head_pop      (head_pop[0]),
    .snap_valid    (snap_valid[0]),
    .snap_ready    (snap_ready),
    .snap_keys     (snap_keys[0]),
    .snap_signs    (snap_signs[0]),
    .snap_present  (snap_present[0]),
    .snap_first_row(snap_first_row[0]),
    .snap_last_row (snap_last_row[0]),
    .inc_dropped   (inc_dropped[0]),
    .idle          (idle[0])
  );

  mrc_edge_merge_mutant mutant (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .cfg_frame_rows(cfg_frame_rows),
    .head_valid    (head_valid),
    .head_data     (head_data),
    .head_pop      (head_pop[1]),
    .snap_valid    (snap_valid[1]),
    .snap_ready    (snap_ready),
    .snap_keys     (snap_keys[1]),
    .snap_signs    (snap_signs[1]),
    .snap_present  (snap_present[1]),
    .snap_first_row(snap_first_row[1]),
    .snap_last_row (snap_last_row[1]),
    .inc_dropped   (inc_dropped[1]),
    .idle          (idle[1])
  );

  // Keep the scan enable low, as in functional mode
  always_comb begin
    assume (!scan_en);
  end

  // Compare every output in every cycle
  always_comb begin
    assert (head_pop[0] == head_pop[1]);
    assert (snap_valid[0] == snap_valid[1]);
    assert (snap_keys[0] == snap_keys[1]);
    assert (snap_signs[0] == snap_signs[1]);
    assert (snap_present[0] == snap_present[1]);
    assert (snap_first_row[0] == snap_first_row[1]);
    assert (snap_last_row[0] == snap_last_row[1]);
    assert (inc_dropped[0] == inc_dropped[1]);
    assert (idle[0] == idle[1]);
  end

`ifndef OUTPUTS_ONLY
  // Assume the order outside the sort passes and what carries its induction
  // The order proof (merge_sorted) shows these for every state that the
  // original reaches, so they drop no trace of the original.
  always_comb begin
    if (original.phase != SORT) begin
      assume (original.out_of_order == '0);
    end
  end

  always_comb begin
    assume (original.phase <= INSERT);
    assume ((original.retiring & ~original.present) == '0);
    assume (original.phase == RETIRE || original.retiring == '0);
    for (int copy = 0; copy < 4; copy++) begin
      assume (!original.stage_valid || original.stage_key[copy] == original.stage_edge.key);
    end
    for (int i = 0; i < ENTRIES - 1; i++) begin
      assume (!original.present[i+1] || original.present[i]);
    end
  end
`endif

`ifdef FIGURE_PAIRS
  // Follow the figures on the table head
  // right_expected is high from the pop of a left edge to the next pop, and
  // expected_top holds that edge's top row.
  logic        right_expected;
  logic [11:0] expected_top;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      right_expected <= 1'b0;
      expected_top <= '0;
    end else if (head_pop[0]) begin
      right_expected <= !head_data[63] && !head_data[62];
      expected_top <= head_data[61:50];
    end
  end

  // Take each right edge straight after its left edge
  // The figure input writes a figure's two edges to the table one after the
  // other, and the table hands them out in that order.
  always_comb begin
    if (rst_n && head_pop[0] && right_expected) begin
      assume (!head_data[63] && head_data[62] && head_data[61:50] == expected_top);
    end
  end

`ifndef OUTPUTS_ONLY
  // Claim the invariants that carry the induction
  // A pending drop keeps the list full and waits for the right edge of the
  // row, so no snapshot can empty the list under it.
  always_comb begin
    assert (!original.drop_pending || (original.phase == INSERT && original.present[0]));
    assert (!original.drop_pending || !original.stage_valid
            || (!original.stage_marker && original.stage_edge.sign && original.stage_top == original.row));
    assert (!original.drop_pending || original.stage_valid
            || (right_expected && expected_top == original.row));
    assert (!original.stage_valid || original.stage_marker || original.stage_edge.sign
            || (right_expected && expected_top == original.stage_top));
  end
`endif
`endif

endmodule
