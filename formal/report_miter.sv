// Reporter against its mutated copy

module report_miter #(
  parameter int LANES = `MRC_LANES,
  localparam int WORD_BITS = $clog2(2048 / LANES)
) (
  input logic                 clk,
  input logic                 rst_n,
  input logic                 scan_en,
  input logic                 flag_valid,
  input logic [4*LANES-1:0]   flag_bits,
  input logic [28*LANES-1:0]  flag_counts,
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

  mrc_report_mutant #(
    .LANES(LANES)
  ) mutant (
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

  // Count the words launched and not yet arrived
  logic [3:0] in_flight;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_flight <= '0;
    end else begin
      in_flight <= in_flight + 4'(launch) - 4'(flag_valid);
    end
  end

  // Launch only with credit, and take flags only of a launched word
  // The expander launches a word only while credit_ok is high, and the scan
  // array sends each launched word's flags at most once, some cycles later.
  always_comb begin
    if (rst_n) begin
      assume (!launch || credit_ok[0]);
      assume (!flag_valid || in_flight != '0);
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
  // Assume the invariants of the reporter proof
  // The reporter proof (report_invariant) shows these for every state that the
  // original reaches under the same assumptions, so they drop no trace of it.
  always_comb begin
    assume (original.wide_used == '0 || original.arrive_stage_valid || original.drain_stage_valid
            || original.first_waiting || original.queue_waiting || original.vio_valid);
  end
`endif

endmodule
