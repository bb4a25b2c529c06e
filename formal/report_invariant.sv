// Reporter: a held wide entry always shows in another term of busy

module report_invariant #(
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

  logic [63:0] vio_data;
  logic        vio_valid;
  logic        credit_ok;
  logic        inc_record;
  logic        inc_stall;
  logic        busy;

  mrc_report #(
    .LANES(LANES)
  ) dut (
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
    .credit_ok  (credit_ok),
    .vio_data   (vio_data),
    .vio_valid  (vio_valid),
    .vio_ready  (vio_ready),
    .inc_record (inc_record),
    .inc_stall  (inc_stall),
    .busy       (busy)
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
      assume (!launch || credit_ok);
      assume (!flag_valid || in_flight != '0);
    end
  end

  // Check that busy needs no term for the wide entries
  // This is wide_entry_seen of the testbench's assertions, without flag_valid,
  // which is an input of the same cycle and cannot hold an entry.
  always_comb begin
    assert (dut.wide_used == '0 || dut.arrive_stage_valid || dut.drain_stage_valid
            || dut.first_waiting || dut.queue_waiting || dut.vio_valid);
  end

`ifndef OUTPUTS_ONLY
  // Claim the invariants that carry the induction
  always_comb begin
    assert (5'(dut.wide_credit) + 5'(dut.wide_used) + 5'(in_flight) == 5'd4);
    assert (!dut.drain_leave || dut.wide_used != '0);
    assert (dut.wide_used == '0 || dut.drain_leave || (|dut.drain_present));
    assert (!dut.drain_leave || dut.drain_stage_valid);
    assert (!dut.drain_stage_valid || dut.drain_stage_count != 3'd0);
    assert (dut.u_queue.used_count >= 6'(dut.u_queue.pop_seen));
    assert (7'(dut.queue_used) + 7'(dut.queue_write_count) <= 7'd36);
  end

  for (genvar e = 0; e < 4; e++) begin : g_wide_held
    always_comb begin
      if (3'(e) < dut.wide_used && !(e == 0 && dut.drain_leave)) begin
        assert (|dut.wide_flags[e]);
      end
    end
  end
`endif

endmodule
