// Dipladenia-MRC top-level testbench

`timescale 1ns / 1ps

module mrc_tb;

  // Register offsets
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CONTROL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_FRAME_ROWS = 12'h00C;
  localparam logic [11:0] ADDR_PIXEL_SCALE = 12'h010;
  localparam logic [11:0] ADDR_THRESHOLD_H = 12'h040;
  localparam logic [11:0] ADDR_THRESHOLD_D = 12'h048;
  localparam logic [11:0] ADDR_THRESHOLD_A = 12'h04C;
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
  localparam logic [31:0] CONTROL_CLEAR = 32'h08;
  localparam logic [31:0] CONTROL_DISCARD = 32'h10;

  // Case file commands
  localparam logic [7:0] CMD_END = 8'h00;
  localparam logic [7:0] CMD_FIGURE = 8'h01;
  localparam logic [7:0] CMD_WRITE = 8'h02;
  localparam logic [7:0] CMD_APPLY = 8'h03;
  localparam logic [7:0] CMD_WAIT = 8'h04;
  localparam logic [7:0] CMD_WAIT_THRESHOLDS = 8'h05;
  localparam logic [7:0] CMD_EXPECT_THRESHOLDS = 8'h06;
  localparam logic [7:0] CMD_DRAIN = 8'h07;
  localparam logic [7:0] CMD_EXPECT_COUNTERS = 8'h08;
  localparam logic [7:0] CMD_READY_LOW = 8'h09;
  localparam logic [7:0] CMD_APPLY_NOWAIT = 8'h0A;
  localparam logic [7:0] CMD_EXPECT_HELD_COUNTS = 8'h0B;

  // Events placed into a case by the reset run
  localparam int INJECT_NONE = 0;
  localparam int INJECT_AHB_RESET_MIDFRAME = 1;
  localparam int INJECT_CORE_RESET_MIDFRAME = 2;
  localparam int INJECT_CORE_RESET_AT_APPLY = 3;
  localparam int INJECT_AHB_RESET_AT_APPLY = 4;
  localparam int INJECT_EARLY_APPLY = 5;

  // vio_ready patterns
  localparam int READY_HIGH = 0;
  localparam int READY_TOGGLE = 1;
  localparam int READY_RANDOM = 2;

  localparam int STIM_DEPTH = 16384;
  localparam int EXPECT_DEPTH = 131072;
  localparam int LATENCY_LIMIT = 11;
  localparam int FIRST_RECORD_OFFSET = 4;
  localparam int WORD_RECORDS_LIMIT = 5;
  localparam int DIRECTION_RECORDS_LIMIT = 2;
  localparam int WINDOW_EXCESS_LIMIT = 34;
  localparam int FIGURE_TIMEOUT = 50000;
  localparam int DRAIN_TIMEOUT = 20000;
  localparam int POLL_LIMIT = 4000;
  localparam real AHB_PERIOD_NS = 4.0;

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

  // Second slave on the bus, which stretches its data phase by the wait states it is given
  // It shares the address, control and write-data pins; only its select is its own.
  localparam logic [31:0] OTHER_WRITE_DATA = 32'hFFFF_FFFF;
  localparam logic [31:0] OTHER_READ_DATA = 32'h5A5A_C3C3;
  logic         other_hsel = 1'b0;
  int           other_wait_request = 0;
  logic         other_data_phase = 1'b0;
  int           other_waits_left = 0;
  logic         other_hreadyout;
  logic         bus_hresp;
  logic [31:0]  bus_hrdata;

  // Follow which slave owns the data phase
  always @(posedge ahb_hclk) begin
    if (ahb_hresetn !== 1'b1) begin
      other_data_phase <= 1'b0;
      other_waits_left <= 0;
    end else if (ahb_hready === 1'b1) begin
      other_data_phase <= other_hsel && ahb_htrans[1];
      other_waits_left <= other_wait_request;
    end else if (other_waits_left > 0) begin
      other_waits_left <= other_waits_left - 1;
    end
  end

  // Multiplex the responses back to the master and to both slaves' HREADY
  assign other_hreadyout = !(other_data_phase && other_waits_left > 0);
  assign ahb_hready = other_data_phase ? other_hreadyout : ahb_hreadyout;
  assign bus_hresp = other_data_phase ? 1'b0 : ahb_hresp;
  assign bus_hrdata = other_data_phase ? OTHER_READ_DATA : ahb_hrdata;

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

  // Run settings
  string test_name = "workload";
  string case_name = "";
  string traffic_case = "workload";
  string short_case = "short";
  int seed = 1;
  int inject_error = 0;
  int ready_mode = READY_HIGH;
  bit figure_pauses = 1'b0;
  bit check_row_time = 1'b0;
  bit print_figures = 1'b0;
  bit row_report = 1'b0;
  bit errors_after = 1'b0;
  real core_period_ns = 1.0;
  longint watchdog_ns = 400000;
  int lanes = 32;

  // Case progress
  logic [127:0] last_counters = '0;
  bit have_counters = 1'b0;
  int drain_rows = -1;
  bit figures_since_drain = 1'b0;
  bit last_figure_eof = 1'b0;
  bit thresholds_stale = 1'b0;

  // Verdict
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

  // Pseudo-random streams, one for each source, so that runs repeat in every simulator
  logic [31:0] ready_random_state = 32'h1;
  logic [31:0] figure_random_state = 32'h1;

  function automatic logic [31:0] next_random(inout logic [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  // Clocks
  initial begin
    void'($value$plusargs("period_ns=%f", core_period_ns));
    forever #(core_period_ns / 2.0) core_clk = ~core_clk;
  end

  // Start the fabric clock at an unrelated phase
  initial begin
    #0.37;
    forever #(AHB_PERIOD_NS / 2.0) ahb_hclk = ~ahb_hclk;
  end

  // Watchdog
  initial begin
    void'($value$plusargs("watchdog_ns=%d", watchdog_ns));
    #(watchdog_ns * 1.0);
    error($sformatf("watchdog: the run did not end within %0d ns", watchdog_ns));
    finish_run();
  end

  // ---------------------------------------------------------------------------
  // Case files

  logic [135:0] stim [STIM_DEPTH];
  logic [63:0] expect_memory [EXPECT_DEPTH];

  int expected_count [bit [63:0]];
  int expected_total = 0;
  int matched = 0;
  int row_records [longint];
  int word_records [longint];
  int direction_records [longint];
  bit dense_row [longint];

  function automatic longint density_row_key(int frame, int row);
    return (longint'(frame & 63) << 12) | longint'(row);
  endfunction

  // Word that ends the run of a record, by direction
  function automatic void ending_word(input logic [63:0] record, output int row, output int word);
    int record_row;
    int column;
    record_row = int'(record[63:52]);
    column = int'(record[51:40]);
    case (record[39:38])
      2'd0: begin
        row = record_row;
        word = (column + 1) / lanes;
      end
      2'd1: begin
        row = record_row + 1;
        word = column / lanes;
      end
      2'd2: begin
        row = record_row + 1;
        word = (column + 1) / lanes;
      end
      default: begin
        row = record_row + 1;
        word = (column > 0) ? (column - 1) / lanes : 0;
      end
    endcase
  endfunction

  function automatic string describe(logic [63:0] record);
    return $sformatf("%h (row %0d column %0d direction %0d kind %0d length %0d frame %0d stamp %0d)",
                     record, record[63:52], record[51:40], record[39:38], record[37],
                     record[36:30], record[29:24], record[15:0]);
  endfunction

  task automatic load_stimulus(input string name);
    string path;
    path = {"tests/cases/", name, ".stim.hex"};
    for (int i = 0; i < STIM_DEPTH; i++) stim[i] = '1;
    $readmemh(path, stim);
    if (stim[0] === '1) begin
      error({"cannot read ", path});
      finish_run();
    end
  endtask

  // Load the expected records, keeping frames from first_frame on and renumbering them from 0
  task automatic load_expected(input string name, input int first_frame);
    string path;
    logic [63:0] record;
    bit [63:0] key;
    longint word_key;
    longint direction_key;
    int count;
    int row;
    int word;
    int frame;
    path = {"tests/cases/", name, ".exp.hex"};
    for (int i = 0; i < EXPECT_DEPTH; i++) expect_memory[i] = '1;
    $readmemh(path, expect_memory);
    if (expect_memory[0] === '1 || $isunknown(expect_memory[0]) || expect_memory[0] >= EXPECT_DEPTH) begin
      error({"cannot read ", path});
      finish_run();
    end
    count = int'(expect_memory[0]);
    expected_count.delete();
    row_records.delete();
    word_records.delete();
    direction_records.delete();
    expected_total = 0;
    matched = 0;
    for (int i = 1; i <= count; i++) begin
      record = expect_memory[i];
      if ($isunknown(record)) begin
        error($sformatf("%s line %0d is not a record", path, i + 1));
        finish_run();
      end
      frame = int'(record[29:24]);
      if (frame < first_frame) continue;
      record[29:24] = 6'(frame - first_frame);
      // Drop one record on request, to show that the checker fails
      if (inject_error == 1 && i == (count + 1) / 2) begin
        note($sformatf("inject_error: expected record %s left out", describe(record)));
        continue;
      end
      key = {record[63:16], 16'h0000};
      if (expected_count.exists(key)) expected_count[key]++;
      else expected_count[key] = 1;
      expected_total++;
      ending_word(record, row, word);
      word_key = (density_row_key(int'(record[29:24]), row) << 8) | longint'(word);
      if (word_records.exists(word_key)) word_records[word_key]++;
      else word_records[word_key] = 1;
      if (row_records.exists(word_key >> 8)) row_records[word_key >> 8]++;
      else row_records[word_key >> 8] = 1;
      direction_key = (word_key << 2) | longint'(record[39:38]);
      if (direction_records.exists(direction_key)) direction_records[direction_key]++;
      else direction_records[direction_key] = 1;
    end
    // Add a record that never comes, on request
    if (inject_error == 2) begin
      key = {12'd4094, 12'd1000, 2'd0, 1'b0, 7'd1, 6'd0, 8'd0, 16'd0};
      expected_count[key] = 1;
      expected_total++;
      note("inject_error: a record that the block never sends is expected");
    end
    mark_dense_rows();
    note($sformatf("case %s: %0d expected records, %0d rows beyond the record-rate condition",
                   name, expected_total, dense_row.num()));
  endtask

  function automatic int row_records_of(int frame, int row);
    return row_records.exists(density_row_key(frame, row)) ? row_records[density_row_key(frame, row)] : 0;
  endfunction

  // Mark the rows whose words break the record-rate condition: three records of one direction
  // or more than five in a word, or more than k + 34 records in k consecutive words
  function automatic void mark_dense_rows();
    longint previous;
    int excess;
    int gap;
    int words_per_row;
    words_per_row = 2048 / lanes;
    dense_row.delete();
    foreach (direction_records[k]) if (direction_records[k] > DIRECTION_RECORDS_LIMIT) dense_row[k >> 10] = 1'b1;
    foreach (word_records[k]) if (word_records[k] > WORD_RECORDS_LIMIT) dense_row[k >> 8] = 1'b1;

    // Track the largest excess of records over words in a run ending at each word, frame by frame
    previous = -1;
    excess = 0;
    foreach (word_records[k]) begin
      if (previous < 0 || (k >> 20) != (previous >> 20)) begin
        excess = 0;
      end else begin
        gap = int'(((k >> 8) & 4095) - ((previous >> 8) & 4095)) * words_per_row
              + int'(k & 255) - int'(previous & 255) - 1;
        excess = (excess - gap > 0) ? excess - gap : 0;
      end
      excess += word_records[k] - 1;
      if (excess > WINDOW_EXCESS_LIMIT) dense_row[k >> 8] = 1'b1;
      previous = k;
    end
  endfunction

  // Rows first_row to last_row of a frame meet the record-rate condition
  function automatic bit rows_within_rate(int frame, int first_row, int last_row);
    for (int row = first_row; row <= last_row; row++) begin
      if (row >= 0 && dense_row.exists(density_row_key(frame, row))) return 1'b0;
    end
    return 1'b1;
  endfunction

  // ---------------------------------------------------------------------------
  // Core-side monitor

  longint core_cycle = 0;
  // Start the synchronizer's model out of reset
  // The netlist's flops start at random, so no edge counts as in reset until the pin has
  // been sampled low twice.
  logic core_sync_first = 1'b1;
  logic core_sync_second = 1'b1;
  bit core_reset_acted = 1'b0;
  bit core_unconfigured = 1'b1;
  bit core_disabled = 1'b0;
  bit apply_in_flight = 1'b0;
  bit vio_held = 1'b0;
  int ready_low_request = 0;
  int ready_low_left = 0;
  longint last_ready_low = -1;
  logic [63:0] vio_held_data;
  longint bench_records = 0;
  longint bench_stalls = 0;
  longint figures_taken = 0;

  logic [31:0] control_shadow = '0;
  bit counters_cleared = 1'b0;
  logic [1:0] sticky_model = 2'b00;

  // Record order state, restarted by a core reset
  longint last_first_word = -1;
  longint last_first_stamp = -1;
  longint last_other_word = -1;
  longint last_frame = -1;
  longint word_stamp [longint];
  int word_last_order [longint];
  longint row_start [longint];
  int latency_worst = -1;
  int latency_worst_dense = -1;
  longint latency_words = 0;

  function automatic void restart_order();
    last_first_word = -1;
    last_first_stamp = -1;
    last_other_word = -1;
    last_frame = -1;
    word_stamp.delete();
    word_last_order.delete();
    row_start.delete();
  endfunction

  function automatic void check_record(logic [63:0] record, longint cycle);
    bit [63:0] key;
    longint frame;
    longint word_key;
    longint row_key;
    longint stamp;
    int delta;
    int row;
    int word;
    int latency;
    int order;

    bench_records++;
    if (record[23:16] != 8'h00) error({"reserved bits set in record ", describe(record)});

    // Match against the expected set
    key = {record[63:16], 16'h0000};
    if (!expected_count.exists(key) || expected_count[key] == 0) begin
      error({"record not expected or sent twice: ", describe(record)});
    end else begin
      expected_count[key]--;
      matched++;
    end

    // Frame number, unwrapped from its six bits
    if (last_frame < 0) begin
      frame = longint'(record[29:24]);
    end else begin
      delta = (int'(record[29:24]) - int'(last_frame % 64) + 64) % 64;
      if (delta >= 32) delta -= 64;
      frame = last_frame + delta;
    end
    if (frame > last_frame) last_frame = frame;

    ending_word(record, row, word);
    word_key = (frame << 21) | (longint'(row) << 8) | longint'(word);
    latency = int'((cycle - longint'(record[15:0])) & 64'hFFFF);
    stamp = cycle - latency;
    order = int'(record[39:38]) * 4096 + int'(record[51:40]);

    if (!word_stamp.exists(word_key)) begin
      // First record of its word
      if (word_key <= last_first_word) begin
        error($sformatf("first record of word %0d of row %0d (frame %0d) after that of a later word: %s",
                        word, row, frame, describe(record)));
      end
      if (last_first_stamp >= 0 && stamp <= last_first_stamp) begin
        error($sformatf("stamp %0d not later than the previous word's %0d: %s",
                        stamp, last_first_stamp, describe(record)));
      end
      word_stamp[word_key] = stamp;
      word_last_order[word_key] = order;
      last_first_word = word_key;
      last_first_stamp = stamp;
      row_key = word_key >> 8;
      if (!row_start.exists(row_key) || stamp - word < row_start[row_key]) row_start[row_key] = stamp - word;

      // Latency is fixed for every stamped word while vio_ready is held high, at any record rate
      if (ready_mode == READY_HIGH && stamp > last_ready_low) begin
        latency_words++;
        if (latency > latency_worst) latency_worst = latency;
        if (!rows_within_rate(int'(frame % 64), row, row) && latency > latency_worst_dense) latency_worst_dense = latency;
        if (latency > LATENCY_LIMIT) begin
          error($sformatf("first record %0d cycles after its word's stamp (limit %0d): %s",
                          latency, LATENCY_LIMIT, describe(record)));
        end else if (latency != FIRST_RECORD_OFFSET) begin
          error($sformatf("first record %0d cycles after its word's stamp, not at the fixed offset of %0d: %s",
                          latency, FIRST_RECORD_OFFSET, describe(record)));
        end
      end
    end else begin
      if (record[15:0] != word_stamp[word_key][15:0]) begin
        error($sformatf("stamp differs from the word's first record (%0d): %s",
                        word_stamp[word_key] & 64'hFFFF, describe(record)));
      end
      if (order <= word_last_order[word_key]) begin
        error({"record out of direction and column order within its word: ", describe(record)});
      end
      if (word_key < last_other_word) begin
        error({"later record of an earlier word after those of a later word: ", describe(record)});
      end
      word_last_order[word_key] = order;
      last_other_word = word_key;
    end
  endfunction

  function automatic void core_edge();
    bit in_reset;

    // Follow the reset synchronizer from the pins
    // core_rst_n passes two flops, so the core is in reset at an edge when the pin was low
    // at the edge two before it. In scan mode the pin drives the reset directly.
    in_reset = (scan_mode === 1'b1) ? (core_rst_n !== 1'b1) : (core_sync_second === 1'b0);
    core_sync_second = core_sync_first;
    core_sync_first = core_rst_n;

    if (in_reset) begin
      // Check that both ports are low at every edge in reset, so that nothing moves
      if (fig_ready !== 1'b0) error("fig_ready not low at an edge with the core in reset");
      if (vio_valid !== 1'b0) error("vio_valid not low at an edge with the core in reset");
      core_reset_acted = 1'b1;
      core_cycle = 0;
      if (!apply_in_flight) core_unconfigured = 1'b1;
      vio_held = 1'b0;
      bench_records = 0;
      bench_stalls = 0;
      counters_cleared = 1'b0;
      last_ready_low = -1;
      restart_order();
      return;
    end
    if (!core_reset_acted) return;

    // Check the ports at ordinary edges, the first two with core_rst_n low among them
    if (fig_ready !== 1'b0 && fig_ready !== 1'b1) error("fig_ready unknown");
    if (vio_valid !== 1'b0 && vio_valid !== 1'b1) error("vio_valid unknown");
    if (core_unconfigured && fig_ready === 1'b1) error("fig_ready high before a configuration was applied after core reset");
    if (core_disabled && fig_ready === 1'b1) error("fig_ready high between frames with enable at 0");
    if (core_unconfigured && vio_valid === 1'b1) error("vio_valid high before a configuration was applied after core reset");

    // A record offered and not taken stays, unchanged
    if (vio_held && (vio_valid !== 1'b1 || vio_data !== vio_held_data)) begin
      error($sformatf("record %h withdrawn or changed while vio_ready was low", vio_held_data));
    end
    if (vio_valid === 1'b1) begin
      if ($isunknown(vio_data)) error($sformatf("unknown bits in vio_data %h while vio_valid is high", vio_data));
      else if (vio_ready) check_record(vio_data, core_cycle);
      else bench_stalls++;
    end
    vio_held = (vio_valid === 1'b1) && !vio_ready;
    if (!vio_ready) last_ready_low = core_cycle;
    vio_held_data = vio_data;
    if (fig_valid && fig_ready === 1'b1) figures_taken++;

    // The block's counter restarts at every edge in reset, so it becomes k-2 at the k-th edge
    // with core_rst_n high
    core_cycle++;
  endfunction

  always @(posedge core_clk) core_edge();

  // Watch the handshake outputs between edges
  // fig_ready and vio_valid come from flops and the synchronized reset, so in functional
  // mode they change only in the time step of a rising core_clk edge. The watch starts at
  // the first edge in reset, once the synchronizer's flops are known.
  realtime core_rise_time = -1.0;
  realtime fig_ready_changed = -1.0;
  realtime vio_valid_changed = -1.0;

  always @(posedge core_clk) core_rise_time = $realtime;

  function automatic void port_change(string port, logic value);
    if (!core_reset_acted || scan_mode !== 1'b0 || $realtime == core_rise_time) return;
    error($sformatf("%s changed to %b between core_clk edges, %0.3f ns after the rising edge at %0.3f ns, core_rst_n %b",
                    port, value, $realtime - core_rise_time, core_rise_time, core_rst_n));
  endfunction

  always @(fig_ready) begin
    fig_ready_changed = $realtime;
    port_change("fig_ready", fig_ready);
  end

  always @(vio_valid) begin
    vio_valid_changed = $realtime;
    port_change("vio_valid", vio_valid);
  end

  // vio_ready pattern, driven between edges; a commanded stall starts once a record waits
  int ready_burst = 0;
  always @(negedge core_clk) begin
    logic [31:0] draw;
    if (ready_low_request > 0 && ready_low_left == 0 && vio_valid === 1'b1) begin
      note($sformatf("vio_ready held low for %0d cycles", ready_low_request));
      ready_low_left = ready_low_request;
      ready_low_request = 0;
    end
    if (ready_low_left > 0) begin
      ready_low_left--;
      vio_ready <= 1'b0;
    end else case (ready_mode)
      READY_TOGGLE: vio_ready <= ~vio_ready;
      READY_RANDOM: begin
        // Mix single-cycle changes with bursts of up to 24 cycles
        if (ready_burst > 0) begin
          ready_burst--;
        end else begin
          draw = next_random(ready_random_state);
          vio_ready <= draw[0];
          ready_burst = draw[3] ? int'(draw[12:8]) % 24 : 0;
        end
      end
      default: vio_ready <= 1'b1;
    endcase
  end

  // ---------------------------------------------------------------------------
  // AHB-side protocol checker and master

  // Responses that the register table and its error table call for
  localparam int RESPONSE_OKAY = 0;
  localparam int RESPONSE_ERROR = 1;

  function automatic bit offset_read_only(logic [11:0] address);
    logic [11:0] offset;
    offset = {address[11:2], 2'b00};
    return offset == ADDR_ID || (offset >= ADDR_THRESHOLD_H && offset <= ADDR_THRESHOLD_A)
           || (offset >= ADDR_ACCEPTED && offset <= ADDR_STALL_CYCLES);
  endfunction

  function automatic bit offset_writable(logic [11:0] address);
    logic [11:0] offset;
    offset = {address[11:2], 2'b00};
    return (offset >= ADDR_CONTROL && offset <= ADDR_PIXEL_SCALE) || (offset >= 12'h020 && offset <= 12'h03C);
  endfunction

  function automatic int listed_response(logic [11:0] address, logic write);
    if (!offset_read_only(address) && !offset_writable(address)) return RESPONSE_ERROR;
    return (write && offset_read_only(address)) ? RESPONSE_ERROR : RESPONSE_OKAY;
  endfunction

  // Follow every data phase from the pins alone
  // A data phase ends OKAY in one cycle, or ERROR in two: hreadyout low and hresp high,
  // then both high, with hrdata 0 in both. The first reset edge arms the checks, and
  // every reset edge ends a response and drops the address phase it samples.
  bit ahb_reset_seen = 1'b0;
  bit ahb_data_phase = 1'b0;
  int ahb_expected = RESPONSE_OKAY;
  int ahb_error_cycle = 0;
  logic [11:0] ahb_data_address = '0;
  bit ahb_data_write = 1'b0;
  longint ahb_okay_count = 0;
  longint ahb_error_count = 0;
  longint ahb_cut_count = 0;

  function automatic string transfer_name(logic [11:0] address, bit write);
    if (write) return $sformatf("write of 0x%03h", address);
    return $sformatf("read of 0x%03h", address);
  endfunction

  always @(posedge ahb_hclk) begin
    if (ahb_reset_seen && !ahb_data_phase) begin
      if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) begin
        error($sformatf("hreadyout %b hresp %b with no transfer in its data phase", ahb_hreadyout, ahb_hresp));
      end
    end else if (ahb_reset_seen) begin
      if (ahb_expected == RESPONSE_OKAY) begin
        if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) begin
          error($sformatf("%s: hreadyout %b hresp %b, expected OKAY with no wait",
                          transfer_name(ahb_data_address, ahb_data_write), ahb_hreadyout, ahb_hresp));
        end
      end else begin
        if (ahb_hrdata !== 32'h0) begin
          error($sformatf("%s: hrdata 0x%08h in ERROR cycle %0d", transfer_name(ahb_data_address, ahb_data_write),
                          ahb_hrdata, ahb_error_cycle + 1));
        end
        if (ahb_error_cycle == 0 && (ahb_hreadyout !== 1'b0 || ahb_hresp !== 1'b1)) begin
          error($sformatf("%s: hreadyout %b hresp %b in the first cycle, expected ERROR's 0 and 1",
                          transfer_name(ahb_data_address, ahb_data_write), ahb_hreadyout, ahb_hresp));
        end
        if (ahb_error_cycle != 0 && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b1)) begin
          error($sformatf("%s: hreadyout %b hresp %b in cycle %0d, expected ERROR's 1 and 1 in the second",
                          transfer_name(ahb_data_address, ahb_data_write), ahb_hreadyout, ahb_hresp,
                          ahb_error_cycle + 1));
        end
      end

      // Follow the pins, so that one fault is reported once
      if (ahb_hreadyout === 1'b1) begin
        if (ahb_hresp === 1'b1) ahb_error_count++;
        else ahb_okay_count++;
        ahb_data_phase = 1'b0;
      end else begin
        ahb_error_cycle++;
      end
    end

    // Reset ends the response; otherwise take the address phase when the bus is ready
    if (ahb_hresetn !== 1'b1) begin
      if (ahb_data_phase) ahb_cut_count++;
      ahb_reset_seen = 1'b1;
      ahb_data_phase = 1'b0;
      ahb_error_cycle = 0;
    end else if (ahb_reset_seen && ahb_hready === 1'b1 && ahb_hsel === 1'b1 && ahb_htrans[1] === 1'b1) begin
      ahb_data_phase = 1'b1;
      ahb_data_address = ahb_haddr;
      ahb_data_write = ahb_hwrite;
      ahb_expected = listed_response(ahb_haddr, ahb_hwrite);
      ahb_error_cycle = 0;
    end
  end

  function automatic void note_write(logic [11:0] address, logic [31:0] data);
    if (address[11:2] == ADDR_CONTROL[11:2]) begin
      control_shadow = data & (CONTROL_ENABLE | CONTROL_DISCARD);
      if (data[1]) begin
        apply_in_flight = 1'b1;
        core_unconfigured = 1'b0;
      end
      if (data[3]) counters_cleared = 1'b1;
    end
    if (address[11:2] == ADDR_STATUS[11:2]) sticky_model &= ~data[9:8];
  endfunction

  // One process drives the bus, so that the transfer sequences exist once
  localparam int BUS_READ = 0;
  localparam int BUS_WRITE = 1;
  localparam int BUS_RESET_WRITE_FIRST = 2;
  localparam int BUS_RESET_READ_FIRST = 3;
  localparam int BUS_WRITE_THEN_READ = 4;
  localparam int BUS_SCRIPT = 5;

  // Script items: transfers, and fabric resets placed between them
  localparam int SCRIPT_DEPTH = 64;
  localparam int ITEM_TRANSFER = 0;
  localparam int ITEM_RESET = 1;
  localparam int ITEM_OTHER = 2;

  // What a transfer does when the one before it answers ERROR
  localparam int CANCEL_NONE = 0;
  localparam int CANCEL_AT_EDGE = 1;
  localparam int CANCEL_IN_CYCLE = 2;

  localparam int RESULT_PENDING = -1;
  localparam int RESULT_OKAY = 0;
  localparam int RESULT_ERROR = 1;
  localparam int RESULT_CANCELLED = 2;
  localparam int RESULT_CUT = 3;
  localparam int RESULT_NOT_TAKEN = 4;
  localparam int RESULT_RESET = 5;
  localparam int RESULT_OTHER = 6;

  typedef struct {
    int kind;
    logic select;
    logic [1:0] trans;
    logic [11:0] address;
    logic write;
    logic [2:0] size;
    logic [31:0] data;
    int gap;
    int cancel;
    int cycles;
    int lead;
  } bus_item_t;

  bus_item_t script [SCRIPT_DEPTH];
  int script_length = 0;
  int script_result [SCRIPT_DEPTH];
  logic [31:0] script_data [SCRIPT_DEPTH];
  int script_waits [SCRIPT_DEPTH];

  int bus_kind = BUS_READ;
  logic [11:0] bus_address = '0;
  logic [31:0] bus_data = '0;
  logic [31:0] bus_result = '0;
  int bus_response = RESULT_OKAY;
  int bus_cycles = 1;
  logic bus_select = 1'b1;
  logic [1:0] bus_trans = 2'b10;
  logic [2:0] bus_size = 3'b010;
  int bus_requests = 0;
  int bus_served = 0;

  task automatic bus_request(input int kind, input logic [11:0] address, input logic [31:0] data,
                             output logic [31:0] result);
    bus_kind = kind;
    bus_address = address;
    bus_data = data;
    bus_requests++;
    wait (bus_served == bus_requests);
    result = bus_result;
  endtask

  // Add a NONSEQ transfer to the script, placed gap idle cycles after the one before it
  function automatic int script_transfer(input logic [11:0] address, input bit write, input logic [31:0] data,
                                         input logic [2:0] size, input int gap, input int cancel);
    if (script_length >= SCRIPT_DEPTH) begin
      error("bus script overflow");
      return SCRIPT_DEPTH - 1;
    end
    script[script_length] = '{kind: ITEM_TRANSFER, select: 1'b1, trans: 2'b10, address: address, write: write,
                              size: size, data: data, gap: gap, cancel: cancel, cycles: 0, lead: 0};
    script_length++;
    return script_length - 1;
  endfunction

  // Add a fabric reset of some edges, with a transfer held on the bus while it lasts
  function automatic int script_reset(input int cycles, input int gap, input logic [11:0] address, input bit write);
    int index;
    index = script_transfer(address, write, 32'hFFFF_FFFF, 3'b010, gap, CANCEL_NONE);
    script[index].kind = ITEM_RESET;
    script[index].cycles = cycles;
    return index;
  endfunction

  task automatic ahb_no_transfer();
    ahb_hsel <= 1'b0;
    other_hsel <= 1'b0;
    ahb_htrans <= 2'b00;
    ahb_hwrite <= 1'b0;
  endtask

  task automatic drive_item(input int index);
    ahb_hsel <= script[index].select && script[index].kind != ITEM_OTHER;
    other_hsel <= script[index].select && script[index].kind == ITEM_OTHER;
    other_wait_request <= (script[index].kind == ITEM_OTHER) ? script[index].cycles : 0;
    ahb_htrans <= script[index].trans;
    ahb_haddr <= script[index].address;
    ahb_hwrite <= script[index].write;
    ahb_hsize <= script[index].size;
  endtask

  // How a data phase that the bus has ended counts: the other slave's, or by its response
  function automatic int ended_result(int index, logic response);
    if (script[index].kind == ITEM_OTHER) return RESULT_OTHER;
    return (response === 1'b1) ? RESULT_ERROR : RESULT_OKAY;
  endfunction

  // Assert ahb_hresetn between edges for the item's edge count, and end the data phase it meets
  // The item's transfer is held on the bus for its lead edges before the reset, and a data
  // phase that ends during the lead makes the item meaningless.
  task automatic script_reset_item(input int index, inout int data_item);
    drive_item(index);
    for (int edges = 0; edges < script[index].lead; edges++) begin
      @(posedge ahb_hclk);
      if (ahb_hready === 1'b1) error($sformatf("bus script item %0d: the bus became ready before the reset", index));
      @(negedge ahb_hclk);
    end
    ahb_hresetn <= 1'b0;
    for (int edges = 0; edges < script[index].cycles; edges++) begin
      @(posedge ahb_hclk);
      if (edges == 0 && data_item >= 0) begin
        script_data[data_item] = bus_hrdata;
        if (ahb_hready !== 1'b1) script_result[data_item] = RESULT_CUT;
        else script_result[data_item] = ended_result(data_item, bus_hresp);
      end
      @(negedge ahb_hclk);
    end
    data_item = -1;
    ahb_hresetn <= 1'b1;
    ahb_no_transfer();
    control_shadow = '0;
    sticky_model = 2'b00;
    script_result[index] = RESULT_RESET;
  endtask

  // Run the script as a pipelined master that honours hready
  // Pins change at the falling edge and are sampled at the rising one. A waited data phase
  // holds the next address phase, which a CANCEL_AT_EDGE transfer turns into IDLE once the
  // first ERROR cycle has ended and a CANCEL_IN_CYCLE transfer within that cycle.
  task automatic run_script();
    int next;
    int address_item;
    int data_item;
    int idle_left;
    bit hold_idle;
    logic ready;
    logic response;
    logic [31:0] read_data;

    for (int i = 0; i < script_length; i++) begin
      script_result[i] = RESULT_PENDING;
      script_data[i] = 'x;
      script_waits[i] = 0;
    end
    next = 0;
    address_item = -1;
    data_item = -1;
    hold_idle = 1'b0;
    idle_left = (script_length > 0) ? script[0].gap : 0;
    @(negedge ahb_hclk);
    forever begin
      // Place the next item once the address bus is free and its gap has passed
      if (address_item < 0 && !hold_idle) begin
        while (next < script_length && idle_left == 0 && script[next].kind == ITEM_RESET) begin
          script_reset_item(next, data_item);
          next++;
          idle_left = (next < script_length) ? script[next].gap : 0;
        end
        if (next < script_length && idle_left == 0) begin
          drive_item(next);
          address_item = next;
          next++;
          idle_left = (next < script_length) ? script[next].gap : 0;
        end else begin
          ahb_no_transfer();
          if (idle_left > 0) idle_left--;
        end
      end
      hold_idle = 1'b0;
      if (address_item < 0 && data_item < 0 && next >= script_length) break;

      // Cancel within the first ERROR cycle, as a master that decodes hresp at once
      if (address_item >= 0 && script[address_item].cancel == CANCEL_IN_CYCLE) begin
        #(AHB_PERIOD_NS / 4.0);
        if (ahb_hreadyout === 1'b0 && ahb_hresp === 1'b1) begin
          script_result[address_item] = RESULT_CANCELLED;
          address_item = -1;
          ahb_no_transfer();
        end
      end

      @(posedge ahb_hclk);
      ready = ahb_hready;
      response = bus_hresp;
      read_data = bus_hrdata;

      // Return at the edge that ends the last data phase, as a single transfer always has
      if (ready === 1'b1 && address_item < 0 && next >= script_length) begin
        if (data_item >= 0) begin
          script_result[data_item] = ended_result(data_item, response);
          script_data[data_item] = read_data;
        end
        break;
      end

      @(negedge ahb_hclk);
      if (ready === 1'b1) begin
        if (data_item >= 0) begin
          script_result[data_item] = ended_result(data_item, response);
          script_data[data_item] = read_data;
        end
        data_item = -1;
        if (address_item >= 0) begin
          if (script[address_item].select && script[address_item].trans[1]) data_item = address_item;
          else script_result[address_item] = RESULT_NOT_TAKEN;
          address_item = -1;
        end
        if (data_item >= 0) ahb_hwdata <= script[data_item].data;
      end else begin
        if (data_item >= 0) script_waits[data_item]++;
        if (address_item >= 0 && script[address_item].cancel == CANCEL_AT_EDGE && response === 1'b1) begin
          script_result[address_item] = RESULT_CANCELLED;
          address_item = -1;
          ahb_no_transfer();
          hold_idle = 1'b1;
        end
      end
    end
  endtask

  initial begin : fabric_master
    int index;
    int result_item;
    forever begin
      wait (bus_served != bus_requests);
      result_item = 0;
      case (bus_kind)
        BUS_READ, BUS_WRITE: begin
          script_length = 0;
          index = script_transfer(bus_address, bus_kind == BUS_WRITE, bus_data, bus_size, 0, CANCEL_NONE);
          script[index].select = bus_select;
          script[index].trans = bus_trans;
        end
        BUS_WRITE_THEN_READ: begin
          script_length = 0;
          index = script_transfer(bus_address, 1'b1, bus_data, 3'b010, 0, CANCEL_NONE);
          result_item = script_transfer(bus_address, 1'b0, '0, 3'b010, 0, CANCEL_NONE);
        end
        BUS_RESET_WRITE_FIRST, BUS_RESET_READ_FIRST: begin
          // Reset, then a transfer in the first cycle after release and a second one pipelined behind it
          script_length = 0;
          index = script_reset(bus_cycles, 0, ADDR_FRAME_ROWS, 1'b0);
          script[index].select = 1'b0;
          script[index].trans = 2'b00;
          if (bus_kind == BUS_RESET_WRITE_FIRST) begin
            index = script_transfer(ADDR_FRAME_ROWS, 1'b1, bus_data, 3'b010, 0, CANCEL_NONE);
            result_item = script_transfer(ADDR_ID, 1'b0, '0, 3'b010, 0, CANCEL_NONE);
          end else begin
            result_item = script_transfer(ADDR_FRAME_ROWS, 1'b0, '0, 3'b010, 0, CANCEL_NONE);
            index = script_transfer(ADDR_PIXEL_SCALE, 1'b1, bus_data, 3'b010, 0, CANCEL_NONE);
          end
        end
        default: ;
      endcase
      run_script();
      if (script_length > 0) begin
        bus_result = script_data[result_item];
        bus_response = script_result[result_item];
      end
      bus_served++;
    end
  end

  function automatic string result_name(int result);
    case (result)
      RESULT_PENDING: return "no end";
      RESULT_OKAY: return "OKAY";
      RESULT_ERROR: return "ERROR";
      RESULT_CANCELLED: return "cancelled";
      RESULT_CUT: return "cut by reset";
      RESULT_NOT_TAKEN: return "not taken";
      RESULT_OTHER: return "the other slave's";
      default: return "reset";
    endcase
  endfunction

  function automatic void expect_response(input logic [11:0] address, input bit write, input int result);
    int listed;
    listed = (listed_response(address, write) == RESPONSE_ERROR) ? RESULT_ERROR : RESULT_OKAY;
    if (result != listed) error($sformatf("%s ended %s, expected %s", transfer_name(address, write),
                                          result_name(result), result_name(listed)));
  endfunction

  task automatic ahb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bus_request(BUS_WRITE, address, data, unused);
    expect_response(address, 1'b1, bus_response);
    note_write(address, data);
  endtask

  task automatic ahb_read(input logic [11:0] address, output logic [31:0] data);
    bus_request(BUS_READ, address, '0, data);
    expect_response(address, 1'b0, bus_response);
    if ($isunknown(data)) error($sformatf("unknown bits in read data %h from 0x%03h", data, address));
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] value, input string what);
    logic [31:0] data;
    ahb_read(address, data);
    if (data !== value) error($sformatf("%s: read 0x%08h from 0x%03h, expected 0x%08h", what, data, address, value));
  endtask

  task automatic poll_bit(input logic [11:0] address, input int position, input logic value, input string what);
    logic [31:0] data;
    for (int i = 0; i < POLL_LIMIT; i++) begin
      ahb_read(address, data);
      if (data[position] === value) return;
    end
    error($sformatf("time-out waiting for %s (bit %0d of 0x%03h to read %0d)", what, position, address, value));
    finish_run();
  endtask

  // ---------------------------------------------------------------------------
  // Figure source

  task automatic send_figure(input logic [127:0] word, input int index);
    int waited;
    waited = 0;
    @(negedge core_clk);
    fig_valid <= 1'b1;
    fig_data <= word;
    do begin
      @(posedge core_clk);
      if (ready_low_left == 0) waited++;
      if (waited > FIGURE_TIMEOUT) begin
        error($sformatf("fig_ready low for %0d cycles at case command %0d", FIGURE_TIMEOUT, index));
        finish_run();
      end
    end while (fig_ready !== 1'b1);
  endtask

  // Hold the figure stream idle for a number of edges
  task automatic figure_idle(input int cycles);
    @(negedge core_clk);
    fig_valid <= 1'b0;
    repeat (cycles) @(posedge core_clk);
  endtask

  // Gaps between figures: short ones often, and now and then a pause long enough to drain the back end
  task automatic figure_gap(input bit long_pause);
    logic [31:0] draw;
    int cycles;
    if (!figure_pauses) return;
    draw = next_random(figure_random_state);
    cycles = 0;
    if (long_pause || draw[4:0] == 5'd0) cycles = 150 + int'(draw[15:8]) * 3;
    else if (draw[6:5] == 2'd0) cycles = 1 + int'(draw[9:8]);
    if (cycles > 0) figure_idle(cycles);
  endtask

  // ---------------------------------------------------------------------------
  // Register behaviour

  // Write with chosen select, transfer type and size, then restore the ordinary ones
  task automatic ahb_write_odd(input logic [11:0] address, input logic [31:0] data,
                               input logic select, input logic [1:0] trans, input logic [2:0] size);
    logic [31:0] unused;
    bus_select = select;
    bus_trans = trans;
    bus_size = size;
    bus_request(BUS_WRITE, address, data, unused);
    bus_select = 1'b1;
    bus_trans = 2'b10;
    bus_size = 3'b010;
  endtask

  // Reset values, access filtering, clamps and the read directly behind a write
  task automatic register_checks();
    logic [31:0] data;
    note("register reset values and access rules");
    expect_register(ADDR_ID, 32'h0001_0100 | 32'(lanes), "ID");
    expect_register(ADDR_CONTROL, 32'h0, "CONTROL after reset");
    expect_register(ADDR_STATUS, 32'h0000_0018, "STATUS after reset with the core unconfigured");
    expect_register(ADDR_PIXEL_SCALE, 32'h0000_0100, "PIXEL_SCALE after reset");
    for (int i = 0; i < 8; i++) expect_register(12'h020 + 12'(4 * i), 32'h0, "rule after reset");
    for (int i = 0; i < 4; i++) expect_register(ADDR_THRESHOLD_H + 12'(4 * i), 32'h0, "threshold after reset");
    for (int i = 0; i < 7; i++) expect_register(ADDR_ACCEPTED + 12'(4 * i), 32'h0, "counter after reset");
    expect_register(12'h0FC, 32'h0, "unmapped read, ERROR");
    expect_register(12'h014, 32'h0, "unmapped read, ERROR");

    // Transfers that must be ignored
    ahb_write(ADDR_FRAME_ROWS, 32'h0000_0040);
    ahb_write_odd(ADDR_FRAME_ROWS, 32'h0000_0041, 1'b0, 2'b10, 3'b010);
    ahb_write_odd(ADDR_FRAME_ROWS, 32'h0000_0042, 1'b1, 2'b00, 3'b010);
    ahb_write_odd(ADDR_FRAME_ROWS, 32'h0000_0043, 1'b1, 2'b01, 3'b010);
    ahb_write_odd(ADDR_FRAME_ROWS, 32'h0000_0044, 1'b1, 2'b10, 3'b000);
    ahb_write_odd(ADDR_FRAME_ROWS, 32'h0000_0045, 1'b1, 2'b10, 3'b001);
    expect_register(ADDR_FRAME_ROWS, 32'h0000_0040, "FRAME_ROWS after ignored transfers");
    ahb_write_odd(ADDR_FRAME_ROWS, 32'h0000_0046, 1'b1, 2'b11, 3'b010);
    expect_register(ADDR_FRAME_ROWS, 32'h0000_0046, "FRAME_ROWS after a SEQ write");
    ahb_write(ADDR_ID, 32'hFFFF_FFFF);
    expect_register(ADDR_ID, 32'h0001_0100 | 32'(lanes), "ID after a write, ERROR");
    ahb_write(12'h0FC, 32'hFFFF_FFFF);
    expect_register(12'h0FC, 32'h0, "unmapped read after an unmapped write, both ERROR");

    // Field widths and clamps
    ahb_write(ADDR_FRAME_ROWS, 32'h0);
    expect_register(ADDR_FRAME_ROWS, 32'h1, "FRAME_ROWS written 0");
    ahb_write(ADDR_FRAME_ROWS, 32'h0000_1FFF);
    expect_register(ADDR_FRAME_ROWS, 32'h0000_1000, "FRAME_ROWS written 8191");
    ahb_write(ADDR_FRAME_ROWS, 32'hFFFF_E00A);
    expect_register(ADDR_FRAME_ROWS, 32'h0000_000A, "FRAME_ROWS with high bits set");
    ahb_write(12'h02E, 32'hABCD_1234);
    expect_register(12'h02C, 32'h0000_1234, "RULE_WIDTH_A through an unaligned address");
    ahb_write(12'h02C, 32'h0);
    ahb_write(ADDR_CONTROL, 32'hFFFF_FFE1);
    expect_register(ADDR_CONTROL, 32'h0000_0001, "CONTROL after writing its unused bits");
    ahb_write(ADDR_CONTROL, 32'h0000_0010);
    expect_register(ADDR_CONTROL, 32'h0000_0010, "CONTROL discard bit");
    ahb_write(ADDR_CONTROL, 32'h0);

    // A read directly behind a write already shows it, after clamping
    bus_request(BUS_WRITE_THEN_READ, ADDR_FRAME_ROWS, 32'h0000_0077, data);
    if (data !== 32'h0000_0077) error($sformatf("FRAME_ROWS read 0x%08h directly behind a write of 0x77", data));
    bus_request(BUS_WRITE_THEN_READ, ADDR_FRAME_ROWS, 32'h0000_0000, data);
    if (data !== 32'h0000_0001) error($sformatf("FRAME_ROWS read 0x%08h directly behind a write of 0", data));
    bus_request(BUS_WRITE_THEN_READ, ADDR_CONTROL, 32'h0000_0011, data);
    if (data !== 32'h0000_0011) error($sformatf("CONTROL read 0x%08h directly behind a write of 0x11", data));
    ahb_write(ADDR_CONTROL, 32'h0);

    // Thresholds from the divider, on a few awkward values
    ahb_write(ADDR_PIXEL_SCALE, 32'h0);
    ahb_write(12'h020, 32'h1);
    ahb_write(12'h030, 32'h0);
    poll_bit(ADDR_STATUS, 3, 1'b1, "thresholds ready");
    expect_register(ADDR_THRESHOLD_H, 32'h0000_007F, "THRESHOLD_H with scale 0");
    ahb_write(ADDR_PIXEL_SCALE, 32'hFFFF_FFFF);
    ahb_write(12'h020, 32'h00FF);
    ahb_write(12'h028, 32'h0001);
    ahb_write(12'h03C, 32'h2000);
    ahb_read(ADDR_STATUS, data);
    if (data[3] !== 1'b0) error($sformatf("STATUS 0x%08h shows thresholds ready right after a rule write", data));
    poll_bit(ADDR_STATUS, 3, 1'b1, "thresholds ready");
    expect_register(ADDR_THRESHOLD_H, 32'h0000_0001, "THRESHOLD_H with rule 0xFF and scale 0xFFFF");
    expect_register(ADDR_THRESHOLD_D, 32'h0000_0001, "THRESHOLD_D with rule 1 and scale 0xFFFF");
    expect_register(ADDR_THRESHOLD_A, 32'h0000_1700, "THRESHOLD_A with space 0x2000 and scale 0xFFFF");
    ahb_write(ADDR_PIXEL_SCALE, 32'h0000_0001);
    poll_bit(ADDR_STATUS, 3, 1'b1, "thresholds ready");
    expect_register(ADDR_THRESHOLD_H, 32'h0000_007F, "THRESHOLD_H clamped to 127");
    expect_register(ADDR_THRESHOLD_D, 32'h0000_007F, "THRESHOLD_D clamped to 127");
    expect_register(ADDR_THRESHOLD_A, 32'h0000_7F00, "THRESHOLD_A clamped to 127");
    ahb_write(ADDR_PIXEL_SCALE, 32'h0000_0100);
    for (int i = 0; i < 8; i++) ahb_write(12'h020 + 12'(4 * i), 32'h0);
    poll_bit(ADDR_STATUS, 3, 1'b1, "thresholds ready");
  endtask

  // Sticky bits, their W1C, a snapshot with clear, and clearing the bits for good
  task automatic sticky_and_clear();
    logic [31:0] data;
    note("sticky bits and snapshot with clear");
    ahb_read(ADDR_STATUS, data);
    if (data[9:8] !== 2'b11) error($sformatf("STATUS 0x%08h: sticky bits not both set after rejects and a drop", data));
    ahb_write(ADDR_STATUS, 32'h0000_0300);
    ahb_read(ADDR_STATUS, data);
    if (data[9:8] !== 2'b00) error($sformatf("STATUS 0x%08h: sticky bits not cleared by writing 1", data));
    take_snapshot();
    ahb_read(ADDR_STATUS, data);
    if (data[9:8] !== 2'b11) error($sformatf("STATUS 0x%08h: sticky bits not set again by the next snapshot", data));

    // A snapshot with clear returns the counts just before the clear
    ahb_write(ADDR_CONTROL, control_shadow | CONTROL_SNAPSHOT | CONTROL_CLEAR);
    ahb_read(ADDR_CONTROL, data);
    if (data[3:2] !== 2'b11) error($sformatf("CONTROL 0x%08h does not show the snapshot and clear in flight", data));
    poll_bit(ADDR_STATUS, 1, 1'b1, "snapshot with clear");
    poll_bit(ADDR_CONTROL, 3, 1'b0, "clear to be acknowledged");
    sticky_model = 2'b11;
    expect_register(ADDR_ACCEPTED, last_counters[31:0], "FIGURES_ACCEPTED from the snapshot with clear");
    expect_register(ADDR_REJECTED, last_counters[63:32], "FIGURES_REJECTED from the snapshot with clear");
    expect_register(ADDR_DROPPED, last_counters[95:64], "FIGURES_DROPPED from the snapshot with clear");
    expect_register(ADDR_FRAMES, last_counters[127:96], "FRAMES from the snapshot with clear");
    expect_register(ADDR_RECORDS, 32'(bench_records), "RECORDS from the snapshot with clear");

    // A clear alone leaves the snapshot registers; then the bits clear for good
    ahb_write(ADDR_CONTROL, control_shadow | CONTROL_CLEAR);
    poll_bit(ADDR_CONTROL, 3, 1'b0, "clear to be acknowledged");
    expect_register(ADDR_ACCEPTED, last_counters[31:0], "FIGURES_ACCEPTED after a clear without snapshot");
    ahb_write(ADDR_STATUS, 32'h0000_0300);
    take_snapshot();
    for (int i = 0; i < 7; i++) expect_register(ADDR_ACCEPTED + 12'(4 * i), 32'h0, "counter after the clear");
    ahb_read(ADDR_STATUS, data);
    if (data[9:8] !== 2'b00) error($sformatf("STATUS 0x%08h: sticky bits set again after the clear and the write of 1", data));
    bench_records = 0;
    bench_stalls = 0;
  endtask

  // An apply with enable at 0 holds the figure input between frames
  task automatic enable_off_check();
    note("configuration with enable at 0");
    ahb_write(ADDR_CONTROL, CONTROL_APPLY);
    poll_bit(ADDR_STATUS, 0, 1'b1, "configuration applied");
    apply_in_flight = 1'b0;
    core_disabled = 1'b1;
    @(negedge core_clk);
    fig_valid <= 1'b1;
    fig_data <= {4'h1, 124'h0};
    repeat (300) @(posedge core_clk);
    core_disabled = 1'b0;
    ahb_write(ADDR_CONTROL, CONTROL_ENABLE | CONTROL_APPLY);
    send_figure({4'h1, 124'h0}, -1);
    figure_idle(0);
    poll_bit(ADDR_STATUS, 0, 1'b1, "configuration applied");
    apply_in_flight = 1'b0;

    // The empty frame still gives its rows
    repeat (3000) @(posedge core_clk);
    take_snapshot();
    expect_register(ADDR_FRAMES, last_counters[127:96] + 1, "FRAMES after an empty frame");
  endtask

  // ---------------------------------------------------------------------------
  // Resets

  task automatic check_core_reset_status(input string when);
    logic [31:0] data;
    ahb_read(ADDR_STATUS, data);
    if (data[4] !== 1'b1) error($sformatf("%s: STATUS 0x%08h does not show the core not ready", when, data));
    if (data[0] !== 1'b0) error($sformatf("%s: STATUS 0x%08h still shows the configuration applied", when, data));
    if (data[1] !== 1'b0) error($sformatf("%s: STATUS 0x%08h still shows the snapshot current", when, data));
  endtask

  // Assert core_rst_n between edges and release it just after an ahb_hclk edge,
  // so that the optional STATUS read has its address phase in the first fabric cycle after release
  task automatic pulse_core_reset(input int cycles, input bit access_after);
    @(negedge core_clk);
    #(core_period_ns * 0.3);
    core_rst_n = 1'b0;
    note($sformatf("core reset asserted for %0d cycles", cycles));
    repeat (cycles) @(posedge core_clk);
    @(posedge ahb_hclk);
    #0.3;
    core_rst_n = 1'b1;
    if (access_after) check_core_reset_status("first fabric cycle after core reset");
  endtask

  // Release ahb_hresetn with a transfer in the first cycle and a second one pipelined behind it
  task automatic pulse_ahb_reset(input int cycles, input bit write_first);
    logic [31:0] data;
    note($sformatf("fabric reset asserted for %0d cycles", cycles));
    bus_cycles = cycles;
    control_shadow = '0;
    sticky_model = 2'b00;
    if (write_first) begin
      bus_request(BUS_RESET_WRITE_FIRST, ADDR_FRAME_ROWS, 32'h0000_0123, data);
      if (data[31:16] !== 16'h0001) error($sformatf("ID read 0x%08h behind the first write after fabric reset", data));
      expect_register(ADDR_FRAME_ROWS, 32'h0000_0123, "write in the first cycle after fabric reset");
    end else begin
      bus_request(BUS_RESET_READ_FIRST, ADDR_PIXEL_SCALE, 32'h0000_0200, data);
      if (data !== 32'h0000_1000) error($sformatf("FRAME_ROWS read 0x%08h in the first cycle after fabric reset", data));
      expect_register(ADDR_PIXEL_SCALE, 32'h0000_0200, "write behind the first read after fabric reset");
      expect_register(ADDR_ACCEPTED, 32'h0, "snapshot register after fabric reset");
    end
  endtask

  // Assert core_rst_n before the first core_clk edge
  // The synchronizer's flops, and so fig_ready and vio_valid, are unknown until the second
  // edge that samples it low.
  task automatic power_up(input bit first_cycle_access);
    ahb_hresetn = 1'b0;
    #0.1;
    core_rst_n = 1'b0;
    repeat (4) @(posedge ahb_hclk);
    if (first_cycle_access) begin
      pulse_ahb_reset(1, 1'b1);
    end else begin
      @(negedge ahb_hclk);
      ahb_hresetn <= 1'b1;
    end
    @(negedge core_clk);
    #(core_period_ns * 0.3);
    core_rst_n = 1'b1;
    repeat (4) @(posedge core_clk);
  endtask

  // ---------------------------------------------------------------------------
  // Case commands


  task automatic apply_and_wait(input logic [31:0] control);
    logic [31:0] data;
    ahb_write(ADDR_CONTROL, control);
    ahb_read(ADDR_STATUS, data);
    if (data[0] !== 1'b0) error($sformatf("STATUS 0x%08h shows the configuration applied right after an apply", data));
    poll_bit(ADDR_STATUS, 0, 1'b1, "configuration applied");
    apply_in_flight = 1'b0;
  endtask

  task automatic drain(input int target, input int index);
    int idle;
    int last;
    idle = 0;
    last = matched;
    if (target > expected_total) begin
      if (inject_error == 0) error($sformatf("case command %0d drains %0d records, but %0d are expected in all",
                                             index, target, expected_total));
      target = expected_total;
    end
    while (matched < target) begin
      @(posedge core_clk);
      if (matched != last || ready_low_left > 0) begin
        last = matched;
        idle = 0;
      end else if (++idle > DRAIN_TIMEOUT) begin
        error($sformatf("drain at case command %0d: %0d of %0d records arrived, none for %0d cycles",
                        index, matched, target, DRAIN_TIMEOUT));
        report_missing();
        finish_run();
      end
    end
  endtask

  function automatic void report_missing();
    int shown;
    shown = 0;
    foreach (expected_count[key]) begin
      if (expected_count[key] > 0 && shown < 8) begin
        $display("  missing %s", describe(key));
        shown++;
      end
    end
  endfunction

  task automatic expect_thresholds(input logic [127:0] payload);
    for (int direction = 0; direction < 4; direction++) begin
      expect_register(ADDR_THRESHOLD_H + 12'(4 * direction), payload[32 * direction +: 32],
                      $sformatf("THRESHOLD register %0d", direction));
    end
  endtask

  // The fabric's sticky bits are set by snapshots whose counts show a reject or a drop,
  // and cleared only by writing 1 or by a fabric reset
  task automatic take_snapshot();
    logic [31:0] data;
    logic [31:0] rejected;
    logic [31:0] dropped;
    ahb_write(ADDR_CONTROL, control_shadow | CONTROL_SNAPSHOT);
    ahb_read(ADDR_STATUS, data);
    if (data[1] !== 1'b0) error($sformatf("STATUS 0x%08h shows the snapshot current right after a request", data));
    poll_bit(ADDR_STATUS, 1, 1'b1, "snapshot current");
    ahb_read(ADDR_REJECTED, rejected);
    ahb_read(ADDR_DROPPED, dropped);
    sticky_model |= {dropped != 0, rejected != 0};
    ahb_read(ADDR_STATUS, data);
    if (data[9:8] !== sticky_model) begin
      error($sformatf("STATUS 0x%08h: sticky bits should read %b after a snapshot of %0d rejected and %0d dropped",
                      data, sticky_model, rejected, dropped));
    end
  endtask

  // Snapshot and compare; the stream counters too when nothing has moved since a drain
  task automatic expect_counters(input logic [127:0] payload, input bit settled);
    logic [31:0] status;
    take_snapshot();
    expect_register(ADDR_ACCEPTED, payload[31:0], "FIGURES_ACCEPTED");
    expect_register(ADDR_REJECTED, payload[63:32], "FIGURES_REJECTED");
    expect_register(ADDR_DROPPED, payload[95:64], "FIGURES_DROPPED");
    expect_register(ADDR_FRAMES, payload[127:96], "FRAMES");
    if (settled && !counters_cleared) begin
      expect_register(ADDR_RECORDS, 32'(bench_records), "RECORDS");
      expect_register(ADDR_STALL_CYCLES, 32'(bench_stalls), "STALL_CYCLES");
      if (drain_rows >= 0) expect_register(ADDR_ROWS, 32'(drain_rows), "ROWS");
    end
    ahb_read(ADDR_STATUS, status);
    if (settled && last_figure_eof && status[2] !== 1'b0) error($sformatf("STATUS 0x%08h: busy after the last frame drained", status));
    last_counters = payload;
    have_counters = 1'b1;
  endtask

  // Snapshot the row and frame counts while a commanded hold keeps the back end in a row
  task automatic expect_held_counts(input logic [127:0] payload, input int index);
    int waited;
    waited = 0;
    while (ready_low_left == 0) begin
      @(posedge core_clk);
      if (++waited > DRAIN_TIMEOUT) begin
        error($sformatf("case command %0d: the vio_ready hold did not start", index));
        finish_run();
      end
    end
    repeat (300) @(posedge core_clk);
    take_snapshot();
    if (ready_low_left == 0) error($sformatf("case command %0d: the vio_ready hold ended before its snapshot", index));
    expect_register(ADDR_FRAMES, payload[31:0], "FRAMES while the last row is held");
    expect_register(ADDR_ROWS, payload[63:32], "ROWS while the last row is held");
  endtask

  // A snapshot inside an open frame shows the core busy
  task automatic busy_check();
    logic [31:0] data;
    take_snapshot();
    ahb_read(ADDR_STATUS, data);
    if (data[2] !== 1'b1) error($sformatf("STATUS 0x%08h: snapshot inside an open frame does not show the core busy", data));
  endtask

  // Figure index, counted over figure commands, of the middle figure between two command positions
  function automatic int middle_figure(int first, int last);
    int figures [$];
    for (int i = first; i < last; i++) if (stim[i][135:128] == CMD_FIGURE) figures.push_back(i);
    return (figures.size() == 0) ? -1 : figures[figures.size() / 2];
  endfunction

  function automatic int end_index();
    for (int i = 0; i < STIM_DEPTH; i++) if (stim[i][135:128] == CMD_END) return i;
    return STIM_DEPTH - 1;
  endfunction

  function automatic bit is_eof(logic [135:0] line);
    return line[135:128] == CMD_FIGURE && line[127:124] == 4'h1;
  endfunction

  // Run one case file, with an optional reset placed into it
  task automatic run_case(input string name, input int inject);
    int index;
    int inject_index;
    int interrupted_frame;
    int last_config;
    int kept_from;
    int first_kept;
    bit long_pause [int];
    bit busy_checked;
    logic [127:0] deferred_thresholds;
    bit thresholds_deferred;
    logic [7:0] command;
    logic [127:0] payload;
    bit after_drain;

    load_stimulus(name);
    load_expected(name, 0);
    note($sformatf("running case %s", name));
    inject_index = -1;
    interrupted_frame = -1;
    kept_from = -1;
    first_kept = -1;
    thresholds_stale = 1'b0;
    drain_rows = -1;
    after_drain = 1'b0;
    last_figure_eof = 1'b0;
    busy_checked = 1'b0;
    thresholds_deferred = 1'b0;

    // Apply a configuration of zero rules without waiting, so that the case's own apply
    // meets an apply still pending or in its handshake, and the divider still running
    if (inject == INJECT_EARLY_APPLY) begin
      note("apply right after the rule writes, behind an apply still in flight");
      for (int i = 0; i < 8; i++) ahb_write(12'h020 + 12'(4 * i), 32'h0);
      ahb_write(ADDR_CONTROL, CONTROL_ENABLE | CONTROL_APPLY);
    end

    // Place a mid-traffic reset in the middle of the figures after the last configuration
    if (inject == INJECT_AHB_RESET_MIDFRAME) begin
      last_config = 0;
      for (int i = 0; i < end_index(); i++) begin
        if (stim[i][135:128] inside {CMD_WRITE, CMD_APPLY, CMD_WAIT_THRESHOLDS, CMD_EXPECT_THRESHOLDS}) last_config = i;
      end
      inject_index = middle_figure(last_config, end_index());
    end

    // Place a core reset in the middle of the second frame
    if (inject == INJECT_CORE_RESET_MIDFRAME) begin
      int eofs [$];
      for (int i = 0; i < end_index(); i++) if (is_eof(stim[i])) eofs.push_back(i);
      if (eofs.size() >= 3) begin
        inject_index = middle_figure(eofs[0] + 1, eofs[1]);
        interrupted_frame = 1;
        kept_from = eofs[1] + 1;
      end
    end

    // Pause in the middle of every frame and before every end-of-frame word
    if (figure_pauses) begin
      int frame_start;
      int middle;
      frame_start = 0;
      for (int i = 0; i < end_index(); i++) begin
        if (is_eof(stim[i])) begin
          middle = middle_figure(frame_start, i);
          if (middle >= 0 && middle != i) long_pause[middle] = 1'b1;
          if (i > 0 && stim[i - 1][135:128] == CMD_FIGURE) long_pause[i - 1] = 1'b1;
          frame_start = i + 1;
        end
      end
      note($sformatf("%0d planned pauses besides the random ones", long_pause.num()));
    end
    if (inject inside {INJECT_AHB_RESET_MIDFRAME, INJECT_CORE_RESET_MIDFRAME} && inject_index < 0) begin
      error($sformatf("case %s has no place for the reset", name));
      finish_run();
    end

    index = 0;
    forever begin
      command = stim[index][135:128];
      payload = stim[index][127:0];
      if ($isunknown(stim[index])) begin
        error($sformatf("case %s command %0d unreadable", name, index));
        finish_run();
      end
      if (command == CMD_END) break;
      case (command)
        CMD_FIGURE: begin
          send_figure(payload, index);
          figures_since_drain = 1'b1;
          last_figure_eof = (payload[127:124] == 4'h1);
          if (long_pause.exists(index) && !busy_checked && !last_figure_eof) begin
            figure_idle(0);
            busy_check();
            busy_checked = 1'b1;
          end
          figure_gap(long_pause.exists(index));
        end
        CMD_WRITE: begin
          figure_idle(0);
          ahb_write(payload[43:32], payload[31:0]);
          if (payload[43:32] >= 12'h010 && payload[43:32] <= 12'h03C) thresholds_stale = 1'b0;
        end
        CMD_APPLY: begin
          figure_idle(0);
          if (inject == INJECT_CORE_RESET_AT_APPLY) begin
            // Reset the core while the apply crosses, then apply again as the interface asks
            ahb_write(ADDR_CONTROL, payload[31:0]);
            pulse_core_reset(24, 1'b1);
            poll_bit(ADDR_CONTROL, 1, 1'b0, "apply handshake to end after core reset");
            inject = INJECT_NONE;
            apply_and_wait(payload[31:0]);
          end else if (inject == INJECT_AHB_RESET_AT_APPLY) begin
            // Reset the fabric while the apply crosses, then start the case again
            ahb_write(ADDR_CONTROL, payload[31:0]);
            @(posedge ahb_hclk);
            pulse_ahb_reset(3, 1'b1);
            inject = INJECT_NONE;
            note("case restarted after the fabric reset");
            index = 0;
            continue;
          end else if (inject == INJECT_EARLY_APPLY) begin
            // The apply waits for the divider, so it is seen applied only with the thresholds ready
            ahb_write(ADDR_CONTROL, payload[31:0]);
            for (int i = 0; i < POLL_LIMIT; i++) begin
              logic [31:0] data;
              ahb_read(ADDR_STATUS, data);
              if (data[0] === 1'b1) begin
                if (data[3] !== 1'b1) error($sformatf("STATUS 0x%08h: configuration applied while the divider runs", data));
                break;
              end
              if (i == POLL_LIMIT - 1) begin
                error("time-out waiting for the apply written right after the rules");
                finish_run();
              end
            end
            apply_in_flight = 1'b0;
            if (thresholds_deferred) expect_thresholds(deferred_thresholds);
            inject = INJECT_NONE;
          end else begin
            apply_and_wait(payload[31:0]);
          end
        end
        CMD_WAIT: begin
          figure_idle(int'(payload[31:0]));
        end
        CMD_WAIT_THRESHOLDS: begin
          figure_idle(0);
          if (inject != INJECT_EARLY_APPLY) poll_bit(ADDR_STATUS, 3, 1'b1, "thresholds ready");
        end
        CMD_EXPECT_THRESHOLDS: begin
          figure_idle(0);
          if (inject == INJECT_EARLY_APPLY) begin
            deferred_thresholds = payload;
            thresholds_deferred = 1'b1;
          end else if (thresholds_stale) begin
            note("thresholds not compared: registers were reset since the rules were written");
          end else begin
            expect_thresholds(payload);
          end
        end
        CMD_DRAIN: begin
          figure_idle(0);
          drain((first_kept >= 0) ? expected_total : int'(payload[31:0]), index);
          drain_rows = (first_kept >= 0) ? -1 : int'(payload[63:32]);
          figures_since_drain = 1'b0;
          after_drain = 1'b1;
        end
        CMD_READY_LOW: begin
          ready_low_request = int'(payload[31:0]);
        end
        CMD_APPLY_NOWAIT: begin
          figure_idle(0);
          ahb_write(ADDR_CONTROL, payload[31:0]);
        end
        CMD_EXPECT_HELD_COUNTS: begin
          figure_idle(0);
          expect_held_counts(payload, index);
        end
        CMD_EXPECT_COUNTERS: begin
          figure_idle(0);
          if (first_kept >= 0) expect_counters_after_discard(first_kept, payload, after_drain && !figures_since_drain);
          else expect_counters(payload, after_drain && !figures_since_drain);
        end
        default: begin
          error($sformatf("case %s command %0d: unknown command 0x%02h", name, index, command));
          finish_run();
        end
      endcase

      // Mid-traffic resets
      if (index == inject_index && inject == INJECT_AHB_RESET_MIDFRAME) begin
        figure_idle(0);
        pulse_ahb_reset(3, 1'b1);
        thresholds_stale = 1'b1;
      end
      if (index == inject_index && inject == INJECT_CORE_RESET_MIDFRAME) begin
        figure_idle(0);
        pulse_core_reset(24, 1'b1);
        // The rest of the interrupted frame is discarded, and later frames count from 0
        load_expected(name, interrupted_frame + 1);
        first_kept = kept_from;
        hold_figure_unconfigured(stim[index + 1][127:0]);
        apply_and_wait(control_shadow | CONTROL_ENABLE | CONTROL_DISCARD | CONTROL_APPLY);
      end
      index++;
    end

    figure_idle(0);
    drain(expected_total, index);
    repeat (200) @(posedge core_clk);
    foreach (expected_count[key]) begin
      if (expected_count[key] > 0) begin
        error($sformatf("case %s ended with %0d of %0d records", name, matched, expected_total));
        report_missing();
        break;
      end
    end
    note($sformatf("case %s done: %0d records matched", name, matched));
  endtask

  // Offer a figure from the first cycle after core reset; it must wait for a configuration
  task automatic hold_figure_unconfigured(input logic [127:0] word);
    @(negedge core_clk);
    fig_valid <= 1'b1;
    fig_data <= word;
    repeat (200) @(posedge core_clk);
    figure_idle(0);
  endtask

  // Counters after a core reset: only the frames after the discarded one count
  task automatic expect_counters_after_discard(input int first_kept, input logic [127:0] payload, input bit settled);
    logic [127:0] expected;
    int trapezoids;
    int frames;
    trapezoids = 0;
    frames = 0;
    for (int i = first_kept; i < end_index(); i++) begin
      if (stim[i][135:128] == CMD_FIGURE && stim[i][127:124] == 4'h0) trapezoids++;
      if (is_eof(stim[i])) frames++;
    end
    if (payload[63:32] != 0 || payload[95:64] != 0) begin
      note("counters not compared after the discard: the case rejects or drops figures");
      return;
    end
    expected = {32'(frames), 32'h0, 32'h0, 32'(trapezoids)};
    drain_rows = -1;
    expect_counters(expected, settled);
  endtask

  // ---------------------------------------------------------------------------
  // Reset run

  task automatic snapshot_resets();
    logic [31:0] counts_before [4];
    logic [31:0] counts_after [4];
    bit all_zero;
    bit all_before;

    // Fabric reset while a snapshot crosses; the next snapshot still returns the counts
    note("fabric reset during a snapshot");
    ahb_write(ADDR_CONTROL, control_shadow | CONTROL_SNAPSHOT);
    pulse_ahb_reset(3, 1'b0);
    if (have_counters) expect_counters(last_counters, 1'b1);
    else take_snapshot();

    // Core reset while a snapshot crosses; it ends, and a new snapshot counts from the reset
    note("core reset during a snapshot");
    for (int i = 0; i < 4; i++) ahb_read(ADDR_ACCEPTED + 12'(4 * i), counts_before[i]);
    ahb_write(ADDR_CONTROL, control_shadow | CONTROL_SNAPSHOT);
    pulse_core_reset(24, 1'b1);
    poll_bit(ADDR_CONTROL, 2, 1'b0, "snapshot handshake to end after core reset");
    all_zero = 1'b1;
    all_before = 1'b1;
    for (int i = 0; i < 4; i++) begin
      ahb_read(ADDR_ACCEPTED + 12'(4 * i), counts_after[i]);
      if (counts_after[i] != 0) all_zero = 1'b0;
      if (counts_after[i] != counts_before[i]) all_before = 1'b0;
    end
    if (!all_zero && !all_before) error("snapshot in flight at core reset returned mixed counts");
    take_snapshot();
    for (int i = 0; i < 7; i++) expect_register(ADDR_ACCEPTED + 12'(4 * i), 32'h0, "counter after core reset");
    have_counters = 1'b0;
  endtask

  // Steps of the reset run, each ending in a case run
  localparam int RESET_PHASES = 5;

  task automatic prepare_reset_phase(input int phase, output string name, output int inject);
    case (phase)
      0: begin
        // Power-up already released both resets with an access in the first fabric cycle
        note("figure offered from the first core cycle with no configuration");
        hold_figure_unconfigured({4'h1, 124'h0});
        check_core_reset_status("after power-up");
        register_checks();
        note("fabric reset alone in mid-traffic");
        name = traffic_case;
        inject = INJECT_AHB_RESET_MIDFRAME;
      end
      1: begin
        note("core reset alone in mid-traffic, the rest of the frame discarded");
        pulse_core_reset(8, 1'b0);
        name = traffic_case;
        inject = INJECT_CORE_RESET_MIDFRAME;
      end
      2: begin
        note("core reset during an apply");
        name = short_case;
        inject = INJECT_CORE_RESET_AT_APPLY;
      end
      3: begin
        note("fabric reset during an apply");
        pulse_core_reset(8, 1'b0);
        name = short_case;
        inject = INJECT_AHB_RESET_AT_APPLY;
      end
      default: begin
        snapshot_resets();
        note("clean case after the resets");
        name = short_case;
        inject = INJECT_NONE;
      end
    endcase
  endtask

  // ---------------------------------------------------------------------------
  // Row time from the word stamps: word 0 of a row, inferred from any word of it

  function automatic void report_row_time();
    longint previous_key;
    longint previous_start;
    longint span_cycles;
    longint span_rows;
    int worst;
    int worst_within_rate;
    int row;
    int previous_row;
    int per_row;
    int limit;
    bit first;
    limit = 2048 / lanes;
    first = 1'b1;
    span_cycles = 0;
    span_rows = 0;
    worst = -1;
    worst_within_rate = -1;
    foreach (row_start[key]) begin
      row = int'(key & 4095);
      if (!first && (key >> 13) == (previous_key >> 13)) begin
        previous_row = int'(previous_key & 4095);
        span_cycles += row_start[key] - previous_start;
        span_rows += row - previous_row;
        per_row = int'((row_start[key] - previous_start + row - previous_row - 1) / (row - previous_row));
        if (per_row > worst) worst = per_row;
        if (row_report && per_row > limit) begin
          note($sformatf("rows %0d to %0d of frame %0d: %0d cycles a row, %0d and %0d records", previous_row, row,
                         key >> 13, per_row, row_records_of(int'((key >> 13) % 64), previous_row),
                         row_records_of(int'((key >> 13) % 64), row)));
        end
        if (rows_within_rate(int'((key >> 13) % 64), previous_row, row)) begin
          if (per_row > worst_within_rate) worst_within_rate = per_row;
          if (check_row_time && per_row > limit) begin
            error($sformatf("rows %0d to %0d of frame %0d took %0d cycles a row (limit %0d)",
                            previous_row, row, key >> 13, per_row, limit));
          end
        end
      end
      first = 1'b0;
      previous_key = key;
      previous_start = row_start[key];
    end
    if (span_rows == 0) begin
      if (check_row_time || print_figures) error("no two rows of one frame carried records, so row time was not measured");
      return;
    end
    note($sformatf("row time: %0d cycles over %0d rows, %.2f a row; worst %0d, worst within the record-rate condition %0d",
                   span_cycles, span_rows, real'(span_cycles) / real'(span_rows), worst, worst_within_rate));
    if (print_figures) $display("FIGURE row_cycles %0d", (span_cycles + span_rows - 1) / span_rows);
  endfunction

  function automatic void report_latency();
    if (ready_mode != READY_HIGH) return;
    note($sformatf("first-record latency: worst %0d cycles over %0d words, %0d in rows beyond the record-rate condition",
                   latency_worst, latency_words, latency_worst_dense));
    if (print_figures) begin
      if (latency_worst < 0) error("no first record measured, so latency was not measured");
      else $display("FIGURE record_latency_cycles %0d", latency_worst);
    end
  endfunction

  // ---------------------------------------------------------------------------
  // ERROR responses

  localparam logic [11:0] MAPPED_OFFSETS [24] = '{
    12'h000, 12'h004, 12'h008, 12'h00C, 12'h010,
    12'h020, 12'h024, 12'h028, 12'h02C, 12'h030, 12'h034, 12'h038, 12'h03C,
    12'h040, 12'h044, 12'h048, 12'h04C,
    12'h080, 12'h084, 12'h088, 12'h08C, 12'h090, 12'h094, 12'h098};
  localparam logic [11:0] WRITABLE_OFFSETS [12] = '{
    12'h004, 12'h008, 12'h00C, 12'h010,
    12'h020, 12'h024, 12'h028, 12'h02C, 12'h030, 12'h034, 12'h038, 12'h03C};
  localparam logic [11:0] READ_ONLY_OFFSETS [12] = '{
    12'h000, 12'h040, 12'h044, 12'h048, 12'h04C,
    12'h080, 12'h084, 12'h088, 12'h08C, 12'h090, 12'h094, 12'h098};

  // First and last word of each unmapped range, their neighbours, and the top half's aliases
  localparam logic [11:0] UNMAPPED_EDGES [16] = '{
    12'h014, 12'h018, 12'h01C, 12'h050, 12'h054, 12'h07C, 12'h09C, 12'h0A0,
    12'h0FC, 12'h100, 12'h400, 12'h7FC, 12'h800, 12'h804, 12'h880, 12'hFFC};

  localparam logic [31:0] STATUS_SETTLED = 32'h0000_030B;
  localparam logic [31:0] CONTROL_SETTLED = 32'h0000_0011;

  logic [31:0] error_random_state = 32'h1;
  logic [31:0] golden [24];
  longint error_transfers_expected = 0;
  int error_script_faults = 0;

  // Byte lanes of a transfer size, which the slave ignores
  function automatic logic [11:0] sized_address(logic [11:0] offset, logic [2:0] size);
    logic [31:0] draw;
    draw = next_random(error_random_state);
    case (size)
      3'b000: return {offset[11:2], draw[1:0]};
      3'b001: return {offset[11:2], draw[1], 1'b0};
      default: return {offset[11:2], 2'b00};
    endcase
  endfunction

  function automatic logic [2:0] random_size();
    logic [31:0] draw;
    draw = next_random(error_random_state);
    return (draw[1:0] == 2'd3) ? 3'b010 : 3'(draw[1:0]);
  endfunction

  function automatic int mapped_index(logic [11:0] address);
    for (int i = 0; i < 24; i++) if (MAPPED_OFFSETS[i] == {address[11:2], 2'b00}) return i;
    return -1;
  endfunction

  // Run the script and compare each transfer with its expected result and read data
  int script_expected [SCRIPT_DEPTH];
  logic [31:0] script_expected_data [SCRIPT_DEPTH];

  function automatic void expect_item(int index, int result, logic [31:0] data);
    script_expected[index] = result;
    script_expected_data[index] = data;
  endfunction

  // Expect the listed response, and for an OKAY read the golden value
  function automatic int script_listed(input logic [11:0] address, input bit write, input logic [31:0] data,
                                       input logic [2:0] size, input int gap, input int cancel);
    int index;
    int listed;
    index = script_transfer(address, write, data, size, gap, cancel);
    listed = (listed_response(address, write) == RESPONSE_ERROR) ? RESULT_ERROR : RESULT_OKAY;
    expect_item(index, listed, (listed == RESULT_ERROR || write) ? 32'h0 : golden[mapped_index(address)]);
    return index;
  endfunction

  task automatic run_checked_script(input string what);
    logic [31:0] unused;
    for (int i = 0; i < script_length; i++) begin
      if (script_expected[i] == RESULT_ERROR) error_transfers_expected++;
    end
    bus_request(BUS_SCRIPT, '0, '0, unused);
    for (int i = 0; i < script_length; i++) begin
      string name;
      name = (script[i].kind == ITEM_RESET) ? "fabric reset" : transfer_name(script[i].address, script[i].write);
      if (script_result[i] != script_expected[i]) begin
        error($sformatf("%s, item %0d (%s, size %0d): %s, expected %s", what, i, name, script[i].size,
                        result_name(script_result[i]), result_name(script_expected[i])));
        error_script_faults++;
      end else if (script_result[i] inside {RESULT_OKAY, RESULT_ERROR} && !script[i].write
                   && script_data[i] !== script_expected_data[i]) begin
        error($sformatf("%s, item %0d (%s): read 0x%08h, expected 0x%08h", what, i, name, script_data[i],
                        script_expected_data[i]));
        error_script_faults++;
      end else if (script_result[i] inside {RESULT_OKAY, RESULT_ERROR}
                   && script_waits[i] != ((script_result[i] == RESULT_ERROR) ? 1 : 0)) begin
        error($sformatf("%s, item %0d (%s): %0d wait cycles in an %s response", what, i, name, script_waits[i],
                        result_name(script_result[i])));
        error_script_faults++;
      end
    end
    script_length = 0;
  endtask

  // Follow a transfer with reads of STATUS and CONTROL, which show every side effect of a write
  function automatic void add_side_effect_reads();
    int index;
    index = script_transfer(ADDR_STATUS, 1'b0, '0, 3'b010, 0, CANCEL_NONE);
    expect_item(index, RESULT_OKAY, golden[mapped_index(ADDR_STATUS)]);
    index = script_transfer(ADDR_CONTROL, 1'b0, '0, 3'b010, 0, CANCEL_NONE);
    expect_item(index, RESULT_OKAY, golden[mapped_index(ADDR_CONTROL)]);
  endfunction

  task automatic read_golden(input string what);
    int index;
    script_length = 0;
    for (int i = 0; i < 24; i++) begin
      index = script_transfer(MAPPED_OFFSETS[i], 1'b0, '0, 3'b010, 0, CANCEL_NONE);
      expect_item(index, RESULT_OKAY, golden[i]);
    end
    run_checked_script(what);
  endtask

  // Register values after both resets, with the core unconfigured
  function automatic void golden_reset_values();
    for (int i = 0; i < 24; i++) golden[i] = 32'h0;
    golden[0] = 32'h0001_0100 | 32'(lanes);
    golden[mapped_index(ADDR_STATUS)] = 32'h0000_0018;
    golden[mapped_index(ADDR_FRAME_ROWS)] = 32'h0000_1000;
    golden[mapped_index(ADDR_PIXEL_SCALE)] = 32'h0000_0100;
  endfunction

  // Check the error table itself: 24 offsets take reads and 12 take writes
  task automatic error_table_check();
    int read_errors;
    int write_errors;
    read_errors = 0;
    write_errors = 0;
    for (int word = 0; word < 1024; word++) begin
      if (listed_response(12'(4 * word), 1'b0) == RESPONSE_ERROR) read_errors++;
      if (listed_response(12'(4 * word), 1'b1) == RESPONSE_ERROR) write_errors++;
    end
    if (read_errors != 1000 || write_errors != 1012) begin
      error($sformatf("bench error table lists %0d read and %0d write offsets, not 1000 and 1012",
                      read_errors, write_errors));
    end
  endtask

  // Every mapped access ends OKAY with no wait; writes other than words are ignored
  task automatic mapped_access_checks();
    int index;
    logic [31:0] value;
    note("mapped accesses: reads at every size, word writes, ignored narrow writes");
    golden_reset_values();
    for (int size = 0; size < 3; size++) begin
      script_length = 0;
      for (int i = 0; i < 24; i++) begin
        void'(script_listed(sized_address(MAPPED_OFFSETS[i], 3'(size)), 1'b0, '0, 3'(size), 0, CANCEL_NONE));
      end
      run_checked_script($sformatf("reads of size %0d at reset", size));
    end

    // Word writes, each read back in the transfer behind it: every field bit at 1, then distinct values
    for (int pass = 0; pass < 2; pass++) begin
      script_length = 0;
      for (int i = 0; i < 12; i++) begin
        logic [11:0] offset;
        offset = WRITABLE_OFFSETS[i];
        case (offset)
          ADDR_CONTROL: value = CONTROL_DISCARD;
          ADDR_STATUS: value = 32'h0000_0300;
          ADDR_FRAME_ROWS: value = (pass == 0) ? 32'hFFFF_EFFF : 32'h0000_0ABC;
          default: value = (pass == 0) ? 32'hFFFF_FFFF : 32'h0000_0101 * 32'(i + 1);
        endcase
        index = script_transfer(offset, 1'b1, value, 3'b010, 0, CANCEL_NONE);
        expect_item(index, RESULT_OKAY, '0);
        if (offset == ADDR_FRAME_ROWS) golden[mapped_index(offset)] = (pass == 0) ? 32'h0000_0FFF : value;
        else if (offset != ADDR_STATUS) golden[mapped_index(offset)] = value & 32'h0000_FFFF;
        index = script_transfer(offset, 1'b0, '0, 3'b010, 0, CANCEL_NONE);
        expect_item(index, RESULT_OKAY, golden[mapped_index(offset)]);
      end
      run_checked_script("word writes read back");
      poll_bit(ADDR_STATUS, 3, 1'b1, "thresholds ready");
    end
    control_shadow = CONTROL_DISCARD;
    golden_thresholds();

    // Byte and halfword writes of all ones change nothing: no request, no divider start
    for (int size = 0; size < 2; size++) begin
      script_length = 0;
      for (int i = 0; i < 12; i++) begin
        void'(script_listed(sized_address(WRITABLE_OFFSETS[i], 3'(size)), 1'b1, 32'hFFFF_FFFF, 3'(size), 0,
                            CANCEL_NONE));
        add_side_effect_reads();
      end
      run_checked_script($sformatf("writes of size %0d to writable registers", size));
    end
    read_golden("registers after narrow writes");

    // Back to the reset values of the writable registers
    for (int i = 0; i < 12; i++) begin
      if (WRITABLE_OFFSETS[i] != ADDR_STATUS) ahb_write(WRITABLE_OFFSETS[i], golden_reset(WRITABLE_OFFSETS[i]));
    end
    poll_bit(ADDR_STATUS, 3, 1'b1, "thresholds ready");
  endtask

  // THRESHOLD register from the rules and scale, by the interface's formula
  function automatic logic [6:0] threshold_of(longint rule, longint scale, bit diagonal);
    longint numerator;
    longint denominator;
    longint quotient;
    if (rule == 0) return 7'd0;
    if (scale == 0) return 7'd127;
    numerator = diagonal ? rule << 24 : rule << 8;
    denominator = diagonal ? scale * 92682 : scale;
    quotient = (numerator + denominator - 1) / denominator;
    return (quotient > 127) ? 7'd127 : 7'(quotient);
  endfunction

  function automatic void golden_thresholds();
    longint scale;
    scale = longint'(golden[mapped_index(ADDR_PIXEL_SCALE)][15:0]);
    for (int direction = 0; direction < 4; direction++) begin
      golden[mapped_index(ADDR_THRESHOLD_H + 12'(4 * direction))] =
        {17'd0, threshold_of(longint'(golden[mapped_index(12'h030 + 12'(4 * direction))][15:0]), scale, direction >= 2),
         1'b0, threshold_of(longint'(golden[mapped_index(12'h020 + 12'(4 * direction))][15:0]), scale, direction >= 2)};
    end
  endfunction

  function automatic logic [31:0] golden_reset(logic [11:0] offset);
    case (offset)
      ADDR_FRAME_ROWS: return 32'h0000_1000;
      ADDR_PIXEL_SCALE: return 32'h0000_0100;
      default: return 32'h0;
    endcase
  endfunction

  // Fill every register with a value that an erroring write could disturb
  // Rules of 0 while the frame runs keep the record stream empty; the rules written after
  // it are not applied, so they show only in the THRESHOLD registers.
  task automatic settle_error_state();
    logic [31:0] value;
    note("registers filled: one frame with a reject and a drop, then rules that are not applied");
    ahb_write(ADDR_FRAME_ROWS, 32'd4);
    apply_and_wait(CONTROL_ENABLE | CONTROL_APPLY);
    for (int i = 0; i < 17; i++) send_figure({4'h0, 12'd0, 12'd0, 16'(1600 * i), 16'(1600 * i + 800), 68'h0}, -1);
    send_figure({4'h2, 124'h0}, -1);
    send_figure({4'h1, 124'h0}, -1);
    figure_idle(0);
    repeat (2000) @(posedge core_clk);
    take_snapshot();
    expect_register(ADDR_ACCEPTED, 32'd17, "FIGURES_ACCEPTED of the filling frame");
    expect_register(ADDR_REJECTED, 32'd1, "FIGURES_REJECTED of the filling frame");
    expect_register(ADDR_DROPPED, 32'd1, "FIGURES_DROPPED of the filling frame");
    expect_register(ADDR_ROWS, 32'd4, "ROWS of the filling frame");
    expect_register(ADDR_FRAMES, 32'd1, "FRAMES of the filling frame");

    // A second snapshot, with no clear in flight, returns the same counts
    ahb_write(ADDR_CONTROL, control_shadow | CONTROL_SNAPSHOT);
    for (int i = 0; i < 3; i++) begin
      ahb_read(ADDR_CONTROL, value);
      if (value[3] !== 1'b0) error($sformatf("CONTROL 0x%08h shows a clear in flight behind a snapshot alone", value));
    end
    poll_bit(ADDR_STATUS, 1, 1'b1, "second snapshot current");
    expect_register(ADDR_ACCEPTED, 32'd17, "FIGURES_ACCEPTED in a second snapshot");
    expect_register(ADDR_ROWS, 32'd4, "ROWS in a second snapshot");

    ahb_write(ADDR_PIXEL_SCALE, 32'h0000_0180);
    for (int i = 0; i < 8; i++) ahb_write(12'h020 + 12'(4 * i), 32'(3 + 2 * i));
    ahb_write(ADDR_FRAME_ROWS, 32'h0000_0123);
    ahb_write(ADDR_CONTROL, CONTROL_SETTLED);
    poll_bit(ADDR_STATUS, 3, 1'b1, "thresholds ready");
    for (int i = 0; i < 24; i++) begin
      ahb_read(MAPPED_OFFSETS[i], value);
      golden[i] = value;
    end
    if (golden[mapped_index(ADDR_STATUS)] !== STATUS_SETTLED) begin
      error($sformatf("STATUS reads 0x%08h before the erroring writes, expected 0x%08h",
                      golden[mapped_index(ADDR_STATUS)], STATUS_SETTLED));
    end
    if (golden[mapped_index(ADDR_CONTROL)] !== CONTROL_SETTLED) error("CONTROL did not take its settled value");
    for (int i = 0; i < 4; i++) begin
      if (golden[mapped_index(ADDR_THRESHOLD_H + 12'(4 * i))][6:0] == 7'd0) error("a settled threshold is 0");
    end

    // Each rule and the scale start the divider on their own, as STATUS shows directly behind the write
    for (int i = 3; i < 12; i++) begin
      logic [11:0] offset;
      offset = WRITABLE_OFFSETS[i];
      script_length = 0;
      void'(script_transfer(offset, 1'b1, golden[mapped_index(offset)], 3'b010, 0, CANCEL_NONE));
      void'(script_transfer(ADDR_STATUS, 1'b0, '0, 3'b010, 0, CANCEL_NONE));
      bus_request(BUS_SCRIPT, '0, '0, value);
      if (script_data[1][3] !== 1'b0) begin
        error($sformatf("STATUS 0x%08h shows thresholds ready directly behind a write of 0x%03h", script_data[1], offset));
      end
      poll_bit(ADDR_STATUS, 3, 1'b1, "thresholds ready");
    end
  endtask

  // Each kind of erroring transfer at every size, with STATUS and CONTROL read behind each
  task automatic error_class_checks();
    note("ERROR for writes to every read-only register and for the unmapped range edges, at every size");
    for (int size = 0; size < 3; size++) begin
      script_length = 0;
      for (int i = 0; i < 12; i++) begin
        void'(script_listed(sized_address(READ_ONLY_OFFSETS[i], 3'(size)), 1'b1, 32'hFFFF_FFFF, 3'(size), 0,
                            CANCEL_NONE));
        add_side_effect_reads();
      end
      run_checked_script($sformatf("writes of size %0d to read-only registers", size));
      script_length = 0;
      for (int i = 0; i < 16; i++) begin
        void'(script_listed(sized_address(UNMAPPED_EDGES[i], 3'(size)), 1'b0, '0, 3'(size), 0, CANCEL_NONE));
        void'(script_listed(sized_address(UNMAPPED_EDGES[i], 3'(size)), 1'b1, 32'hFFFF_FFFF, 3'(size), 0,
                            CANCEL_NONE));
        add_side_effect_reads();
      end
      run_checked_script($sformatf("unmapped edges at size %0d", size));
    end
    read_golden("registers after the erroring writes");
  endtask

  // Every word of the 12-bit space, read and written at a random size and byte lane
  task automatic error_sweep();
    logic [31:0] data;
    logic [11:0] offset;
    logic [2:0] size;
    int index;
    note("sweep of all 1,024 word offsets");
    for (int word = 0; word < 1024; word += 8) begin
      script_length = 0;
      for (int step = 0; step < 8; step++) begin
        offset = 12'(4 * (word + step));
        size = random_size();
        index = script_listed(sized_address(offset, size), 1'b0, '0, size, 0, CANCEL_NONE);
        if (offset_writable(offset)) continue;
        data = next_random(error_random_state);
        if (data[0]) data = 32'hFFFF_FFFF;
        size = random_size();
        index = script_listed(sized_address(offset, size), 1'b1, data, size, 0, CANCEL_NONE);
        if (data[1]) script[index].trans = 2'b11;
        add_side_effect_reads();
      end
      run_checked_script($sformatf("sweep from 0x%03h", 4 * word));
    end
    read_golden("registers after the sweep");
  endtask

  // Transfers that the slave does not take get no response, whatever the offset
  task automatic error_ignored_checks();
    int index;
    note("idle, busy and unselected transfers to unmapped offsets");
    script_length = 0;
    for (int kind = 0; kind < 3; kind++) begin
      index = script_transfer(12'h0FC, kind[0], 32'hFFFF_FFFF, 3'b010, 0, CANCEL_NONE);
      script[index].select = (kind != 2);
      script[index].trans = (kind == 0) ? 2'b00 : (kind == 1) ? 2'b01 : 2'b10;
      expect_item(index, RESULT_NOT_TAKEN, '0);
      add_side_effect_reads();
    end
    index = script_listed(12'h0FC, 1'b0, '0, 3'b010, 0, CANCEL_NONE);
    script[index].trans = 2'b11;
    run_checked_script("ignored transfers");
  endtask

  // Transfers right behind an ERROR: pipelined, placed in the second cycle, and cancelled
  task automatic error_back_to_back_checks();
    int index;
    logic [31:0] id;
    note("transfers behind an ERROR: held through the first cycle, placed in the second, cancelled");
    id = golden[0];

    // Held through the first cycle, then taken
    script_length = 0;
    void'(script_listed(12'h0FC, 1'b0, '0, 3'b010, 0, CANCEL_NONE));
    void'(script_listed(ADDR_ID, 1'b0, '0, 3'b010, 0, CANCEL_NONE));
    void'(script_listed(ADDR_THRESHOLD_H, 1'b1, 32'hFFFF_FFFF, 3'b010, 0, CANCEL_NONE));
    void'(script_listed(12'h7FC, 1'b1, 32'hFFFF_FFFF, 3'b010, 0, CANCEL_NONE));
    void'(script_listed(12'h500, 1'b0, '0, 3'b000, 0, CANCEL_NONE));
    void'(script_listed(ADDR_STATUS, 1'b0, '0, 3'b010, 0, CANCEL_NONE));
    void'(script_listed(12'h0A0, 1'b0, '0, 3'b001, 0, CANCEL_NONE));
    index = script_listed(ADDR_FRAME_ROWS, 1'b1, 32'h0000_0456, 3'b010, 0, CANCEL_NONE);
    index = script_transfer(ADDR_FRAME_ROWS, 1'b0, '0, 3'b010, 0, CANCEL_NONE);
    expect_item(index, RESULT_OKAY, 32'h0000_0456);
    run_checked_script("transfers held through the first ERROR cycle");
    golden[mapped_index(ADDR_FRAME_ROWS)] = 32'h0000_0456;

    // Placed in the second cycle, OKAY and ERROR kinds
    script_length = 0;
    void'(script_listed(ADDR_ID, 1'b1, 32'hFFFF_FFFF, 3'b010, 0, CANCEL_NONE));
    void'(script_listed(ADDR_ID, 1'b0, '0, 3'b010, 1, CANCEL_NONE));
    void'(script_listed(12'h014, 1'b0, '0, 3'b010, 0, CANCEL_NONE));
    void'(script_listed(12'h01C, 1'b1, 32'hFFFF_FFFF, 3'b000, 1, CANCEL_NONE));
    void'(script_listed(ADDR_ACCEPTED, 1'b1, 32'hFFFF_FFFF, 3'b001, 1, CANCEL_NONE));
    void'(script_listed(12'h050, 1'b0, '0, 3'b010, 1, CANCEL_NONE));
    index = script_listed(ADDR_FRAME_ROWS, 1'b1, 32'h0000_0789, 3'b010, 1, CANCEL_NONE);
    index = script_transfer(ADDR_FRAME_ROWS, 1'b0, '0, 3'b010, 0, CANCEL_NONE);
    expect_item(index, RESULT_OKAY, 32'h0000_0789);
    run_checked_script("transfers placed in the second ERROR cycle");
    golden[mapped_index(ADDR_FRAME_ROWS)] = 32'h0000_0789;

    // Cancelled at the end of the first cycle and within it; neither transfer acts
    script_length = 0;
    void'(script_listed(12'h0FC, 1'b0, '0, 3'b010, 0, CANCEL_NONE));
    index = script_transfer(ADDR_FRAME_ROWS, 1'b1, 32'h0000_0321, 3'b010, 0, CANCEL_AT_EDGE);
    expect_item(index, RESULT_CANCELLED, '0);
    index = script_transfer(ADDR_FRAME_ROWS, 1'b0, '0, 3'b010, 0, CANCEL_NONE);
    expect_item(index, RESULT_OKAY, 32'h0000_0789);
    void'(script_listed(ADDR_STALL_CYCLES, 1'b1, 32'hFFFF_FFFF, 3'b010, 0, CANCEL_NONE));
    index = script_transfer(12'h014, 1'b0, '0, 3'b010, 0, CANCEL_AT_EDGE);
    expect_item(index, RESULT_CANCELLED, '0);
    void'(script_listed(ADDR_ID, 1'b0, '0, 3'b010, 0, CANCEL_NONE));
    void'(script_listed(12'h018, 1'b1, 32'hFFFF_FFFF, 3'b010, 0, CANCEL_NONE));
    index = script_transfer(ADDR_FRAME_ROWS, 1'b1, 32'h0000_0654, 3'b010, 0, CANCEL_IN_CYCLE);
    expect_item(index, RESULT_CANCELLED, '0);
    void'(script_listed(12'h01C, 1'b1, 32'hFFFF_FFFF, 3'b010, 0, CANCEL_NONE));
    index = script_transfer(ADDR_CONTROL, 1'b1, 32'h0000_000F, 3'b010, 0, CANCEL_IN_CYCLE);
    expect_item(index, RESULT_CANCELLED, '0);
    void'(script_listed(ADDR_ID, 1'b0, '0, 3'b010, 0, CANCEL_NONE));
    add_side_effect_reads();
    index = script_transfer(ADDR_FRAME_ROWS, 1'b0, '0, 3'b010, 0, CANCEL_NONE);
    expect_item(index, RESULT_OKAY, 32'h0000_0789);
    run_checked_script("transfers cancelled behind an ERROR");
    if (id !== golden[0]) error("ID golden value moved");
  endtask

  // A fabric reset in either ERROR cycle ends the response, and the first cycle after it is served
  task automatic error_reset_checks();
    int index;
    longint cut_before;
    note("fabric reset in the first and in the second ERROR cycle");
    cut_before = ahb_cut_count;

    // The core keeps its configuration, so STATUS shows only the thresholds ready
    golden_reset_values();
    golden[mapped_index(ADDR_STATUS)] = 32'h0000_0008;

    // Reset edge at the end of the first cycle; a read in the first cycle after release
    script_length = 0;
    index = script_transfer(12'h0FC, 1'b0, '0, 3'b010, 0, CANCEL_NONE);
    expect_item(index, RESULT_CUT, '0);
    index = script_reset(2, 0, 12'h0FC, 1'b0);
    expect_item(index, RESULT_RESET, '0);
    void'(script_listed(ADDR_FRAME_ROWS, 1'b0, '0, 3'b010, 0, CANCEL_NONE));
    void'(script_listed(ADDR_ID, 1'b0, '0, 3'b010, 0, CANCEL_NONE));
    run_checked_script("fabric reset in the first ERROR cycle");

    // Reset edge at the end of the second cycle, with an unmapped read held on the bus through it;
    // an erroring write in the first cycle after release
    script_length = 0;
    void'(script_listed(ADDR_ID, 1'b1, 32'hFFFF_FFFF, 3'b010, 0, CANCEL_NONE));
    index = script_reset(3, 1, 12'h0FC, 1'b0);
    expect_item(index, RESULT_RESET, '0);
    void'(script_listed(12'h0FC, 1'b1, 32'hFFFF_FFFF, 3'b010, 0, CANCEL_NONE));
    void'(script_listed(ADDR_PIXEL_SCALE, 1'b0, '0, 3'b010, 0, CANCEL_NONE));
    run_checked_script("fabric reset in the second ERROR cycle");

    // A transfer whose address phase falls in the reset gets no response
    script_length = 0;
    index = script_reset(2, 0, ADDR_ID, 1'b1);
    expect_item(index, RESULT_RESET, '0);
    index = script_transfer(12'h0FC, 1'b0, '0, 3'b010, 1, CANCEL_NONE);
    expect_item(index, RESULT_ERROR, '0);
    run_checked_script("write held on the bus through a fabric reset");

    if (ahb_cut_count - cut_before != 1) begin
      error($sformatf("%0d responses cut by the fabric resets, expected 1", ahb_cut_count - cut_before));
    end
    read_golden("registers after the fabric resets");
  endtask

  // A clear written while a snapshot is in its handshake waits for the next one
  task automatic clear_behind_snapshot_check();
    logic [31:0] value;
    note("clear written behind a snapshot in its handshake");
    ahb_write(ADDR_CONTROL, control_shadow | CONTROL_SNAPSHOT);
    ahb_write(ADDR_CONTROL, control_shadow | CONTROL_CLEAR);
    poll_bit(ADDR_CONTROL, 3, 1'b0, "clear to be acknowledged");

    // The first snapshot carried the core's flags from the filling frame
    sticky_model = 2'b11;
    take_snapshot();
    for (int i = 0; i < 7; i++) expect_register(ADDR_ACCEPTED + 12'(4 * i), 32'h0, "counter after the clear");

    // Writing 1 clears only the sticky bit written
    ahb_write(ADDR_STATUS, 32'h0000_0200);
    ahb_read(ADDR_STATUS, value);
    if (value[9:8] !== 2'b01) error($sformatf("STATUS 0x%08h after writing 1 to bit 9 alone", value));
    ahb_write(ADDR_STATUS, 32'h0000_0100);
    ahb_read(ADDR_STATUS, value);
    if (value[9:8] !== 2'b00) error($sformatf("STATUS 0x%08h after writing 1 to bit 8", value));
  endtask

  // ---------------------------------------------------------------------------
  // Handshake bits read in every cycle

  // A read whose address phase falls in a write's data phase or in either of the two cycles
  // after it cannot see that write's acknowledge, which passes two flops of each clock
  localparam int TRACE_READS = 40;
  localparam int TRACE_BEFORE_ACKNOWLEDGE = 3;

  logic [31:0] trace [TRACE_READS];

  // Write CONTROL, then read one register in every cycle, the first read in the write's data phase
  task automatic trace_after_write(input logic [31:0] control, input logic [11:0] address);
    int index;
    logic [31:0] unused;
    note_write(ADDR_CONTROL, control);
    script_length = 0;
    index = script_transfer(ADDR_CONTROL, 1'b1, control, 3'b010, 0, CANCEL_NONE);
    for (int i = 0; i < TRACE_READS; i++) index = script_transfer(address, 1'b0, '0, 3'b010, 0, CANCEL_NONE);
    bus_request(BUS_SCRIPT, '0, '0, unused);
    for (int i = 0; i <= TRACE_READS; i++) begin
      if (script_result[i] != RESULT_OKAY || script_waits[i] != 0) begin
        error($sformatf("trace item %0d ended %s after %0d wait cycles", i, result_name(script_result[i]),
                        script_waits[i]));
      end
    end
    for (int i = 0; i < TRACE_READS; i++) trace[i] = script_data[i + 1];
    script_length = 0;
  endtask

  // STATUS through the first apply after a core reset
  // Bit 0 says that the core captured the apply and bit 4 that it captured none since its
  // reset, so with no core reset around the apply no read may show both.
  task automatic apply_status_trace();
    logic [31:0] status;
    int first_applied;
    note("STATUS read in every cycle of the first apply after a core reset");
    pulse_core_reset(8, 1'b0);
    repeat (100) @(posedge core_clk);
    poll_bit(ADDR_STATUS, 3, 1'b1, "thresholds ready");
    ahb_read(ADDR_STATUS, status);
    if (status[4] !== 1'b1 || status[0] !== 1'b0) begin
      error($sformatf("STATUS 0x%08h before the first apply after a core reset", status));
    end
    trace_after_write(CONTROL_APPLY, ADDR_STATUS);
    first_applied = -1;
    for (int i = 0; i < TRACE_READS; i++) begin
      if (i < TRACE_BEFORE_ACKNOWLEDGE && trace[i][0] !== 1'b0) begin
        error($sformatf("STATUS 0x%08h in cycle %0d of an apply, before its acknowledge can cross", trace[i], i));
      end
      if (trace[i][0] === 1'b1 && trace[i][4] !== 1'b0) begin
        error($sformatf("STATUS 0x%08h in cycle %0d of an apply shows it applied and the core not ready", trace[i], i));
      end
      if (first_applied >= 0 && trace[i][0] !== 1'b1) begin
        error($sformatf("STATUS 0x%08h in cycle %0d: applied fell again with no apply or core reset", trace[i], i));
      end
      if (first_applied < 0 && trace[i][0] === 1'b1) first_applied = i;
    end
    if (first_applied < 0) error($sformatf("apply not seen applied within %0d fabric cycles", TRACE_READS));
    else note($sformatf("apply seen applied in fabric cycle %0d after its write", first_applied));
    apply_in_flight = 1'b0;
  endtask

  // CONTROL through a snapshot with clear
  // One request carries both, so bits 2 and 3 read 1 until the same acknowledge and fall together.
  task automatic request_control_trace();
    int first_done;
    note("CONTROL read in every cycle of a snapshot with clear");
    trace_after_write(control_shadow | CONTROL_SNAPSHOT | CONTROL_CLEAR, ADDR_CONTROL);
    first_done = -1;
    for (int i = 0; i < TRACE_READS; i++) begin
      if (i < TRACE_BEFORE_ACKNOWLEDGE && trace[i][3:2] !== 2'b11) begin
        error($sformatf("CONTROL 0x%08h in cycle %0d of a snapshot with clear, before its acknowledge can cross",
                        trace[i], i));
      end
      if (trace[i][2] !== trace[i][3]) begin
        error($sformatf("CONTROL 0x%08h in cycle %0d: snapshot and clear bits differ, though one request carries both",
                        trace[i], i));
      end
      if (first_done >= 0 && trace[i][3:2] !== 2'b00) begin
        error($sformatf("CONTROL 0x%08h in cycle %0d: a request bit rose again with no write", trace[i], i));
      end
      if (first_done < 0 && trace[i][3:2] === 2'b00) first_done = i;
    end
    if (first_done < 0) error($sformatf("snapshot with clear not acknowledged within %0d fabric cycles", TRACE_READS));
    else note($sformatf("snapshot with clear acknowledged in fabric cycle %0d after its write", first_done));
  endtask

  // ---------------------------------------------------------------------------
  // Frames with records worked out here

  // Rules register offsets
  localparam logic [11:0] ADDR_RULE_WIDTH_H = 12'h020;
  localparam logic [11:0] ADDR_RULE_SPACE_H = 12'h030;

  function automatic logic [127:0] rectangle(int row, int column, int width);
    return {4'h0, 12'(row), 12'(row), 16'(16 * column), 16'(16 * (column + width)), 20'h0, 20'h0, 28'h0};
  endfunction

  // Expect one horizontal record
  function automatic void expect_horizontal(int frame, int row, int last_column, bit space, int length);
    bit [63:0] key;
    key = {12'(row), 12'(last_column), 2'd0, space, 7'(length), 6'(frame), 8'h00, 16'h0000};
    if (expected_count.exists(key)) expected_count[key]++;
    else expected_count[key] = 1;
    expected_total++;
  endfunction

  // Configure from a core reset: rows, horizontal rules at scale 1.0 and every other rule 0
  task automatic configure_horizontal(input int frame_rows, input int width_rule, input int space_rule);
    pulse_core_reset(8, 1'b0);
    program_horizontal(frame_rows, width_rule, space_rule);
  endtask

  // Program rows and horizontal rules, apply them and wait until they are applied
  task automatic program_horizontal(input int frame_rows, input int width_rule, input int space_rule);
    expected_count.delete();
    expected_total = 0;
    matched = 0;
    ahb_write(ADDR_FRAME_ROWS, 32'(frame_rows));
    ahb_write(ADDR_PIXEL_SCALE, 32'h0000_0100);
    for (int i = 0; i < 8; i++) ahb_write(ADDR_RULE_WIDTH_H + 12'(4 * i), 32'h0);
    ahb_write(ADDR_RULE_WIDTH_H, 32'(width_rule));
    ahb_write(ADDR_RULE_SPACE_H, 32'(space_rule));
    poll_bit(ADDR_STATUS, 3, 1'b1, "thresholds ready");
    apply_and_wait(CONTROL_ENABLE | CONTROL_APPLY);
  endtask

  // Wait for every expected record, then look for any left
  task automatic expect_all_records(input string what);
    int idle;
    int last;
    idle = 0;
    last = matched;
    while (matched < expected_total && idle < 4000) begin
      @(posedge core_clk);
      if (matched != last) idle = 0;
      else idle++;
      last = matched;
    end
    repeat (200) @(posedge core_clk);
    foreach (expected_count[key]) begin
      if (expected_count[key] > 0) begin
        error($sformatf("%s: %0d of %0d records arrived", what, matched, expected_total));
        report_missing();
        break;
      end
    end
  endtask

  // A configuration waiting while the frame's last row passes the run list
  // The frame's figures lie in its last row, so that row starts from the end-of-frame word
  // while the back end is empty. Each fill is 3 pixels wide, a violation of the first
  // configuration's width of 4 pixels only, and the Interface document's Applying a
  // configuration section keeps that configuration for the whole frame. With two fills the
  // row takes two run-list entries, with one fill a single entry.
  task automatic last_row_switch_check(input int fills);
    localparam int ROWS = 4;
    note($sformatf("configuration waiting while a last row of %0d run-list entries passes the run list", fills));
    configure_horizontal(ROWS, 4, 0);
    for (int fill = 0; fill < fills; fill++) begin
      expect_horizontal(0, ROWS - 1, 102 + 100 * fill, 1'b0, 3);
      send_figure(rectangle(ROWS - 1, 100 + 100 * fill, 3), -1);
    end
    figure_idle(0);

    // Apply rules that report nothing; the frame is open, so they wait in the core
    ahb_write(ADDR_RULE_WIDTH_H, 32'h0);
    poll_bit(ADDR_STATUS, 3, 1'b1, "thresholds ready");
    apply_and_wait(CONTROL_ENABLE | CONTROL_APPLY);

    // End the frame once the back end has emptied
    repeat ((ROWS + 2) * 2048 / lanes) @(posedge core_clk);
    send_figure({4'h1, 124'h0}, -1);
    figure_idle(0);
    expect_all_records("last row of a frame with a configuration waiting");
  endtask

  // Runs of three and four pixels ending in every lane, and an end-of-frame word followed by
  // one figure and a pause
  // Each frame holds 16 fills in one row, L pixels wide with gaps of 7 - L, so that over two
  // frames the fills start 7 pixels apart and end in every lane at either lane count. Every
  // fill and every gap between two fills is reported, because both rules are 6 pixels. The
  // figures lie in the frame's last row, so the edge table still holds the second frame's
  // while its rows above are built, and the source pauses behind the third frame's first figure.
  task automatic short_run_frames_check();
    localparam int ROWS = 16;
    localparam int FIRST_COLUMN = 64;
    int width;
    int column;
    note("fills and gaps of three and four pixels ending in every lane");
    configure_horizontal(ROWS, 6, 6);
    for (int frame = 0; frame < 4; frame++) begin
      width = (frame < 2) ? 3 : 4;
      for (int fill = 0; fill < 16; fill++) begin
        column = FIRST_COLUMN + 7 * (16 * (frame % 2) + fill);
        expect_horizontal(frame, ROWS - 1, column + width - 1, 1'b0, width);
        if (fill < 15) expect_horizontal(frame, ROWS - 1, column + 6, 1'b1, 7 - width);
      end
    end
    for (int frame = 0; frame < 4; frame++) begin
      width = (frame < 2) ? 3 : 4;
      for (int fill = 0; fill < 16; fill++) begin
        send_figure(rectangle(ROWS - 1, FIRST_COLUMN + 7 * (16 * (frame % 2) + fill), width), -1);
        if (frame == 2 && fill == 0) figure_idle(100);
      end
      send_figure({4'h1, 124'h0}, -1);
    end
    figure_idle(0);
    expect_all_records("short runs in every lane");
    take_snapshot();
    expect_register(ADDR_FRAMES, 32'd4, "FRAMES after the short-run frames");
    expect_register(ADDR_ROWS, 32'(4 * ROWS), "ROWS after the short-run frames");
  endtask

  // Run the handshake traces and the frames timed against the core's steps
  task automatic handshake_and_frame_checks();
    apply_status_trace();
    request_control_trace();
    last_row_switch_check(2);
    short_run_frames_check();
  endtask

  // ---------------------------------------------------------------------------
  // AHB-Lite expectations from the register table, apart from the protocol checker

  localparam int ACCESS_RO = 0;
  localparam int ACCESS_RW = 1;
  localparam int ACCESS_CONTROL = 2;
  localparam int ACCESS_STATUS = 3;

  // Register table: access, reset value, and the bits that a word write stores or clears
  function automatic bit table_row(input logic [11:0] address, output int access, output logic [31:0] reset_value,
                                   output logic [31:0] written);
    access = ACCESS_RW;
    reset_value = 32'h0;
    written = 32'h0000_FFFF;
    case ({address[11:2], 2'b00})
      12'h000: begin
        access = ACCESS_RO;
        reset_value = 32'h0001_0100 | 32'(lanes);
        written = 32'h0;
      end
      12'h004: begin
        access = ACCESS_CONTROL;
        written = 32'h0000_0011;
      end
      12'h008: begin
        access = ACCESS_STATUS;
        reset_value = 32'h0000_0008;
        written = 32'h0000_0300;
      end
      12'h00C: begin
        reset_value = 32'h0000_1000;
        written = 32'h0000_1FFF;
      end
      12'h010: reset_value = 32'h0000_0100;
      12'h020, 12'h024, 12'h028, 12'h02C, 12'h030, 12'h034, 12'h038, 12'h03C: ;
      12'h040, 12'h044, 12'h048, 12'h04C,
      12'h080, 12'h084, 12'h088, 12'h08C, 12'h090, 12'h094, 12'h098: begin
        access = ACCESS_RO;
        written = 32'h0;
      end
      default: return 1'b0;
    endcase
    return 1'b1;
  endfunction

  // Error response table: every unmapped offset, and writes to read-only registers, at any size
  function automatic bit table_error(input logic [11:0] address, input bit write);
    int access;
    logic [31:0] reset_value;
    logic [31:0] written;
    if (!table_row(address, access, reset_value, written)) return 1'b1;
    return write && access == ACCESS_RO;
  endfunction

  // Register image, with a mask of the bits whose value the bench knows
  logic [31:0] lite_value [64];
  logic [31:0] lite_known [64];
  bit lite_model_on = 1'b0;
  longint lite_compared = 0;

  function automatic void lite_forget(logic [11:0] offset, logic [31:0] bits);
    lite_known[offset[7:2]] &= ~bits;
  endfunction

  function automatic void lite_know(logic [11:0] offset, logic [31:0] bits, logic [31:0] value);
    lite_value[offset[7:2]] = (lite_value[offset[7:2]] & ~bits) | (value & bits);
    lite_known[offset[7:2]] |= bits;
  endfunction

  // Values after a fabric reset; STATUS bit 4 follows the core and stays unknown
  function automatic void lite_reset_model();
    int access;
    logic [31:0] reset_value;
    logic [31:0] written;
    for (int word = 0; word < 64; word++) begin
      lite_value[word] = 32'h0;
      lite_known[word] = 32'h0;
      if (table_row(12'(4 * word), access, reset_value, written)) begin
        lite_value[word] = reset_value;
        lite_known[word] = 32'hFFFF_FFFF;
      end
    end
    lite_forget(ADDR_STATUS, 32'h0000_0010);
  endfunction

  // Apply a write that ended OKAY
  // Handshakes and the divider end at times the bench does not follow, so the bits they move
  // are forgotten until a task has polled for the end and states the outcome.
  function automatic void lite_write_model(logic [11:0] address, logic [2:0] size, logic [31:0] data);
    int access;
    logic [31:0] reset_value;
    logic [31:0] written;
    int word;
    if (!table_row(address, access, reset_value, written) || access == ACCESS_RO || size != 3'b010) return;
    word = int'(address[7:2]);
    case (access)
      ACCESS_CONTROL: begin
        lite_value[word] = (lite_value[word] & ~written) | (data & written);
        lite_forget(ADDR_CONTROL, data & 32'h0000_000E);
        if (data[1]) lite_forget(ADDR_STATUS, 32'h0000_0001);
        if (data[2]) begin
          lite_forget(ADDR_STATUS, 32'h0000_0306);
          for (int i = 0; i < 7; i++) lite_forget(ADDR_ACCEPTED + 12'(4 * i), 32'hFFFF_FFFF);
        end
      end
      ACCESS_STATUS: lite_value[word] &= ~(data & written);
      default: begin
        if (word == int'(ADDR_FRAME_ROWS[7:2])) begin
          lite_value[word] = (data[12:0] == 13'd0) ? 32'd1 : (data[12:0] > 13'd4096) ? 32'd4096 : 32'(data[12:0]);
        end else begin
          lite_value[word] = data & written;
          lite_forget(ADDR_STATUS, 32'h0000_0008);
          for (int i = 0; i < 4; i++) lite_forget(ADDR_THRESHOLD_H + 12'(4 * i), 32'hFFFF_FFFF);
        end
      end
    endcase
  endfunction

  // Thresholds from the image's rules and scale, once the divider is seen idle
  function automatic void lite_thresholds_known();
    longint scale;
    scale = longint'(lite_value[ADDR_PIXEL_SCALE[7:2]][15:0]);
    for (int direction = 0; direction < 4; direction++) begin
      lite_know(ADDR_THRESHOLD_H + 12'(4 * direction), 32'hFFFF_FFFF,
                {17'd0, threshold_of(longint'(lite_value[12 + direction][15:0]), scale, direction >= 2), 1'b0,
                 threshold_of(longint'(lite_value[8 + direction][15:0]), scale, direction >= 2)});
    end
    lite_know(ADDR_STATUS, 32'h0000_0008, 32'h0000_0008);
  endfunction

  function automatic void lite_counters_known(logic [31:0] counts [7]);
    for (int i = 0; i < 7; i++) lite_know(ADDR_ACCEPTED + 12'(4 * i), 32'hFFFF_FFFF, counts[i]);
  endfunction

  function automatic void lite_check_read(logic [11:0] address, logic [2:0] size, logic [31:0] data);
    int access;
    logic [31:0] reset_value;
    logic [31:0] written;
    logic [31:0] known;
    if (!lite_model_on || !table_row(address, access, reset_value, written)) return;
    known = lite_known[address[7:2]];
    if (known != 32'h0) lite_compared++;
    if ($isunknown(data) || ((data ^ lite_value[address[7:2]]) & known) != 32'h0) begin
      error($sformatf("AHB-Lite: %s at size %0d returned 0x%08h, expected 0x%08h in bits 0x%08h",
                      transfer_name(address, 1'b0), size, data, lite_value[address[7:2]] & known, known));
    end
  endfunction

  // Monitor of every data phase of ours
  // It takes an address phase when ahb_hready is high, expects the response that the table
  // gives in each cycle of the data phase, and then follows the pins.
  bit lite_reset_seen = 1'b0;
  bit lite_data_phase = 1'b0;
  bit lite_expect_error = 1'b0;
  int lite_cycle = 0;
  logic [11:0] lite_address = '0;
  bit lite_write = 1'b0;
  logic [2:0] lite_size = '0;
  longint lite_taken = 0;
  longint lite_okay = 0;
  longint lite_errors = 0;
  longint lite_cut = 0;

  function automatic string lite_name();
    return $sformatf("AHB-Lite: %s at size %0d", transfer_name(lite_address, lite_write), lite_size);
  endfunction

  always @(posedge ahb_hclk) begin
    if (lite_reset_seen && lite_data_phase) begin
      if (!lite_expect_error) begin
        if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) begin
          error($sformatf("%s: hreadyout %b hresp %b, expected OKAY in one cycle", lite_name(), ahb_hreadyout,
                          ahb_hresp));
        end
      end else begin
        if (ahb_hrdata !== 32'h0) error($sformatf("%s: hrdata 0x%08h in ERROR cycle %0d", lite_name(), ahb_hrdata,
                                                  lite_cycle + 1));
        if (lite_cycle == 0 && (ahb_hreadyout !== 1'b0 || ahb_hresp !== 1'b1)) begin
          error($sformatf("%s: hreadyout %b hresp %b in the first cycle, expected ERROR", lite_name(), ahb_hreadyout,
                          ahb_hresp));
        end
        if (lite_cycle > 0 && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b1)) begin
          error($sformatf("%s: hreadyout %b hresp %b in cycle %0d, expected the second ERROR cycle", lite_name(),
                          ahb_hreadyout, ahb_hresp, lite_cycle + 1));
        end
      end

      // End the data phase where the pins end it; only an expected OKAY moves the image
      if (ahb_hreadyout === 1'b1) begin
        lite_data_phase = 1'b0;
        if (ahb_hresp === 1'b1) begin
          lite_errors++;
        end else begin
          lite_okay++;
          if (!lite_expect_error && lite_write) lite_write_model(lite_address, lite_size, ahb_hwdata);
          if (!lite_expect_error && !lite_write) lite_check_read(lite_address, lite_size, ahb_hrdata);
        end
      end else begin
        lite_cycle++;
      end
    end else if (lite_reset_seen && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)) begin
      error($sformatf("AHB-Lite: hreadyout %b hresp %b while no transfer of ours is in its data phase",
                      ahb_hreadyout, ahb_hresp));
    end

    if (ahb_hresetn !== 1'b1) begin
      if (lite_data_phase) lite_cut++;
      lite_reset_seen = 1'b1;
      lite_data_phase = 1'b0;
      lite_reset_model();
    end else if (lite_reset_seen && ahb_hready === 1'b1 && ahb_hsel === 1'b1 && ahb_htrans[1] === 1'b1) begin
      lite_taken++;
      lite_data_phase = 1'b1;
      lite_address = ahb_haddr;
      lite_write = ahb_hwrite;
      lite_size = ahb_hsize;
      lite_expect_error = table_error(ahb_haddr, ahb_hwrite);
      lite_cycle = 0;
    end
  end

  // Scripts with the table's expectations
  logic [31:0] lite_random_state = 32'h1;
  int lite_expected [SCRIPT_DEPTH];

  function automatic int lite_transfer(input logic [11:0] address, input bit write, input logic [31:0] data,
                                       input logic [2:0] size, input int gap, input int cancel);
    int index;
    index = script_transfer(address, write, data, size, gap, cancel);
    lite_expected[index] = table_error(address, write) ? RESULT_ERROR : RESULT_OKAY;
    return index;
  endfunction

  // A transfer to the other slave, which holds ahb_hready low for its wait states
  function automatic int lite_other(input bit write, input int waits, input int gap);
    int index;
    index = script_transfer(12'h0FC, write, OTHER_WRITE_DATA, 3'b010, gap, CANCEL_NONE);
    script[index].kind = ITEM_OTHER;
    script[index].cycles = waits;
    lite_expected[index] = RESULT_OTHER;
    return index;
  endfunction

  function automatic int lite_not_taken(input logic [11:0] address, input bit write, input logic [1:0] trans);
    int index;
    index = script_transfer(address, write, 32'hFFFF_FFFF, 3'b010, 0, CANCEL_NONE);
    script[index].trans = trans;
    lite_expected[index] = RESULT_NOT_TAKEN;
    return index;
  endfunction

  function automatic string lite_item_name(int index);
    if (script[index].kind == ITEM_RESET) return "fabric reset";
    if (script[index].kind == ITEM_OTHER) return script[index].write ? "other slave's write" : "other slave's read";
    return $sformatf("%s at size %0d", transfer_name(script[index].address, script[index].write), script[index].size);
  endfunction

  // Run the script; results and wait states here, responses and read data in the monitor
  task automatic lite_run(input string what);
    logic [31:0] unused;
    longint errors_before;
    int errors_expected;
    errors_expected = 0;
    for (int i = 0; i < script_length; i++) if (lite_expected[i] == RESULT_ERROR) errors_expected++;
    error_transfers_expected += errors_expected;
    errors_before = lite_errors;
    bus_request(BUS_SCRIPT, '0, '0, unused);

    // Let the monitor take the edge that ended the script
    #(AHB_PERIOD_NS / 4.0);
    for (int i = 0; i < script_length; i++) begin
      if (script_result[i] != lite_expected[i]) begin
        error($sformatf("%s, item %0d (%s): %s, expected %s", what, i, lite_item_name(i), result_name(script_result[i]),
                        result_name(lite_expected[i])));
      end else if (script[i].kind == ITEM_OTHER && script_result[i] == RESULT_OTHER
                   && script_waits[i] != script[i].cycles) begin
        error($sformatf("%s, item %0d: the other slave held ahb_hready low %0d cycles, not %0d", what, i,
                        script_waits[i], script[i].cycles));
      end else if (script[i].kind == ITEM_TRANSFER && script_result[i] inside {RESULT_OKAY, RESULT_ERROR}
                   && script_waits[i] != ((script_result[i] == RESULT_ERROR) ? 1 : 0)) begin
        error($sformatf("%s, item %0d (%s): %0d wait cycles in an %s response", what, i, lite_item_name(i),
                        script_waits[i], result_name(script_result[i])));
      end
    end
    if (lite_errors - errors_before != errors_expected) begin
      error($sformatf("%s: %0d ERROR responses, expected %0d", what, lite_errors - errors_before, errors_expected));
    end
    script_length = 0;
  endtask

  task automatic lite_read(input logic [11:0] address, output logic [31:0] data);
    script_length = 0;
    void'(lite_transfer(address, 1'b0, '0, 3'b010, 0, CANCEL_NONE));
    lite_run($sformatf("read of 0x%03h", address));
    data = script_data[0];
  endtask

  task automatic lite_poll(input logic [11:0] address, input logic [31:0] bits, input logic [31:0] value,
                           input string what);
    logic [31:0] data;
    for (int i = 0; i < POLL_LIMIT; i++) begin
      lite_read(address, data);
      if ((data & bits) === (value & bits)) return;
    end
    error($sformatf("time-out waiting for %s (0x%03h to read 0x%08h in bits 0x%08h)", what, address, value, bits));
    finish_run();
  endtask

  // Read every mapped register at word size; the monitor compares each with the image
  task automatic lite_readback(input string what);
    int access;
    logic [31:0] reset_value;
    logic [31:0] written;
    script_length = 0;
    for (int word = 0; word < 64; word++) begin
      if (table_row(12'(4 * word), access, reset_value, written)) begin
        void'(lite_transfer(12'(4 * word), 1'b0, '0, 3'b010, 0, CANCEL_NONE));
      end
    end
    lite_run(what);
  endtask

  // Start the image from the registers that the filling frame and the settling writes left
  task automatic lite_start_model();
    logic [31:0] counts [7];
    lite_reset_model();
    lite_know(ADDR_CONTROL, 32'hFFFF_FFFF, CONTROL_ENABLE | CONTROL_DISCARD);
    lite_know(ADDR_STATUS, 32'hFFFF_FFEF, 32'h0000_030B);
    lite_know(ADDR_FRAME_ROWS, 32'hFFFF_FFFF, 32'h0000_0123);
    lite_know(ADDR_PIXEL_SCALE, 32'hFFFF_FFFF, 32'h0000_0180);
    for (int i = 0; i < 8; i++) lite_know(12'h020 + 12'(4 * i), 32'hFFFF_FFFF, 32'(3 + 2 * i));
    lite_thresholds_known();
    counts = '{32'd17, 32'd1, 32'd1, 32'd4, 32'd1, 32'd0, 32'd0};
    lite_counters_known(counts);
    lite_model_on = 1'b1;
    lite_readback("registers before the AHB-Lite sweep");
  endtask

  // Byte address of a transfer: any byte lane for bytes, either half for halfwords
  function automatic logic [11:0] lite_address_of(logic [11:0] offset, logic [2:0] size);
    logic [31:0] draw;
    draw = next_random(lite_random_state);
    case (size)
      3'b000: return {offset[11:2], draw[1:0]};
      3'b001: return {offset[11:2], draw[1], 1'b0};
      default: return {offset[11:2], 2'b00};
    endcase
  endfunction

  // Write data of the sweep
  // A word write to a writable register keeps its value and starts no request; any other write
  // carries ones or a random value, which must change nothing.
  function automatic logic [31:0] lite_sweep_data(logic [11:0] offset, logic [2:0] size);
    int access;
    logic [31:0] reset_value;
    logic [31:0] written;
    logic [31:0] draw;
    draw = next_random(lite_random_state);
    if (!table_row(offset, access, reset_value, written) || access == ACCESS_RO || size != 3'b010) begin
      return draw[31] ? 32'hFFFF_FFFF : next_random(lite_random_state);
    end
    case (access)
      ACCESS_CONTROL: return lite_value[offset[7:2]] | 32'hFFFF_FFE0;
      ACCESS_STATUS: return ~written;
      default: return lite_value[offset[7:2]] | ~written;
    endcase
  endfunction

  // Word writes come last, so that the other sizes meet STATUS bit 3 still known
  localparam logic [2:0] LITE_WRITE_SIZES [8] = '{3'd0, 3'd1, 3'd3, 3'd4, 3'd5, 3'd6, 3'd7, 3'd2};

  // Reads at every size, then writes at every size; behind a write to a mapped offset, STATUS and CONTROL
  function automatic bit lite_add_offset(input logic [11:0] offset);
    int access;
    logic [31:0] reset_value;
    logic [31:0] written;
    logic [2:0] size;
    bit mapped;
    int index;
    mapped = table_row(offset, access, reset_value, written);
    for (int step = 0; step < 8; step++) begin
      index = lite_transfer(lite_address_of(offset, 3'(step)), 1'b0, '0, 3'(step), 0, CANCEL_NONE);
      if (step[0]) script[index].trans = 2'b11;
    end
    for (int step = 0; step < 8; step++) begin
      size = LITE_WRITE_SIZES[step];
      index = lite_transfer(lite_address_of(offset, size), 1'b1, lite_sweep_data(offset, size), size, 0, CANCEL_NONE);
      if (step[0]) script[index].trans = 2'b11;
      if (mapped) begin
        void'(lite_transfer(ADDR_STATUS, 1'b0, '0, 3'b010, 0, CANCEL_NONE));
        void'(lite_transfer(ADDR_CONTROL, 1'b0, '0, 3'b010, 0, CANCEL_NONE));
      end
    end
    return mapped && access == ACCESS_RW && offset != ADDR_FRAME_ROWS;
  endfunction

  task automatic lite_sweep_batch(input int last_word, input bit divider_started);
    lite_run($sformatf("AHB-Lite sweep up to 0x%03h", 4 * last_word));
    if (divider_started) begin
      lite_poll(ADDR_STATUS, 32'h0000_0008, 32'h0000_0008, "thresholds ready in the sweep");
      lite_thresholds_known();
    end
  endtask

  // Every word offset, read and written at sizes 0 to 7, and every register read back after each quarter
  task automatic lite_sweep();
    int access;
    logic [31:0] reset_value;
    logic [31:0] written;
    int items;
    bit divider_started;
    logic [31:0] counts [7];
    longint taken_before;
    longint errors_before;
    longint compared_before;
    note("AHB-Lite sweep: every word offset read and written at sizes 0 to 7");
    taken_before = lite_taken;
    errors_before = lite_errors;
    compared_before = lite_compared;
    lite_start_model();
    script_length = 0;
    divider_started = 1'b0;
    lite_random_state = 32'h3C6E_F372 ^ (32'(seed) * 32'h0003_0001);
    if (lite_random_state == 0) lite_random_state = 32'h1;
    for (int word = 0; word < 1024; word++) begin
      items = table_row(12'(4 * word), access, reset_value, written) ? 32 : 16;
      if (script_length + items > SCRIPT_DEPTH) begin
        lite_sweep_batch(word - 1, divider_started);
        divider_started = 1'b0;
      end
      divider_started = lite_add_offset(12'(4 * word));

      // End the batch behind a word write that restarts the divider, so that no other write meets it running
      if (divider_started) begin
        lite_sweep_batch(word, divider_started);
        divider_started = 1'b0;
      end
      if (word % 256 == 255) begin
        lite_sweep_batch(word, divider_started);
        divider_started = 1'b0;
        lite_readback($sformatf("registers after the sweep up to 0x%03h", 4 * word));
      end
    end

    // A snapshot shows that the core's counts and flags were not cleared
    script_length = 0;
    void'(lite_transfer(ADDR_CONTROL, 1'b1, CONTROL_ENABLE | CONTROL_DISCARD | CONTROL_SNAPSHOT, 3'b010, 0,
                        CANCEL_NONE));
    lite_run("snapshot after the sweep");
    lite_poll(ADDR_CONTROL, 32'h0000_000E, 32'h0, "snapshot after the sweep to be acknowledged");
    lite_poll(ADDR_STATUS, 32'h0000_0002, 32'h0000_0002, "snapshot after the sweep");
    lite_know(ADDR_CONTROL, 32'h0000_000E, 32'h0);
    lite_know(ADDR_STATUS, 32'h0000_0306, 32'h0000_0302);
    counts = '{32'd17, 32'd1, 32'd1, 32'd4, 32'd1, 32'd0, 32'd0};
    lite_counters_known(counts);
    lite_readback("registers after the snapshot that ends the sweep");
    note($sformatf("AHB-Lite sweep done: %0d transfers taken, %0d ERROR, %0d reads compared with the register image",
                   lite_taken - taken_before, lite_errors - errors_before, lite_compared - compared_before));
  endtask

  // Transfers of ours whose address phase waits while a second slave stretches its data phase
  task automatic lite_stall_checks();
    int index;
    longint taken_before;
    longint cut_before;
    longint compared_before;
    logic [31:0] counts [7];
    note("AHB-Lite: transfers waiting behind a second slave's stretched data phase");
    taken_before = lite_taken;
    cut_before = lite_cut;
    compared_before = lite_compared;

    // Start from a fabric reset, so that every register is known again
    script_length = 0;
    index = script_reset(3, 0, 12'h0FC, 1'b0);
    lite_expected[index] = RESULT_RESET;
    lite_run("fabric reset before the stalled transfers");
    lite_readback("registers after the fabric reset");

    // A rejected word and an empty frame give the core counts to snapshot
    send_figure({4'h2, 124'h0}, -1);
    send_figure({4'h1, 124'h0}, -1);
    figure_idle(0);
    repeat (1500) @(posedge core_clk);

    // Writes and reads held for one and for several cycles, with BUSY and IDLE among them
    script_length = 0;
    void'(lite_other(1'b1, 1, 0));
    void'(lite_transfer(ADDR_FRAME_ROWS, 1'b1, 32'h0000_0ABC, 3'b010, 0, CANCEL_NONE));
    void'(lite_other(1'b0, 3, 0));
    void'(lite_transfer(ADDR_FRAME_ROWS, 1'b0, '0, 3'b010, 0, CANCEL_NONE));
    void'(lite_other(1'b1, 2, 0));
    void'(lite_not_taken(ADDR_FRAME_ROWS, 1'b1, 2'b01));
    void'(lite_not_taken(12'h0FC, 1'b0, 2'b00));
    void'(lite_transfer(ADDR_ID, 1'b0, '0, 3'b110, 0, CANCEL_NONE));
    void'(lite_other(1'b0, 4, 0));
    void'(lite_transfer(ADDR_FRAME_ROWS, 1'b0, '0, 3'b011, 0, CANCEL_NONE));
    lite_run("transfers behind a stretched data phase");

    // Erroring transfers held, then the next transfer placed in the second cycle or turned to IDLE in the first
    script_length = 0;
    void'(lite_other(1'b1, 1, 0));
    void'(lite_transfer(12'h0FC, 1'b0, '0, 3'b101, 0, CANCEL_NONE));
    void'(lite_transfer(ADDR_FRAME_ROWS, 1'b1, 32'h0000_0123, 3'b010, 1, CANCEL_NONE));
    void'(lite_other(1'b0, 4, 0));
    void'(lite_transfer(ADDR_ID, 1'b1, 32'hFFFF_FFFF, 3'b010, 0, CANCEL_NONE));
    index = lite_transfer(ADDR_FRAME_ROWS, 1'b1, 32'h0000_0FFF, 3'b010, 0, CANCEL_IN_CYCLE);
    lite_expected[index] = RESULT_CANCELLED;
    void'(lite_transfer(ADDR_FRAME_ROWS, 1'b0, '0, 3'b010, 0, CANCEL_NONE));
    void'(lite_transfer(ADDR_ACCEPTED, 1'b1, 32'hFFFF_FFFF, 3'b110, 0, CANCEL_NONE));
    void'(lite_other(1'b1, 2, 1));
    void'(lite_not_taken(12'h0FC, 1'b1, 2'b01));
    void'(lite_transfer(12'h800, 1'b0, '0, 3'b111, 0, CANCEL_NONE));
    void'(lite_transfer(ADDR_FRAME_ROWS, 1'b0, '0, 3'b010, 0, CANCEL_NONE));
    lite_run("erroring transfers behind a stretched data phase");

    // A snapshot with clear written while held must make one handshake, which returns the counts before the clear
    script_length = 0;
    void'(lite_other(1'b1, 3, 0));
    void'(lite_transfer(ADDR_CONTROL, 1'b1, CONTROL_SNAPSHOT | CONTROL_CLEAR, 3'b010, 0, CANCEL_NONE));
    void'(lite_transfer(ADDR_CONTROL, 1'b0, '0, 3'b010, 0, CANCEL_NONE));
    lite_run("snapshot with clear behind a stretched data phase");
    lite_poll(ADDR_CONTROL, 32'h0000_000E, 32'h0, "snapshot with clear to be acknowledged");
    lite_poll(ADDR_STATUS, 32'h0000_0002, 32'h0000_0002, "snapshot with clear");
    lite_know(ADDR_CONTROL, 32'h0000_000E, 32'h0);
    lite_know(ADDR_STATUS, 32'h0000_0306, 32'h0000_0102);
    counts = '{32'd0, 32'd1, 32'd0, 32'd4, 32'd1, 32'd0, 32'd0};
    lite_counters_known(counts);
    lite_readback("counts from the snapshot with clear");

    // Sticky bit 8 written while held: 0 clears nothing, BUSY is not taken, 1 clears it
    script_length = 0;
    void'(lite_other(1'b1, 2, 0));
    void'(lite_transfer(ADDR_STATUS, 1'b1, 32'h0000_0000, 3'b010, 0, CANCEL_NONE));
    void'(lite_transfer(ADDR_STATUS, 1'b0, '0, 3'b010, 0, CANCEL_NONE));
    void'(lite_other(1'b1, 1, 0));
    void'(lite_not_taken(ADDR_STATUS, 1'b1, 2'b01));
    void'(lite_transfer(ADDR_STATUS, 1'b0, '0, 3'b010, 0, CANCEL_NONE));
    void'(lite_other(1'b1, 5, 0));
    void'(lite_transfer(ADDR_STATUS, 1'b1, 32'h0000_0100, 3'b010, 0, CANCEL_NONE));
    void'(lite_transfer(ADDR_STATUS, 1'b0, '0, 3'b010, 0, CANCEL_NONE));
    lite_run("sticky bit written behind a stretched data phase");

    // A snapshot alone, held, shows the counts and flags that the clear restarted
    script_length = 0;
    void'(lite_other(1'b0, 1, 0));
    void'(lite_transfer(ADDR_CONTROL, 1'b1, CONTROL_SNAPSHOT, 3'b010, 0, CANCEL_NONE));
    lite_run("snapshot behind a stretched data phase");
    lite_poll(ADDR_CONTROL, 32'h0000_000E, 32'h0, "snapshot to be acknowledged");
    lite_poll(ADDR_STATUS, 32'h0000_0002, 32'h0000_0002, "snapshot");
    lite_know(ADDR_CONTROL, 32'h0000_000E, 32'h0);
    lite_know(ADDR_STATUS, 32'h0000_0306, 32'h0000_0002);
    counts = '{32'd0, 32'd0, 32'd0, 32'd0, 32'd0, 32'd0, 32'd0};
    lite_counters_known(counts);
    lite_readback("counts after the clear");

    // Fabric reset while a transfer of ours is held in its address phase: it gets no response
    script_length = 0;
    index = lite_other(1'b1, 3, 0);
    lite_expected[index] = RESULT_CUT;
    index = script_reset(2, 0, 12'h0FC, 1'b0);
    script[index].lead = 1;
    lite_expected[index] = RESULT_RESET;
    void'(lite_transfer(ADDR_FRAME_ROWS, 1'b0, '0, 3'b010, 0, CANCEL_NONE));
    void'(lite_transfer(ADDR_FRAME_ROWS, 1'b1, 32'h0000_0042, 3'b010, 0, CANCEL_NONE));
    index = lite_other(1'b0, 6, 0);
    lite_expected[index] = RESULT_CUT;
    index = script_reset(3, 0, ADDR_FRAME_ROWS, 1'b1);
    script[index].lead = 4;
    lite_expected[index] = RESULT_RESET;
    void'(lite_transfer(ADDR_FRAME_ROWS, 1'b0, '0, 3'b010, 0, CANCEL_NONE));
    lite_run("fabric reset during a held address phase");

    // Fabric reset in the first ERROR cycle of a transfer that was held
    script_length = 0;
    void'(lite_other(1'b0, 2, 0));
    index = lite_transfer(12'h0FC, 1'b1, 32'hFFFF_FFFF, 3'b100, 0, CANCEL_NONE);
    lite_expected[index] = RESULT_CUT;
    index = script_reset(2, 0, ADDR_STATUS, 1'b0);
    lite_expected[index] = RESULT_RESET;
    void'(lite_transfer(ADDR_STATUS, 1'b0, '0, 3'b010, 0, CANCEL_NONE));
    void'(lite_transfer(ADDR_FRAME_ROWS, 1'b0, '0, 3'b010, 0, CANCEL_NONE));
    lite_run("fabric reset in the first ERROR cycle of a held transfer");
    lite_readback("registers after the fabric resets");

    if (lite_cut - cut_before != 1) error($sformatf("AHB-Lite: %0d responses cut by fabric resets, expected 1",
                                                     lite_cut - cut_before));
    note($sformatf("AHB-Lite: %0d transfers taken around stretched data phases and fabric resets, %0d reads compared",
                   lite_taken - taken_before, lite_compared - compared_before));
  endtask

  // Start from both resets, so that the checks can follow any other run
  task automatic error_checks();
    longint errors_before;
    int index;
    note("ERROR responses: core and fabric reset first");
    figure_idle(0);
    pulse_core_reset(8, 1'b0);
    script_length = 0;
    index = script_reset(3, 0, 12'h0FC, 1'b0);
    expect_item(index, RESULT_RESET, '0);
    run_checked_script("fabric reset before the checks");
    errors_before = ahb_error_count;
    error_random_state = 32'hA5A5_0F0F ^ (32'(seed) * 32'h0001_0001);
    if (error_random_state == 0) error_random_state = 32'h1;
    error_table_check();
    if (lanes == 16) expect_register(ADDR_ID, 32'h0001_0110, "ID at 16 lanes");
    mapped_access_checks();
    settle_error_state();
    error_class_checks();
    error_sweep();
    lite_sweep();
    error_ignored_checks();
    error_back_to_back_checks();
    error_reset_checks();
    clear_behind_snapshot_check();
    lite_stall_checks();
    note($sformatf("%0d ERROR responses seen, %0d expected by the scripts; %0d script items differed",
                   ahb_error_count - errors_before, error_transfers_expected, error_script_faults));
    if (ahb_error_count - errors_before != error_transfers_expected) error("ERROR count differs from the scripts'");
  endtask

  // ---------------------------------------------------------------------------
  // Core reset asserted between clock edges

  // What the ports are doing when core_rst_n falls
  localparam int EDGE_IDLE = 0;
  localparam int EDGE_FIGURES = 1;
  localparam int EDGE_HELD = 2;
  localparam int EDGE_RECORDS = 3;
  localparam int EDGE_KINDS = 4;

  localparam int EDGE_LEADS = 10;
  localparam int EDGE_LOW_EDGES = 6;
  localparam int EDGE_HOLD_EDGES = 24;
  localparam int EDGE_ROWS = 2;
  localparam int EDGE_FIRST_COLUMN = 64;

  int edge_period_ps = 0;

  function automatic string edge_kind_name(int kind);
    case (kind)
      EDGE_IDLE: return "fig_ready high and no word offered";
      EDGE_FIGURES: return "end-of-frame words offered";
      EDGE_HELD: return "a record held with vio_ready low";
      default: return "records leaving with vio_ready high";
    endcase
  endfunction

  // Time from core_rst_n falling to the next rising edge: 456 ps, 1 ps, a period less
  // 1 ps, and eighths of the period
  function automatic int edge_lead_ps(int index);
    case (index)
      0: return 456;
      1: return 1;
      2: return edge_period_ps - 1;
      default: return (index - 2) * edge_period_ps / 8;
    endcase
  endfunction

  // Wait from a rising edge until core_rst_n is to change lead_ps ahead of the next one
  // The period is the shortest of several, so that a lead can come out 1 ps long but never
  // short if the half periods are rounded unevenly to the time step.
  task automatic edge_wait_lead(input int lead_ps);
    #(real'(edge_period_ps - lead_ps) / 1000.0);
  endtask

  // One frame of sixteen 3-pixel fills 7 pixels apart in its last row
  // Both rules are 6 pixels, so every fill and every gap between two fills is reported,
  // 31 records from 7 words.
  task automatic edge_frame();
    int column;
    for (int fill = 0; fill < 16; fill++) begin
      column = EDGE_FIRST_COLUMN + 7 * fill;
      expect_horizontal(0, EDGE_ROWS - 1, column + 2, 1'b0, 3);
      if (fill < 15) expect_horizontal(0, EDGE_ROWS - 1, column + 6, 1'b1, 4);
      send_figure(rectangle(EDGE_ROWS - 1, column, 3), -1);
    end
    send_figure({4'h1, 124'h0}, -1);
  endtask

  // Configure, send the frame, and assert core_rst_n lead_ps ahead of an edge
  // Edges 1 and 2 are the first two that sample core_rst_n low. The ports work as usual
  // at both, fall just after edge 2, and are low from edge 3 on, where nothing may move.
  task automatic edge_reset_case(input int lead_ps, input int kind);
    realtime fall_time;
    realtime edge_time [EDGE_LOW_EDGES];
    logic ready_at [EDGE_LOW_EDGES];
    logic valid_at [EDGE_LOW_EDGES];
    int words_early;
    int records_early;
    int moved_in_reset;
    int release_lead_ps;
    int actual_lead_ps;
    int waited;
    bit reached;

    program_horizontal(EDGE_ROWS, 6, 6);
    if (kind == EDGE_HELD) ready_low_request = 1000;
    edge_frame();
    if (kind != EDGE_FIGURES) figure_idle(0);

    // Bring the ports to the case's state at an edge
    waited = 0;
    do begin
      @(posedge core_clk);
      case (kind)
        EDGE_HELD: reached = ready_low_left > 0 && vio_valid === 1'b1 && vio_ready === 1'b0;
        EDGE_RECORDS: reached = vio_valid === 1'b1 && vio_ready === 1'b1;
        default: reached = fig_ready === 1'b1;
      endcase
      if (++waited > DRAIN_TIMEOUT) begin
        error($sformatf("reset between edges: the ports never showed %s", edge_kind_name(kind)));
        finish_run();
      end
    end while (!reached);

    // Assert the reset and sample the ports at each edge after it
    edge_wait_lead(lead_ps);
    core_rst_n = 1'b0;
    fall_time = $realtime;
    words_early = 0;
    records_early = 0;
    moved_in_reset = 0;
    for (int edge_index = 0; edge_index < EDGE_LOW_EDGES; edge_index++) begin
      @(posedge core_clk);
      edge_time[edge_index] = $realtime;
      ready_at[edge_index] = fig_ready;
      valid_at[edge_index] = vio_valid;
      if (edge_index < 2) begin
        words_early += (fig_valid === 1'b1 && fig_ready === 1'b1);
        records_early += (vio_valid === 1'b1 && vio_ready === 1'b1);
      end else begin
        moved_in_reset += (fig_valid === 1'b1 && fig_ready === 1'b1) + (vio_valid === 1'b1 && vio_ready === 1'b1);
      end
    end
    actual_lead_ps = int'((edge_time[0] - fall_time) * 1000.0);
    note($sformatf("core_rst_n fell %0d ps ahead of edge 1 with %s: fig_ready %b%b%b, vio_valid %b%b%b at edges 1 to 3",
                   actual_lead_ps, edge_kind_name(kind), ready_at[0], ready_at[1], ready_at[2],
                   valid_at[0], valid_at[1], valid_at[2]));
    if (actual_lead_ps < lead_ps || actual_lead_ps > lead_ps + 1) begin
      error($sformatf("reset between edges: core_rst_n fell at %0.3f ns, not %0d ps ahead of the edge at %0.3f ns",
                      fall_time, lead_ps, edge_time[0]));
    end

    // Check edges 1 and 2 as ordinary edges for the case's port
    for (int edge_index = 0; edge_index < 2; edge_index++) begin
      if (kind == EDGE_IDLE && ready_at[edge_index] !== 1'b1) begin
        error($sformatf("fig_ready %b at edge %0d, core_rst_n fell %0d ps ahead of edge 1; expected high at edges 1 and 2",
                        ready_at[edge_index], edge_index + 1, lead_ps));
      end
      if (kind inside {EDGE_HELD, EDGE_RECORDS} && valid_at[edge_index] !== 1'b1) begin
        error($sformatf("vio_valid %b at edge %0d, core_rst_n fell %0d ps ahead of edge 1 with %s; expected high at edges 1 and 2",
                        valid_at[edge_index], edge_index + 1, lead_ps, edge_kind_name(kind)));
      end
    end
    if (kind == EDGE_RECORDS && records_early != 2) begin
      error($sformatf("%0d records taken at edges 1 and 2 with vio_ready high, not 2", records_early));
    end

    // Check that a port high at edge 2 falls in that edge's time step
    if (ready_at[1] === 1'b1 && fig_ready_changed != edge_time[1]) begin
      error($sformatf("fig_ready fell at %0.3f ns, not with edge 2 at %0.3f ns (core_rst_n fell at %0.3f ns)",
                      fig_ready_changed, edge_time[1], fall_time));
    end
    if (valid_at[1] === 1'b1 && vio_valid_changed != edge_time[1]) begin
      error($sformatf("vio_valid fell at %0.3f ns, not with edge 2 at %0.3f ns (core_rst_n fell at %0.3f ns)",
                      vio_valid_changed, edge_time[1], fall_time));
    end

    // Check that nothing moves from edge 3 on
    for (int edge_index = 2; edge_index < EDGE_LOW_EDGES; edge_index++) begin
      if (ready_at[edge_index] !== 1'b0 || valid_at[edge_index] !== 1'b0) begin
        error($sformatf("fig_ready %b and vio_valid %b at edge %0d with core_rst_n low; both are low from edge 3",
                        ready_at[edge_index], valid_at[edge_index], edge_index + 1));
      end
    end
    if (moved_in_reset != 0) error($sformatf("%0d words or records taken with the core in reset", moved_in_reset));
    if (kind == EDGE_FIGURES) note($sformatf("%0d end-of-frame words taken at edges 1 and 2", words_early));

    // Hold the reset long enough for the fabric side to see it, then release it between
    // edges at another point of the cycle
    figure_idle(0);
    ready_low_request = 0;
    ready_low_left = 0;
    repeat (EDGE_HOLD_EDGES - EDGE_LOW_EDGES) @(posedge core_clk);
    release_lead_ps = (lead_ps + edge_period_ps / 2) % edge_period_ps;
    if (release_lead_ps == 0) release_lead_ps = 1;
    @(posedge core_clk);
    edge_wait_lead(release_lead_ps);
    core_rst_n = 1'b1;
    check_core_reset_status("after a core reset between edges");
  endtask

  // Scan mode passes core_rst_n to the core's reset, so fig_ready falls with the pin
  task automatic edge_scan_mode_check();
    realtime fall_time;
    int waited;
    note("scan mode: core_rst_n asserted between edges with fig_ready high");
    program_horizontal(EDGE_ROWS, 6, 6);
    waited = 0;
    do begin
      @(posedge core_clk);
      if (++waited > DRAIN_TIMEOUT) begin
        error("scan mode check: fig_ready did not rise after the configuration");
        finish_run();
      end
    end while (fig_ready !== 1'b1);
    @(negedge core_clk);
    scan_mode = 1'b1;
    @(posedge core_clk);
    if (fig_ready !== 1'b1) error("fig_ready fell when scan_mode rose with core_rst_n high");
    edge_wait_lead(456);
    core_rst_n = 1'b0;
    fall_time = $realtime;
    #0.001;
    if (fig_ready !== 1'b0 || fig_ready_changed != fall_time) begin
      error($sformatf("scan mode: fig_ready %b 1 ps after core_rst_n fell at %0.3f ns, last changed at %0.3f ns",
                      fig_ready, fall_time, fig_ready_changed));
    end
    repeat (4) @(posedge core_clk);

    // Leave scan mode once the synchronizer holds the reset too, then release as usual
    @(negedge core_clk);
    scan_mode = 1'b0;
    repeat (EDGE_HOLD_EDGES - 4) @(posedge core_clk);
    edge_wait_lead(edge_period_ps / 3);
    core_rst_n = 1'b1;
    check_core_reset_status("after the core reset in scan mode");
  endtask

  // Every lead with every port state, the scan mode check, then one whole frame
  task automatic reset_between_edges_checks();
    realtime previous_edge;
    int period_ps;
    int longest_ps;
    @(posedge core_clk);
    edge_period_ps = 0;
    longest_ps = 0;
    for (int edge_index = 0; edge_index < 8; edge_index++) begin
      previous_edge = $realtime;
      @(posedge core_clk);
      period_ps = int'(($realtime - previous_edge) * 1000.0);
      if (edge_period_ps == 0 || period_ps < edge_period_ps) edge_period_ps = period_ps;
      if (period_ps > longest_ps) longest_ps = period_ps;
    end
    note($sformatf("core reset between edges: %0d leads, %0d port states, core_clk periods of %0d to %0d ps",
                   EDGE_LEADS, EDGE_KINDS, edge_period_ps, longest_ps));
    for (int lead = 0; lead < EDGE_LEADS; lead++) begin
      for (int kind = 0; kind < EDGE_KINDS; kind++) edge_reset_case(edge_lead_ps(lead), kind);
    end
    edge_scan_mode_check();

    note("whole frame after the resets");
    program_horizontal(EDGE_ROWS, 6, 6);
    edge_frame();
    figure_idle(0);
    expect_all_records("frame after the resets between edges");
  endtask

  // ---------------------------------------------------------------------------
  // Test selection

  initial begin : main
    logic [31:0] id;
    string ready_name;
    string cases;
    int pauses;
    int phases;
    pauses = -1;

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("inject_error=%d", inject_error));
    void'($value$plusargs("row_report=%d", row_report));
    void'($value$plusargs("errors=%d", errors_after));
    ready_random_state = 32'h9E37_79B9 ^ (32'(seed) * 32'h0101_0101);
    figure_random_state = 32'h85EB_CA6B ^ (32'(seed) * 32'h0001_0003);
    if (ready_random_state == 0) ready_random_state = 32'h1;
    if (figure_random_state == 0) figure_random_state = 32'h1;

    case (test_name)
      "workload": begin
        case_name = "workload";
        print_figures = 1'b1;
      end
      "ready_toggle": begin
        case_name = "dense_records";
        ready_mode = READY_TOGGLE;
      end
      "ready_random": begin
        case_name = "workload";
        ready_mode = READY_RANDOM;
      end
      "pauses": begin
        case_name = "workload";
        figure_pauses = 1'b1;
      end
      "dense_records", "one_row_figures": begin
        case_name = test_name;
        check_row_time = 1'b1;
      end
      "crossed_insert", "frames", "rejects", "config_midframe", "discard", "short": begin
        case_name = test_name;
      end
      "resets", "errors", "reset_between_edges": ;
      default: begin
        error({"unknown test ", test_name});
        finish_run();
      end
    endcase
    void'($value$plusargs("case=%s", case_name));
    if ($value$plusargs("ready=%s", ready_name)) begin
      case (ready_name)
        "high": ready_mode = READY_HIGH;
        "toggle": ready_mode = READY_TOGGLE;
        "random": ready_mode = READY_RANDOM;
        default: begin
          error({"unknown vio_ready pattern ", ready_name});
          finish_run();
        end
      endcase
    end
    void'($value$plusargs("pauses=%d", pauses));
    if (pauses >= 0) figure_pauses = (pauses != 0);
    void'($value$plusargs("traffic_case=%s", traffic_case));
    void'($value$plusargs("short_case=%s", short_case));
    cases = case_name;
    if (test_name == "resets") cases = {traffic_case, " and ", short_case};
    if (test_name == "errors" || test_name == "reset_between_edges") cases = "none";
    if (errors_after) cases = {cases, ", ERROR checks after it"};
    note($sformatf("test %s, case %s, seed %0d, core clock %.3f ns", test_name, cases, seed, core_period_ns));

    power_up(test_name == "resets");

    // Lanes from the ID register
    ahb_read(ADDR_ID, id);
    if (id[31:16] !== 16'h0001 || id[15:8] !== 8'h01 || !(id[7:0] inside {8'd16, 8'd32})) begin
      error($sformatf("ID reads 0x%08h", id));
      finish_run();
    end
    lanes = int'(id[7:0]);
    phases = (test_name == "resets") ? RESET_PHASES : (test_name == "config_midframe") ? 2
             : (test_name == "errors" || test_name == "reset_between_edges") ? 0 : 1;
    if (print_figures) $display("FIGURE lanes %0d", lanes);

    for (int phase = 0; phase < phases; phase++) begin
      string name;
      int inject;
      name = case_name;
      inject = INJECT_NONE;
      if (test_name == "resets") prepare_reset_phase(phase, name, inject);
      if (test_name == "config_midframe" && phase == 1) begin
        pulse_core_reset(8, 1'b0);
        name = short_case;
        inject = INJECT_EARLY_APPLY;
      end
      run_case(name, inject);
    end
    if (test_name == "rejects") sticky_and_clear();
    if (test_name == "resets") enable_off_check();

    if (ready_mode == READY_HIGH && !figure_pauses) report_row_time();
    report_latency();
    note($sformatf("%0d figure words taken in all; %0d records checked and %0d stall cycles since the last core reset",
                   figures_taken, bench_records, bench_stalls));
    if (test_name == "errors" || errors_after) error_checks();
    if (test_name == "resets") handshake_and_frame_checks();
    if (test_name == "resets") last_row_switch_check(1);
    if (test_name == "resets" || test_name == "reset_between_edges") reset_between_edges_checks();

    // Let the checker take the edge that ended the last transfer
    @(negedge ahb_hclk);
    note($sformatf("fabric: %0d transfers ended OKAY and %0d ERROR, %0d responses cut by a reset",
                   ahb_okay_count, ahb_error_count, ahb_cut_count));
    finish_run();
  end

endmodule
