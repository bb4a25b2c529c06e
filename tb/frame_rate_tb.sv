// Frame-rate bench

`timescale 1ns / 1ps

module frame_rate_tb;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CONTROL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_FRAME_ROWS = 12'h00C;
  localparam logic [11:0] ADDR_RULE_WIDTH_H = 12'h020;
  localparam logic [11:0] ADDR_THRESHOLD_H = 12'h040;
  localparam logic [11:0] ADDR_ACCEPTED = 12'h080;
  localparam logic [11:0] ADDR_REJECTED = 12'h084;
  localparam logic [11:0] ADDR_DROPPED = 12'h088;
  localparam logic [11:0] ADDR_ROWS = 12'h08C;
  localparam logic [11:0] ADDR_FRAMES = 12'h090;
  localparam logic [11:0] ADDR_RECORDS = 12'h094;
  localparam logic [11:0] ADDR_STALL_CYCLES = 12'h098;

  localparam logic [31:0] CONTROL_ENABLE = 32'h01;
  localparam logic [31:0] CONTROL_APPLY = 32'h02;
  localparam logic [31:0] CONTROL_SNAPSHOT = 32'h04;

  localparam int FIGURES_PER_ROW = 16;
  localparam int FIGURE_PITCH = 128;            // pixels, so figure i ends its run in word 4 i at 32 lanes
  localparam int RULE_WIDTH = 3;                // database units; at PIXEL_SCALE 0x100 the threshold is 3
  localparam int FIRST_RECORD_OFFSET = 4;
  localparam int RECORD_TIMEOUT = 20000;
  localparam int POLL_LIMIT = 4000;
  localparam real AHB_PERIOD_NS = 4.0;
  localparam int CASES = 6;
  localparam int PREFILL_QUIET = 512;           // cycles of fig_ready low that show the core full

  // Ports
  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b1;
  logic         ahb_hclk = 1'b0;
  logic         ahb_hresetn = 1'b0;
  logic [127:0] fig_data = '0;
  logic         fig_valid = 1'b0;
  logic         fig_ready;
  logic [63:0]  vio_data;
  logic         vio_valid;
  logic         vio_ready = 1'b1;
  logic         ahb_hsel = 1'b0;
  logic [11:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = 2'b00;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = 3'b010;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hready;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  assign ahb_hready = ahb_hreadyout;

  mrc dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .ahb_hclk      (ahb_hclk),
    .ahb_hresetn   (ahb_hresetn),
    .fig_data      (fig_data),
    .fig_valid     (fig_valid),
    .fig_ready     (fig_ready),
    .vio_data      (vio_data),
    .vio_valid     (vio_valid),
    .vio_ready     (vio_ready),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Settings and verdict

  real core_period_ns = 1.0;
  int lanes = 32;
  int row_limit = 64;
  longint watchdog_ns = 2000000;
  int warmup = 4;
  int show = 8;
  bit show_rows = 1'b0;
  string case_list = "a,b4,b8,a_full,b4_full,b8_full";

  string case_names [CASES] = '{"a", "b4", "b8", "a_full", "b4_full", "b8_full"};
  int case_rows [CASES] = '{1, 4, 8, 1, 4, 8};
  int case_frames [CASES] = '{64, 24, 16, 1000, 800, 800};
  bit case_prefill [CASES] = '{0, 0, 0, 1, 1, 1};
  bit case_selected [CASES];

  int error_count = 0;
  string first_error = "";
  bit finished = 1'b0;

  function automatic void finish_run();
    if (finished) return;
    finished = 1'b1;
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %s (%0d errors)", first_error, error_count);
    $finish;
  endfunction

  function automatic void error(string message);
    if (finished) return;
    $display("ERROR at %0.1f ns: %s", $realtime, message);
    if (error_count == 0) first_error = message;
    error_count++;
    if (error_count >= 20) finish_run();
  endfunction

  function automatic void note(string message);
    if (!finished) $display("[%0.1f ns] %s", $realtime, message);
  endfunction

  // ---------------------------------------------------------------------------
  // Clocks and watchdog

  initial begin
    void'($value$plusargs("period_ns=%f", core_period_ns));
    forever #(core_period_ns / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #0.37;
    forever #(AHB_PERIOD_NS / 2.0) ahb_hclk = ~ahb_hclk;
  end

  initial begin
    void'($value$plusargs("watchdog_ns=%d", watchdog_ns));
    #(watchdog_ns * 1.0);
    error($sformatf("watchdog: the run did not end within %0d ns", watchdog_ns));
    finish_run();
  end

  // ---------------------------------------------------------------------------
  // Stimulus: the figures of a row, the same function for the source and the checker

  // Width in pixels of figure i of a row, 1 or 2, so that neighbouring records differ
  function automatic int figure_width(int frame, int row, int index);
    return 1 + ((frame + row + index) % 2);
  endfunction

  function automatic int figure_left(int index);
    return FIGURE_PITCH * index + 1;
  endfunction

  // One-row trapezoid filling pixels left to left + width - 1 of its row, no slope
  function automatic logic [127:0] figure_word(int frame, int row, int index);
    logic [127:0] word;
    int left;
    left = figure_left(index);
    word = '0;
    word[127:124] = 4'h0;
    word[123:112] = 12'(row);
    word[111:100] = 12'(row);
    word[99:84] = 16'(16 * left);
    word[83:68] = 16'(16 * (left + figure_width(frame, row, index)));
    return word;
  endfunction

  localparam logic [127:0] EOF_WORD = {4'h1, 124'h0};

  // ---------------------------------------------------------------------------
  // Core cycle counter, counted as the block counts it: k - 2 at the k-th edge with
  // core_rst_n high

  longint core_cycle = 0;
  longint core_edges_high = 0;

  // Expected stream position: frame number since the core reset, row and figure
  int expect_frame = 0;
  int expect_row = 0;
  int expect_index = 0;
  int expect_rows = 1;           // FRAME_ROWS of the running case
  longint records_seen = 0;
  longint stall_cycles = 0;
  longint records_case = 0;

  // Row starts and their intervals, per case
  int running_case = -1;
  int rows_started = 0;          // rows of the running case whose word 0 was stamped from judge_from on
  longint judge_from = 0;        // first cycle with vio_ready high for good in the running case
  longint row_start = -1;
  longint previous_start = -1;
  longint interval_count;
  longint interval_sum;
  longint interval_worst;
  longint interval_over;
  longint interval_under;
  longint boundary_count;
  longint boundary_sum;
  longint boundary_worst;
  longint inner_count;
  longint inner_sum;
  longint inner_worst;
  longint first_over_row;
  longint warmup_worst;
  int histogram [longint];
  int shown;

  // Results kept for the summary
  real result_mean [CASES];
  longint result_worst [CASES];
  longint result_over [CASES];
  longint result_count [CASES];
  real result_boundary_mean [CASES];
  longint result_boundary_worst [CASES];
  real result_inner_mean [CASES];
  longint result_inner_worst [CASES];
  bit result_done [CASES];

  function automatic void start_case_stats(int index);
    running_case = index;
    rows_started = 0;
    judge_from = 0;
    row_start = -1;
    previous_start = -1;
    interval_count = 0;
    interval_sum = 0;
    interval_worst = -1;
    interval_over = 0;
    interval_under = 0;
    boundary_count = 0;
    boundary_sum = 0;
    boundary_worst = -1;
    inner_count = 0;
    inner_sum = 0;
    inner_worst = -1;
    first_over_row = -1;
    warmup_worst = -1;
    histogram.delete();
    shown = 0;
    records_case = 0;
  endfunction

  function automatic string describe(logic [63:0] record);
    return $sformatf("%h (row %0d column %0d direction %0d kind %0d length %0d frame %0d stamp %0d)",
                     record, record[63:52], record[51:40], record[39:38], record[37],
                     record[36:30], record[29:24], record[15:0]);
  endfunction

  // A row's word 0 was stamped at start: judge the interval from the previous row's
  // Only rows stamped once vio_ready is high for good count, and the first warmup intervals
  // among them are kept apart.
  function automatic void row_started(longint start, int frame, int row);
    longint interval;
    bit boundary;
    if (start < judge_from) begin
      previous_start = -1;
      return;
    end
    rows_started++;
    if (previous_start >= 0) begin
      interval = start - previous_start;
      boundary = (row == 0);
      if (show_rows) note($sformatf("case %s frame %0d row %0d: started %0d cycles after the row before%s",
                                    case_names[running_case], frame, row, interval,
                                    boundary ? " (frame boundary)" : ""));
      // Interval k ends at the k-th row after the case's first; the first warmup are not judged
      if (rows_started - 1 <= warmup) begin
        if (interval > warmup_worst) warmup_worst = interval;
      end else begin
        interval_count++;
        interval_sum += interval;
        if (interval > interval_worst) interval_worst = interval;
        if (histogram.exists(interval)) histogram[interval]++;
        else histogram[interval] = 1;
        if (boundary) begin
          boundary_count++;
          boundary_sum += interval;
          if (interval > boundary_worst) boundary_worst = interval;
        end else begin
          inner_count++;
          inner_sum += interval;
          if (interval > inner_worst) inner_worst = interval;
        end
        if (interval > row_limit) begin
          interval_over++;
          if (first_over_row < 0) first_over_row = rows_started - 1;
          if (shown < show) begin
            note($sformatf("case %s: frame %0d row %0d started %0d cycles after the row before (limit %0d)%s",
                           case_names[running_case], frame, row, interval, row_limit,
                           boundary ? ", at a frame boundary" : ""));
            shown++;
          end
        end
        if (interval < row_limit) interval_under++;
      end
    end
    previous_start = start;
  endfunction

  function automatic void check_record(logic [63:0] record, longint cycle);
    int latency;
    longint stamp;
    int width;
    int column;
    int word;
    logic [63:0] expected;

    records_seen++;
    records_case++;
    if (running_case < 0) begin
      error({"record outside every case: ", describe(record)});
      return;
    end

    // The record the rules give for the next figure in stream order
    width = figure_width(expect_frame, expect_row, expect_index);
    column = figure_left(expect_index) + width - 1;
    word = (column + 1) / lanes;
    expected = '0;
    expected[63:52] = 12'(expect_row);
    expected[51:40] = 12'(column);
    expected[39:38] = 2'd0;
    expected[37] = 1'b0;
    expected[36:30] = 7'(width);
    expected[29:24] = 6'(expect_frame % 64);

    // Stamp, unwrapped from its 16 bits by the arrival cycle
    latency = int'((cycle - longint'(record[15:0])) & 64'hFFFF);
    stamp = cycle - latency;

    if (record[63:16] != expected[63:16]) begin
      error($sformatf("case %s record %0d: got %s, expected frame %0d row %0d figure %0d: %s",
                      case_names[running_case], records_case, describe(record), expect_frame, expect_row,
                      expect_index, describe({expected[63:16], 16'h0})));
    end
    if (stamp >= judge_from && latency != FIRST_RECORD_OFFSET) begin
      error($sformatf("case %s: record left %0d cycles after its word's stamp, not %0d: %s",
                      case_names[running_case], latency, FIRST_RECORD_OFFSET, describe(record)));
    end

    if (expect_index == 0) begin
      row_start = stamp - word;
      row_started(row_start, expect_frame, expect_row);
    end else if (row_start >= judge_from && stamp != row_start + word) begin
      error($sformatf("case %s frame %0d row %0d: word %0d stamped %0d cycles after word 0, not %0d",
                      case_names[running_case], expect_frame, expect_row, word, stamp - row_start, word));
    end

    // Next expected figure
    expect_index++;
    if (expect_index == FIGURES_PER_ROW) begin
      expect_index = 0;
      expect_row++;
      if (expect_row == expect_rows) begin
        expect_row = 0;
        expect_frame++;
      end
    end
  endfunction

  always @(posedge core_clk) begin
    if (core_rst_n !== 1'b1) begin
      core_edges_high = 0;
      core_cycle = 0;
    end else begin
      if (vio_valid !== 1'b0 && vio_valid !== 1'b1 && core_edges_high > 4) error("vio_valid unknown");
      if (vio_valid === 1'b1) begin
        if ($isunknown(vio_data)) error($sformatf("unknown bits in vio_data %h", vio_data));
        else if (vio_ready) check_record(vio_data, core_cycle);
        else stall_cycles++;
      end
      core_edges_high++;
      core_cycle = (core_edges_high >= 2) ? core_edges_high - 2 : 0;
    end
  end

  // ---------------------------------------------------------------------------
  // Figure source: fig_valid held high from the first word to the last

  longint figures_sent = 0;
  longint words_taken = 0;
  bit source_done = 1'b0;

  task automatic send_word(input logic [127:0] word);
    @(negedge core_clk);
    fig_valid <= 1'b1;
    fig_data <= word;
    do @(posedge core_clk); while (fig_ready !== 1'b1);
    words_taken++;
  endtask

  task automatic send_frames(input int first_frame, input int frames, input int rows);
    for (int frame = first_frame; frame < first_frame + frames; frame++) begin
      for (int row = 0; row < rows; row++) begin
        for (int index = 0; index < FIGURES_PER_ROW; index++) begin
          send_word(figure_word(frame, row, index));
          figures_sent++;
        end
      end
      send_word(EOF_WORD);
    end
    @(negedge core_clk);
    fig_valid <= 1'b0;
    source_done = 1'b1;
  endtask

  // ---------------------------------------------------------------------------
  // AHB-Lite master, one transfer at a time

  task automatic ahb_transfer(input logic [11:0] address, input bit write, input logic [31:0] data,
                              output logic [31:0] read_data);
    int waited;
    @(negedge ahb_hclk);
    ahb_hsel <= 1'b1;
    ahb_htrans <= 2'b10;
    ahb_haddr <= address;
    ahb_hwrite <= write;
    ahb_hsize <= 3'b010;
    do @(posedge ahb_hclk); while (ahb_hready !== 1'b1);
    @(negedge ahb_hclk);
    ahb_hsel <= 1'b0;
    ahb_htrans <= 2'b00;
    ahb_hwrite <= 1'b0;
    if (write) ahb_hwdata <= data;
    waited = 0;
    do begin
      @(posedge ahb_hclk);
      if (++waited > 4) begin
        error($sformatf("transfer at 0x%03h did not end", address));
        finish_run();
      end
    end while (ahb_hreadyout !== 1'b1);
    if (ahb_hresp !== 1'b0) error($sformatf("%s of 0x%03h ended with ERROR", write ? "write" : "read", address));
    read_data = ahb_hrdata;
  endtask

  task automatic ahb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    ahb_transfer(address, 1'b1, data, unused);
  endtask

  task automatic ahb_read(input logic [11:0] address, output logic [31:0] data);
    ahb_transfer(address, 1'b0, '0, data);
    if ($isunknown(data)) error($sformatf("unknown bits in read data %h from 0x%03h", data, address));
  endtask

  task automatic poll_bit(input logic [11:0] address, input int position, input string what);
    logic [31:0] data;
    for (int i = 0; i < POLL_LIMIT; i++) begin
      ahb_read(address, data);
      if (data[position] === 1'b1) return;
    end
    error($sformatf("time-out waiting for %s (bit %0d of 0x%03h)", what, position, address));
    finish_run();
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] value, input string what);
    logic [31:0] data;
    ahb_read(address, data);
    if (data !== value) error($sformatf("%s: read %0d (0x%08h), expected %0d", what, data, data, value));
  endtask

  // ---------------------------------------------------------------------------
  // Cases

  task automatic power_up();
    ahb_hresetn = 1'b0;
    #0.1;
    core_rst_n = 1'b0;
    repeat (4) @(posedge ahb_hclk);
    @(negedge ahb_hclk);
    ahb_hresetn <= 1'b1;
    @(negedge core_clk);
    #(core_period_ns * 0.3);
    core_rst_n = 1'b1;
    repeat (4) @(posedge core_clk);
  endtask

  task automatic wait_records(input longint total, input string what);
    longint last;
    int idle;
    last = records_seen;
    idle = 0;
    while (records_seen < total) begin
      @(posedge core_clk);
      if (records_seen != last) begin
        last = records_seen;
        idle = 0;
      end else if (++idle > RECORD_TIMEOUT) begin
        error($sformatf("%s: %0d of %0d records arrived, none for %0d cycles", what, records_seen, total,
                        RECORD_TIMEOUT));
        finish_run();
      end
    end
  endtask

  function automatic void report_case(int index);
    string spread;
    real mean;
    spread = "";
    foreach (histogram[value]) spread = {spread, $sformatf(" %0d:%0d", value, histogram[value])};
    mean = (interval_count > 0) ? real'(interval_sum) / real'(interval_count) : 0.0;
    result_mean[index] = mean;
    result_worst[index] = interval_worst;
    result_over[index] = interval_over;
    result_count[index] = interval_count;
    result_boundary_mean[index] = (boundary_count > 0) ? real'(boundary_sum) / real'(boundary_count) : 0.0;
    result_boundary_worst[index] = boundary_worst;
    result_inner_mean[index] = (inner_count > 0) ? real'(inner_sum) / real'(inner_count) : 0.0;
    result_inner_worst[index] = inner_worst;
    result_done[index] = 1'b1;
    $display("ROW INTERVALS case %s (%0d-row frames): %0d intervals judged after %0d warm-up rows: mean %.2f, worst %0d, over %0d: %0d; at frame boundaries (%0d) mean %.2f worst %0d; inside frames (%0d) mean %.2f worst %0d; worst in warm-up %0d; intervals:count%s",
             case_names[index], case_rows[index], interval_count, warmup, mean, interval_worst, row_limit,
             interval_over, boundary_count, result_boundary_mean[index], boundary_worst, inner_count,
             result_inner_mean[index], inner_worst, warmup_worst, spread);
    if (interval_count == 0) begin
      error($sformatf("case %s: no row interval measured after the warm-up", case_names[index]));
    end else if (interval_over > 0) begin
      error($sformatf("row interval over %0d cycles: case %s, %0d of %0d intervals, worst %0d, mean %.2f, first at row %0d of the case",
                      row_limit, case_names[index], interval_over, interval_count, interval_worst, mean,
                      first_over_row));
    end
    if (interval_under > 0) begin
      error($sformatf("case %s: %0d rows started less than %0d cycles after the row before", case_names[index],
                      interval_under, row_limit));
    end
  endfunction

  task automatic run_case(input int index, input int first_frame);
    int frames;
    int rows;
    int quiet;
    longint total;
    frames = case_frames[index];
    rows = case_rows[index];
    note($sformatf("case %s: %0d frames of %0d rows, %0d one-row figures a row, back to back%s",
                   case_names[index], frames, rows, FIGURES_PER_ROW,
                   case_prefill[index] ? ", from a core filled behind a vio_ready stall" : ""));

    // The frame length changes, so the configuration switches in once the core is empty
    ahb_write(ADDR_FRAME_ROWS, 32'(rows));
    ahb_write(ADDR_CONTROL, CONTROL_ENABLE | CONTROL_APPLY);
    poll_bit(ADDR_STATUS, 0, "configuration applied");

    start_case_stats(index);
    expect_frame = first_frame;
    expect_row = 0;
    expect_index = 0;
    expect_rows = rows;
    total = records_seen + longint'(frames) * rows * FIGURES_PER_ROW;
    source_done = 1'b0;

    // A filled start: vio_ready low until the figure source has been held off for
    // PREFILL_QUIET cycles, so the reporter, run list, edge table and figure slice are full;
    // then vio_ready stays high, and only rows stamped from then on are judged
    if (case_prefill[index]) begin
      @(negedge core_clk);
      vio_ready <= 1'b0;
    end
    fork
      send_frames(first_frame, frames, rows);
    join_none
    if (case_prefill[index]) begin
      quiet = 0;
      while (quiet < PREFILL_QUIET && !source_done) begin
        @(posedge core_clk);
        if (fig_ready === 1'b1) quiet = 0;
        else quiet++;
      end
      if (source_done) error($sformatf("case %s: the figures ran out before the core was full", case_names[index]));
      @(negedge core_clk);
      vio_ready <= 1'b1;
      judge_from = core_cycle + 1;
      note($sformatf("case %s: core full after %0d figures, vio_ready high from cycle %0d on", case_names[index],
                     figures_sent, judge_from));
    end
    wait (source_done);
    wait_records(total, {"case ", case_names[index]});
    repeat (200) @(posedge core_clk);
    if (records_seen != total) error($sformatf("case %s: %0d records in all, expected %0d", case_names[index],
                                               records_seen, total));
    report_case(index);
    running_case = -1;
  endtask

  function automatic void parse_cases();
    for (int i = 0; i < CASES; i++) case_selected[i] = 1'b0;
    for (int i = 0; i < CASES; i++) begin
      string name;
      int start;
      name = case_names[i];
      // Match whole items of the comma-separated list
      start = 0;
      for (int p = 0; p <= case_list.len(); p++) begin
        if (p == case_list.len() || case_list.getc(p) == ",") begin
          if (case_list.substr(start, p - 1) == name) case_selected[i] = 1'b1;
          start = p + 1;
        end
      end
    end
  endfunction

  initial begin : main
    logic [31:0] id;
    logic [31:0] data;
    int frame;
    longint rows_total;
    longint frames_total;
    int selected;

    void'($value$plusargs("lanes=%d", lanes));
    if (lanes != 16 && lanes != 32) begin
      error($sformatf("+lanes=%0d, the part has 16 or 32", lanes));
      finish_run();
    end
    row_limit = 2048 / lanes;
    void'($value$plusargs("cases=%s", case_list));
    void'($value$plusargs("frames_a=%d", case_frames[0]));
    void'($value$plusargs("frames_b4=%d", case_frames[1]));
    void'($value$plusargs("frames_b8=%d", case_frames[2]));
    void'($value$plusargs("frames_a_full=%d", case_frames[3]));
    void'($value$plusargs("frames_b4_full=%d", case_frames[4]));
    void'($value$plusargs("frames_b8_full=%d", case_frames[5]));
    void'($value$plusargs("warmup=%d", warmup));
    void'($value$plusargs("show=%d", show));
    void'($value$plusargs("rows=%d", show_rows));
    parse_cases();
    selected = 0;
    for (int i = 0; i < CASES; i++) selected += case_selected[i];
    note($sformatf("frame-rate bench: cases %s, core clock %.3f ns, row limit %0d cycles, %0d warm-up rows a case",
                   case_list, core_period_ns, row_limit, warmup));
    if (selected == 0) begin
      error({"no known case in +cases=", case_list});
      finish_run();
    end

    power_up();
    ahb_read(ADDR_ID, id);
    if (id !== (32'h0001_0100 | 32'(lanes))) begin
      error($sformatf("ID reads 0x%08h, expected 0x%08h: build the block with MRC_LANES=%0d", id,
                      32'h0001_0100 | 32'(lanes), lanes));
      finish_run();
    end

    // Only the horizontal width rule, threshold 3
    ahb_write(ADDR_RULE_WIDTH_H, 32'(RULE_WIDTH));
    poll_bit(ADDR_STATUS, 3, "thresholds ready");
    expect_register(ADDR_THRESHOLD_H, 32'h0000_0003, "THRESHOLD_H");

    frame = 0;
    rows_total = 0;
    frames_total = 0;
    for (int i = 0; i < CASES; i++) begin
      if (!case_selected[i]) continue;
      run_case(i, frame);
      frame += case_frames[i];
      frames_total += case_frames[i];
      rows_total += longint'(case_frames[i]) * case_rows[i];
    end

    // Counters: nothing dropped or rejected, every row, frame and record counted, no stall
    ahb_write(ADDR_CONTROL, CONTROL_ENABLE | CONTROL_SNAPSHOT);
    poll_bit(ADDR_STATUS, 1, "snapshot current");
    expect_register(ADDR_ACCEPTED, 32'(figures_sent), "FIGURES_ACCEPTED");
    expect_register(ADDR_REJECTED, 32'h0, "FIGURES_REJECTED");
    expect_register(ADDR_DROPPED, 32'h0, "FIGURES_DROPPED");
    expect_register(ADDR_ROWS, 32'(rows_total), "ROWS");
    expect_register(ADDR_FRAMES, 32'(frames_total), "FRAMES");
    expect_register(ADDR_RECORDS, 32'(records_seen), "RECORDS");
    expect_register(ADDR_STALL_CYCLES, 32'(stall_cycles), "STALL_CYCLES");

    for (int i = 0; i < CASES; i++) begin
      if (!result_done[i]) continue;
      $display("SUMMARY case %s: mean %.2f worst %0d cycles a row over %0d intervals, %0d over %0d; frame boundaries mean %.2f worst %0d",
               case_names[i], result_mean[i], result_worst[i], result_count[i], result_over[i], row_limit,
               result_boundary_mean[i], result_boundary_worst[i]);
    end
    note($sformatf("%0d figure words and %0d end-of-frame words taken, %0d records checked",
                   figures_sent, words_taken - figures_sent, records_seen));
    @(negedge ahb_hclk);
    finish_run();
  end

endmodule
