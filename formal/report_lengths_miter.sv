// Reporter copies that differ in unflagged run lengths

`ifdef BOTH_PATCHED
`define SECOND_REPORT mrc_report
`else
`define SECOND_REPORT mrc_report_mutant
`endif

module report_lengths_miter #(
  parameter int LANES = `MRC_LANES,
  localparam int WORD_BITS = $clog2(2048 / LANES)
) (
  input logic                 clk,
  input logic                 rst_n,
  input logic                 scan_en,
  input logic                 flag_valid,
  input logic [4*LANES-1:0]   flag_bits,
  input logic [28*LANES-1:0]  flag_counts,
  input logic [28*LANES-1:0]  other_counts,
  input logic [LANES-1:0]     flag_pixels,
  input logic [11:0]          flag_row,
  input logic [WORD_BITS-1:0] flag_word,
  input logic [5:0]           flag_frame,
  input logic [15:0]          flag_stamp,
  input logic                 launch,
  input logic                 vio_ready
);

  logic [63:0] vio_data [2];
  logic        vio_valid [2];
  logic        credit_ok [2];
  logic        inc_record [2];
  logic        inc_stall [2];
  logic        busy [2];

  mrc_report #(
    .LANES(LANES)
  ) original (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .flag_valid (flag_valid),
    .flag_bits  (flag_bits),
    .flag_counts(flag_counts),
    .flag_pixels(flag_pixels),
    .flag_row   (flag_row),
    .flag_word  (flag_word),
    .flag_frame (flag_frame),
    .flag_stamp (flag_stamp),
    .launch     (launch),
    .credit_ok  (credit_ok[0]),
    .vio_data   (vio_data[0]),
    .vio_valid  (vio_valid[0]),
    .vio_ready  (vio_ready),
    .inc_record (inc_record[0]),
    .inc_stall  (inc_stall[0]),
    .busy       (busy[0])
  );

  `SECOND_REPORT #(
    .LANES(LANES)
  ) mutant (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .flag_valid (flag_valid),
    .flag_bits  (flag_bits),
    .flag_counts(other_counts),
    .flag_pixels(flag_pixels),
    .flag_row   (flag_row),
    .flag_word  (flag_word),
    .flag_frame (flag_frame),
    .flag_stamp (flag_stamp),
    .launch     (launch),
    .credit_ok  (credit_ok[1]),
    .vio_data   (vio_data[1]),
    .vio_valid  (vio_valid[1]),
    .vio_ready  (vio_ready),
    .inc_record (inc_record[1]),
    .inc_stall  (inc_stall[1]),
    .busy       (busy[1])
  );

  // Keep the scan enable low, as in functional mode
  always_comb begin
    assume (!scan_en);
  end

  // Give the second copy the same length in every flagged lane of a valid word
  // All other lengths are free. FREE_LANE frees lane 0 of the horizontal
  // direction as well.
  for (genvar i = 0; i < 4 * LANES; i++) begin : g_lane
    always_comb begin
`ifdef FREE_LANE
      if (flag_valid && flag_bits[i] && i != 0) begin
`else
      if (flag_valid && flag_bits[i]) begin
`endif
        assume (other_counts[7*i +: 7] == flag_counts[7*i +: 7]);
      end
    end
  end

  // Compare every output in every cycle
  always_comb begin
    assert (vio_data[0] == vio_data[1]);
    assert (vio_valid[0] == vio_valid[1]);
    assert (credit_ok[0] == credit_ok[1]);
    assert (inc_record[0] == inc_record[1]);
    assert (inc_stall[0] == inc_stall[1]);
    assert (busy[0] == busy[1]);
  end

`ifndef OUTPUTS_ONLY
  // Claim that the wide entries hold equal lengths wherever their flag is set
  // The copies share the flags, so the first copy's flags stand for both.
  for (genvar e = 0; e < 4; e++) begin : g_wide
    for (genvar i = 0; i < 4 * LANES; i++) begin : g_lane
      always_comb begin
        if (original.g_wide[e].flags[i]) begin
          assert (original.g_wide[e].counts[7*i +: 7] == mutant.g_wide[e].counts[7*i +: 7]);
        end
      end
    end
  end
`endif

endmodule
