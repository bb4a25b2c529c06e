// Edge merge: no edge moving right reaches 2^32 in its accumulator

module merge_bounded (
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
  localparam logic [2:0] ADVANCE = 3'd1;
  localparam logic [2:0] CARRY = 3'd2;
  localparam logic [2:0] INSERT = 3'd5;

  // Bound on an accumulator's bits 33:19 plus the rows still to come
  // A new edge starts below 2^24, so its bits 33:19 hold at most 31, and each
  // of its at most 4,095 further rows adds less than 2^19, which raises them
  // by at most 1.
  localparam logic [16:0] LIMIT = 17'd31 + 17'd4095;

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

  // Keep what the compare results mean for the present bits
  // The proof cuts the key compares loose, since the bound holds wherever the
  // entries move, but a result still needs its entry present.
  always_comb begin
    for (int i = 0; i < ENTRIES - 1; i++) begin
      assume (!dut.out_of_order[i] || dut.present[i+1]);
    end
    for (int i = 0; i < ENTRIES; i++) begin
      assume (!dut.key_at_or_below[i] || dut.present[i]);
    end
  end

  // Check that no edge moving right reaches 2^32 in its accumulator
  // This is accumulator_bounded of the testbench's assertions. The induction
  // counts the rows left to an edge's bottom row, (bottom - row) mod 4096, and
  // the step of bits 33:19 still pending from the row's advance, which the
  // phases from the row change to the carry have not yet added.
  logic pending;

  assign pending = dut.phase == RETIRE || dut.phase == ADVANCE || dut.phase == CARRY;

  for (genvar i = 0; i < ENTRIES; i++) begin : g_bound
    logic [33:0] acc;
    logic [16:0] high;
    logic [16:0] rows_left;

    assign acc = dut.entry[i].acc;
    assign high = 17'(acc[33:19]);
    assign rows_left = 17'(12'(dut.entry[i].bottom - dut.row));

    always_comb begin
      if (dut.present[i] && !dut.entry[i].slope[19]) begin
        assert (acc[33:32] == 2'b00);
        if (dut.retiring[i]) begin
          assert (high <= LIMIT);
        end else begin
          assert (high + 17'(pending) + rows_left <= LIMIT);
        end
      end
    end
  end

`ifndef OUTPUTS_ONLY
  // Claim the invariants that carry the induction
  always_comb begin
    assert (dut.phase <= INSERT);
    assert ((dut.retiring & ~dut.present) == '0);
    assert (dut.phase == RETIRE || dut.retiring == '0);
    assert (!dut.stage_valid || dut.stage_edge.acc[33:24] == '0);
    for (int i = 0; i < ENTRIES - 1; i++) begin
      assert (!dut.present[i+1] || dut.present[i]);
    end
  end
`endif

endmodule
