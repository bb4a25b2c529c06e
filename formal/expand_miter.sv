// Expander against its mutated copy

module expand_miter #(
  parameter int LANES = `MRC_LANES,
  localparam int WORD_BITS = $clog2(2048 / LANES)
) (
  input logic        clk,
  input logic        rst_n,
  input logic        scan_en,
  input logic        span_valid,
  input logic [31:0] span_data,
  input logic        credit_ok
);

  logic                 span_ready [2];
  logic                 launch_valid [2];
  logic [WORD_BITS-1:0] launch_word [2];
  logic                 launch_row_odd [2];
  logic                 launch_first_row [2];
  logic                 word_valid [2];
  logic [LANES-1:0]     word_pixels [2];
  logic [WORD_BITS-1:0] word_index [2];
  logic [11:0]          word_row [2];
  logic [5:0]           word_frame [2];
  logic                 word_first_row [2];
  logic                 word_last_row [2];
  logic                 busy [2];

  mrc_expand #(
    .LANES(LANES)
  ) original (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .span_valid      (span_valid),
    .span_data       (span_data),
    .span_ready      (span_ready[0]),
    .credit_ok       (credit_ok),
    .launch_valid    (launch_valid[0]),
    .launch_word     (launch_word[0]),
    .launch_row_odd  (launch_row_odd[0]),
    .launch_first_row(launch_first_row[0]),
    .word_valid      (word_valid[0]),
    .word_pixels     (word_pixels[0]),
    .word_index      (word_index[0]),
    .word_row        (word_row[0]),
    .word_frame      (word_frame[0]),
    .word_first_row  (word_first_row[0]),
    .word_last_row   (word_last_row[0]),
    .busy            (busy[0])
  );

  mrc_expand_mutant #(
    .LANES(LANES)
  ) mutant (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .span_valid      (span_valid),
    .span_data       (span_data),
    .span_ready      (span_ready[1]),
    .credit_ok       (credit_ok),
    .launch_valid    (launch_valid[1]),
    .launch_word     (launch_word[1]),
    .launch_row_odd  (launch_row_odd[1]),
    .launch_first_row(launch_first_row[1]),
    .word_valid      (word_valid[1]),
    .word_pixels     (word_pixels[1]),
    .word_index      (word_index[1]),
    .word_row        (word_row[1]),
    .word_frame      (word_frame[1]),
    .word_first_row  (word_first_row[1]),
    .word_last_row   (word_last_row[1]),
    .busy            (busy[1])
  );

  // Keep the scan enable low, as in functional mode
  always_comb begin
    assume (!scan_en);
  end

  // Follow the first row after each reset
  // first_pending stays high until that row's last entry (bit 23) is taken,
  // and first_flagged records whether an entry of it carried bit 25.
  logic accept;
  logic first_pending;
  logic first_flagged;
  logic launched;

  assign accept = span_valid && span_ready[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_pending <= 1'b1;
      first_flagged <= 1'b0;
      launched <= 1'b0;
    end else begin
      if (accept && span_data[23]) begin
        first_pending <= 1'b0;
      end
      if (accept) begin
        first_flagged <= first_flagged || span_data[25];
      end
      if (launch_valid[0]) begin
        launched <= 1'b1;
      end
    end
  end

  // Take the first row after a reset as a frame's first row
  // The span builder copies the merge's first-row flag into every entry of a
  // row, and the merge starts at row 0 of a frame after the same reset.
`ifndef FREE_FIRST_ROW
  always_comb begin
    if (rst_n && first_pending && accept && span_data[23]) begin
      assume (first_flagged || span_data[25]);
    end
  end
`endif

  // Compare every output in every cycle
  always_comb begin
    assert (span_ready[0] == span_ready[1]);
    assert (launch_valid[0] == launch_valid[1]);
    assert (launch_word[0] == launch_word[1]);
    assert (launch_row_odd[0] == launch_row_odd[1]);
    assert (launch_first_row[0] == launch_first_row[1]);
    assert (word_valid[0] == word_valid[1]);
    assert (word_pixels[0] == word_pixels[1]);
    assert (word_index[0] == word_index[1]);
    assert (word_row[0] == word_row[1]);
    assert (word_frame[0] == word_frame[1]);
    assert (word_first_row[0] == word_first_row[1]);
    assert (word_last_row[0] == word_last_row[1]);
    assert (busy[0] == busy[1]);
  end

`ifndef OUTPUTS_ONLY
  // Claim the invariants that carry the induction
  // Until the first launch after a reset only row_number differs, the word
  // counter is 0 and the first row waits with its flag set.
  always_comb begin
    assert (!launched || original.row_number == mutant.row_number);
    assert (launched || original.emit_word == '0);
    assert (launched || !original.emit_valid || original.emit_first_row);
    assert (launched || !first_pending || (!original.load_ready && !original.emit_valid
                                           && first_flagged == original.load_first_row));
    assert (launched || first_pending || original.emit_valid
            || (original.load_ready && original.load_first_row));
  end
`endif

endmodule
