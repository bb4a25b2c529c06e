// Edge merge: the list is in order outside the sort passes

module merge_sorted (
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

  logic         head_pop;
  logic         snap_valid;
  logic [511:0] snap_keys;
  logic [31:0]  snap_signs;
  logic [31:0]  snap_present;
  logic         snap_first_row;
  logic         snap_last_row;
  logic         inc_dropped;
  logic         idle;

  mrc_edge_merge dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .cfg_frame_rows(cfg_frame_rows),
    .head_valid    (head_valid),
    .head_data     (head_data),
    .head_pop      (head_pop),
    .snap_valid    (snap_valid),
    .snap_ready    (snap_ready),
    .snap_keys     (snap_keys),
    .snap_signs    (snap_signs),
    .snap_present  (snap_present),
    .snap_first_row(snap_first_row),
    .snap_last_row (snap_last_row),
    .inc_dropped   (inc_dropped),
    .idle          (idle)
  );

  // Keep the scan enable low, as in functional mode
  always_comb begin
    assume (!scan_en);
  end

  // Check that no neighbours are out of order outside the sort passes
  // This is sorted_outside_sort of the testbench's assertions.
  always_comb begin
    if (dut.phase != SORT) begin
      assert (dut.out_of_order == '0);
    end
  end

`ifndef OUTPUTS_ONLY
  // Claim the invariants that carry the induction
  always_comb begin
    assert (dut.phase <= INSERT);
    assert ((dut.retiring & ~dut.present) == '0);
    assert (dut.phase == RETIRE || dut.retiring == '0);
    for (int copy = 0; copy < 4; copy++) begin
      assert (!dut.stage_valid || dut.stage_key[copy] == dut.stage_edge.key);
    end
    for (int i = 0; i < ENTRIES - 1; i++) begin
      assert (!dut.present[i+1] || dut.present[i]);
    end
  end
`endif

endmodule
