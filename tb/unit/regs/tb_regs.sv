// Register file and crossing unit testbench

module tb_regs #(
  parameter int LANES = 32,
  parameter int CORE_HALF = 499
);


  localparam int AHB_HALF = 2000;
  localparam int AHB_PERIOD = 2 * AHB_HALF;
  localparam int CORE_PERIOD = 2 * CORE_HALF;

  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] CONTROL = 12'h004;
  localparam logic [11:0] STATUS = 12'h008;
  localparam logic [11:0] FRAME_ROWS = 12'h00C;
  localparam logic [11:0] PIXEL_SCALE = 12'h010;
  localparam logic [11:0] RULE_WIDTH = 12'h020;
  localparam logic [11:0] RULE_SPACE = 12'h030;
  localparam logic [11:0] THRESHOLD = 12'h040;
  localparam logic [11:0] COUNTER = 12'h080;

  logic core_clk = 1'b0;
  logic ahb_hclk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ahb_hresetn = 1'b0;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic core_rst_n_sync;

  logic ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = '0;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'b010;
  logic [31:0] ahb_hwdata = '0;
  logic ahb_hready;
  logic [31:0] ahb_hrdata;
  logic ahb_hreadyout;
  logic ahb_hresp;

  logic cfg_request;
  logic cfg_acknowledge;
  logic [70:0] cfg_data;
  logic snap_request;
  logic snap_clear;
  logic snap_acknowledge;
  logic [226:0] snap_data;
  logic core_ready;

  logic between_frames = 1'b1;
  logic frontend_idle = 1'b1;
  logic backend_idle = 1'b1;
  logic stream_on = 1'b0;
  logic stream_between;
  logic between_frames_in;
  logic frontend_idle_in;
  logic [6:0] increments = '0;

  logic [12:0] cfg_frame_rows;
  logic cfg_valid;
  logic cfg_enable;
  logic cfg_waiting;
  logic discard_start;
  logic [27:0] cfg_width_thresholds;
  logic [27:0] cfg_space_thresholds;

  int errors = 0;
  int checks = 0;

  logic other_slave_waits = 1'b0;

  // Another slave on the bus may hold hready low
  assign ahb_hready = ahb_hreadyout && !other_slave_waits;

  always #(CORE_HALF) core_clk = !core_clk;
  always #(AHB_HALF) ahb_hclk = !ahb_hclk;

  mrc_reset_sync u_reset_sync (
    .clk      (core_clk),
    .rst_n_in (core_rst_n),
    .scan_mode(scan_mode),
    .rst_n_out(core_rst_n_sync)
  );

  mrc_regs #(
    .LANES(LANES)
  ) u_regs (
    .clk             (ahb_hclk),
    .rst_n           (ahb_hresetn),
    .scan_en         (scan_en),
    .ahb_hsel        (ahb_hsel),
    .ahb_haddr       (ahb_haddr),
    .ahb_htrans      (ahb_htrans),
    .ahb_hwrite      (ahb_hwrite),
    .ahb_hsize       (ahb_hsize),
    .ahb_hwdata      (ahb_hwdata),
    .ahb_hready      (ahb_hready),
    .ahb_hrdata      (ahb_hrdata),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hresp       (ahb_hresp),
    .cfg_request     (cfg_request),
    .cfg_acknowledge (cfg_acknowledge),
    .cfg_data        (cfg_data),
    .snap_request    (snap_request),
    .snap_clear      (snap_clear),
    .snap_acknowledge(snap_acknowledge),
    .snap_data       (snap_data),
    .core_ready      (core_ready)
  );

  mrc_core_control u_core (
    .clk                 (core_clk),
    .rst_n               (core_rst_n_sync),
    .scan_en             (scan_en),
    .cfg_request         (cfg_request),
    .cfg_acknowledge     (cfg_acknowledge),
    .cfg_data            (cfg_data),
    .snap_request        (snap_request),
    .snap_clear          (snap_clear),
    .snap_acknowledge    (snap_acknowledge),
    .snap_data           (snap_data),
    .core_ready          (core_ready),
    .between_frames      (between_frames_in),
    .frontend_idle       (frontend_idle_in),
    .backend_idle        (backend_idle),
    .cfg_frame_rows      (cfg_frame_rows),
    .cfg_valid           (cfg_valid),
    .cfg_enable          (cfg_enable),
    .cfg_waiting         (cfg_waiting),
    .discard_start       (discard_start),
    .cfg_width_thresholds(cfg_width_thresholds),
    .cfg_space_thresholds(cfg_space_thresholds),
    .inc_accepted        (increments[0]),
    .inc_rejected        (increments[1]),
    .inc_dropped         (increments[2]),
    .inc_row             (increments[3]),
    .inc_frame           (increments[4]),
    .inc_record          (increments[5]),
    .inc_stall           (increments[6])
  );

  assign between_frames_in = stream_on ? stream_between : between_frames;
  assign frontend_idle_in = stream_on ? stream_between : frontend_idle;

  // Check helpers
  task automatic check(input bit condition, input string what);
    checks++;
    if (!condition) begin
      errors++;
      $display("[%0t] FAIL %s", $time, what);
    end
  endtask

  task automatic check_equal(input logic [31:0] actual, input logic [31:0] expected, input string what);
    checks++;
    if (actual !== expected) begin
      errors++;
      $display("[%0t] FAIL %s: got 0x%08h, expected 0x%08h", $time, what, actual, expected);
    end
  endtask

  // Reference thresholds
  function automatic int reference_threshold(input int rule, input int scale, input bit diagonal);
    longint numerator;
    longint denominator;
    longint quotient;
    if (rule == 0) return 0;
    if (scale == 0) return 127;
    numerator = diagonal ? (longint'(rule) <<< 24) : (longint'(rule) <<< 8);
    denominator = diagonal ? longint'(scale) * 92682 : longint'(scale);
    quotient = (numerator + denominator - 1) / denominator;
    return (quotient > 127) ? 127 : int'(quotient);
  endfunction

  // Bus functional model: back-to-back transfers
  typedef struct {
    bit write;
    logic [11:0] address;
    logic [31:0] data;
    logic [2:0] size;
  } transfer_t;

  transfer_t transfers [16];
  logic [31:0] read_data [16];
  logic transfer_response [16];
  int transfer_waits [16];
  int transfer_count = 0;

  task automatic queue_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                                input logic [2:0] size = 3'b010);
    transfers[transfer_count].write = write;
    transfers[transfer_count].address = address;
    transfers[transfer_count].data = data;
    transfers[transfer_count].size = size;
    transfer_count++;
  endtask

  // Starts just after a rising edge of ahb_hclk
  // A waited data phase holds the next address phase on the bus until hready rises.
  task automatic run_transfers();
    logic ready;
    for (int k = 0; k <= transfer_count; k++) begin
      if (k < transfer_count) begin
        ahb_hsel = 1'b1;
        ahb_htrans = 2'b10;
        ahb_haddr = transfers[k].address;
        ahb_hwrite = transfers[k].write;
        ahb_hsize = transfers[k].size;
      end else begin
        ahb_hsel = 1'b0;
        ahb_htrans = 2'b00;
        ahb_hwrite = 1'b0;
      end
      if (k > 0) begin
        ahb_hwdata = transfers[k-1].data;
        transfer_waits[k-1] = 0;
      end
      do begin
        @(negedge ahb_hclk);
        if (k > 0) begin
          read_data[k-1] = ahb_hrdata;
        end
        @(posedge ahb_hclk);
        ready = ahb_hready;
        if (k > 0) begin
          transfer_response[k-1] = ahb_hresp;
          if (ready !== 1'b1) transfer_waits[k-1]++;
        end
        #100;
      end while (ready !== 1'b1);
    end
    transfer_count = 0;
  endtask

  // Check that the last transfer ended with the two-cycle ERROR response
  task automatic check_error(input string what);
    check(transfer_response[0] === 1'b1 && transfer_waits[0] == 1, {what, ": ERROR after one wait"});
  endtask

  task automatic ahb_write(input logic [11:0] address, input logic [31:0] data);
    queue_transfer(1'b1, address, data);
    run_transfers();
  endtask

  task automatic ahb_read(input logic [11:0] address, output logic [31:0] data);
    queue_transfer(1'b0, address, 32'd0);
    run_transfers();
    data = read_data[0];
  endtask

  task automatic ahb_idle(input int cycles);
    repeat (cycles) begin
      @(posedge ahb_hclk);
      #100;
    end
  endtask

  task automatic wait_status(input int bit_index, input bit value, input int limit, input string what);
    logic [31:0] status;
    int cycles = 0;
    ahb_read(STATUS, status);
    while (status[bit_index] !== value && cycles < limit) begin
      ahb_read(STATUS, status);
      cycles++;
    end
    check(status[bit_index] === value, what);
  endtask

  task automatic wait_control_clear(input int bit_index, input int limit, input string what);
    logic [31:0] control;
    int cycles = 0;
    ahb_read(CONTROL, control);
    while (control[bit_index] !== 1'b0 && cycles < limit) begin
      ahb_read(CONTROL, control);
      cycles++;
    end
    check(control[bit_index] === 1'b0, what);
  endtask

  // Core-side event model
  int driven [7];

  int event_cycles = 0;
  int event_state = 1;

  initial begin
    forever begin
      @(negedge core_clk);
      if (event_cycles > 0) begin
        event_state = event_state * 1103515245 + 12345;
        increments = 7'(event_state >>> 9);
        for (int i = 0; i < 7; i++) begin
          if (increments[i]) driven[i]++;
        end
        event_cycles--;
      end else begin
        increments = '0;
      end
    end
  end

  task automatic start_events(input int count, input int seed);
    event_state = seed;
    event_cycles = count;
  endtask

  task automatic finish_events();
    while (event_cycles > 0) @(posedge core_clk);
    @(negedge core_clk);
    @(negedge core_clk);
  endtask

  task automatic pulse_events(input int count, input int seed);
    start_events(count, seed);
    finish_events();
  endtask

  // Reset drivers
  // The fabric reset is released in step with ahb_hclk, as AHB-Lite requires.
  task automatic fabric_reset(input int cycles);
    @(posedge ahb_hclk);
    #100;
    ahb_hresetn = 1'b0;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    repeat (cycles) @(posedge ahb_hclk);
    #100;
    ahb_hresetn = 1'b1;
  endtask

  // Hold the core reset for the given time, and over two rising core edges at least, the
  // shortest reset that the block takes
  task automatic core_reset_pulse(input int length);
    core_rst_n = 1'b0;
    fork
      #(length);
      begin
        repeat (2) @(posedge core_clk);
        #100;
      end
    join
    core_rst_n = 1'b1;
  endtask

  // Crossing monitors
  // A capture must see data that stopped changing before its synchronizer sampled the
  // handshake signal, or the capture could take a mixed value.
  time cfg_data_changed = 0;
  time snap_data_changed = 0;
  int cfg_captures = 0;
  int snap_loads = 0;
  int switches = 0;

  time cfg_request_rose = 0;
  time snap_acknowledge_rose = 0;

  always @(cfg_data) cfg_data_changed = $time;
  always @(snap_data) snap_data_changed = $time;
  always @(posedge cfg_request) cfg_request_rose = $time;
  always @(posedge snap_acknowledge) snap_acknowledge_rose = $time;

  always @(posedge core_clk) begin
    if (u_core.cfg_capture) begin
      cfg_captures++;
      check(cfg_data_changed + 2 * CORE_PERIOD <= $time, "configuration stable under the capture");
      check(cfg_data_changed <= cfg_request_rose, "configuration unchanged since the request rose");
    end
    if (u_core.switch_now) begin
      switches++;
    end
  end

  // Holding registers change only at their own load
  logic [70:0] next_last;
  logic [226:0] holding_last;
  always @(posedge core_clk) begin
    bit capturing;
    bit taking;
    capturing = u_core.cfg_capture;
    taking = u_core.snap_capture;
    next_last = u_core.next_cfg;
    holding_last = snap_data;
    #1;
    if (!capturing) check(u_core.next_cfg === next_last, "core configuration holding register loads only at a capture");
    if (!taking) check(snap_data === holding_last, "core snapshot holding register loads only at a capture");
  end

  // An acknowledge is taken only for a request the core has captured
  int cfg_starts = 0;
  int snap_starts = 0;
  int snap_captures = 0;
  always @(posedge core_clk) begin
    if (u_core.snap_capture) snap_captures++;
  end

  // A request cut short by a fabric reset may never reach a slow core, so a fabric reset
  // forgets the requests it drops.
  always @(posedge ahb_hclk) begin
    if (!ahb_hresetn && cfg_request) cfg_starts = cfg_captures;
    if (!ahb_hresetn && snap_request) snap_starts = snap_captures;
    if (u_regs.cfg_start && ahb_hresetn) cfg_starts++;
    if (u_regs.snap_start && ahb_hresetn) snap_starts++;
    if (u_regs.cfg_done && ahb_hresetn) check(cfg_captures >= cfg_starts, "configuration acknowledge follows a capture");
    if (u_regs.snap_done && ahb_hresetn) check(snap_captures >= snap_starts, "snapshot acknowledge follows a capture");
  end

  always @(posedge ahb_hclk) begin
    if (u_regs.snap_load) begin
      snap_loads++;
      check(snap_data_changed + 2 * AHB_PERIOD <= $time, "snapshot stable under the load");
      check(snap_data_changed <= snap_acknowledge_rose, "snapshot unchanged since the acknowledge rose");
    end
  end

  // Switch monitor
  // Every active output changes in the cycle of a switch and in no other.
  logic [71:0] active_last;
  always @(posedge core_clk) begin
    bit switching;
    bit resetting;
    switching = u_core.switch_now;
    resetting = !core_rst_n_sync;
    active_last = {cfg_valid, cfg_waiting, cfg_enable, cfg_space_thresholds, cfg_width_thresholds, cfg_frame_rows};
    #1;
    if (!switching && !resetting) begin
      check({cfg_enable, cfg_space_thresholds, cfg_width_thresholds, cfg_frame_rows} === active_last[69:0],
            "active configuration changes only at a switch");
    end
    if (switching && !resetting) begin
      check(cfg_valid === 1'b1, "valid with the switch");
    end
  end

  always @(posedge core_clk) begin
    if (u_core.switch_now && core_rst_n_sync) begin
      check(between_frames && frontend_idle && backend_idle, "switch only between frames with the core idle");
    end
  end

  // Figure input model
  // Accepts a word a cycle when offered, three words a frame, and holds fig_ready low
  // between frames while a configuration waits (one word can still be taken in the cycle
  // after cfg_waiting rises). between_frames lags the accept by two cycles, as a
  // registered front end would. Every frame must see one configuration.
  logic model_ready;
  logic model_open;
  int model_words;
  logic [1:0] model_between_delay;
  logic [69:0] model_frame_config;
  int model_state = 3;
  int model_frames = 0;
  int race_frames = 0;
  logic model_offer;
  logic model_open_next;

  always @(posedge core_clk) begin
    if (!core_rst_n_sync || !stream_on) begin
      model_ready <= 1'b0;
      model_open <= 1'b0;
      model_words <= 0;
      model_between_delay <= 2'b11;
    end else begin
      model_state = model_state * 1103515245 + 12345;
      model_offer = (model_state >>> 20) % 4 != 0;
      model_open_next = model_open;
      if (model_ready && model_offer) begin
        model_open_next = !model_open || model_words != 2;
      end
      if (model_ready && model_offer) begin
        if (!model_open) begin
          model_open <= 1'b1;
          model_words <= 1;
          model_frame_config <= {cfg_enable, cfg_space_thresholds, cfg_width_thresholds, cfg_frame_rows};
          model_frames++;
          if (cfg_waiting) race_frames++;
        end else begin
          check({cfg_enable, cfg_space_thresholds, cfg_width_thresholds, cfg_frame_rows} === model_frame_config,
                "one configuration for a whole frame");
          if (model_words == 2) begin
            model_open <= 1'b0;
          end
          model_words <= model_words + 1;
        end
      end
      model_ready <= cfg_valid && cfg_enable && (model_open_next || !cfg_waiting);
      model_between_delay <= {model_between_delay[0], !model_open};
    end
  end

  assign stream_between = model_between_delay[1];

  // Configuration the registers would send
  logic [12:0] expected_rows;
  logic [27:0] expected_width;
  logic [27:0] expected_space;
  logic expected_enable;

  task automatic expect_registers(input int rows, input int scale, input int width [4], input int space [4],
                                  input bit enable);
    expected_rows = 13'(rows);
    expected_enable = enable;
    for (int i = 0; i < 4; i++) begin
      expected_width[7*i +: 7] = 7'(reference_threshold(width[i], scale, i >= 2));
      expected_space[7*i +: 7] = 7'(reference_threshold(space[i], scale, i >= 2));
    end
  endtask

  task automatic check_active(input string what);
    check(cfg_valid === 1'b1, {what, ": configuration valid"});
    check_equal(32'(cfg_frame_rows), 32'(expected_rows), {what, ": frame rows"});
    check_equal(32'(cfg_width_thresholds), 32'(expected_width), {what, ": width thresholds"});
    check_equal(32'(cfg_space_thresholds), 32'(expected_space), {what, ": space thresholds"});
    check(cfg_enable === expected_enable, {what, ": enable"});
  endtask

  task automatic program_rules(input int rows, input int scale, input int width [4], input int space [4]);
    ahb_write(FRAME_ROWS, 32'(rows));
    ahb_write(PIXEL_SCALE, 32'(scale));
    for (int i = 0; i < 4; i++) begin
      ahb_write(RULE_WIDTH + 12'(4 * i), 32'(width[i]));
      ahb_write(RULE_SPACE + 12'(4 * i), 32'(space[i]));
    end
  endtask

  task automatic apply_and_wait(input bit enable, input string what);
    ahb_write(CONTROL, {27'd0, 1'b0, 1'b0, 1'b0, 1'b1, enable});
    wait_status(0, 1'b1, 400, {what, ": applied"});
    repeat (80) @(posedge core_clk);
  endtask

  task automatic snapshot_and_wait(input bit clear, input string what);
    ahb_write(CONTROL, {28'd0, clear, 1'b1, 1'b0, 1'b0});
    wait_status(1, 1'b1, 400, {what, ": snapshot current"});
  endtask

  // Consistency after a reset
  // STATUS[0] may read 1 only when the core holds exactly the configuration in the
  // registers, and STATUS[4] must match whether the core holds one at all.
  task automatic check_consistent(input string what);
    logic [31:0] status;
    repeat (200) @(posedge core_clk);
    ahb_read(STATUS, status);
    check(status[4] === !(cfg_valid || cfg_waiting), {what, ": STATUS[4] matches the core"});
    if (status[0]) begin
      check(cfg_valid || cfg_waiting, {what, ": applied means the core holds a configuration"});
    end
    check(u_regs.cfg_request === 1'b0 && u_regs.u_cfg_source.idle, {what, ": configuration handshake idle"});
    check(u_regs.snap_request === 1'b0 && u_regs.u_snap_source.idle, {what, ": snapshot handshake idle"});
  endtask

  // Tests
  int width_rules [4];
  int space_rules [4];

  task automatic test_reset_values();
    logic [31:0] value;
    $display("[%0t] test: reset values and decode", $time);
    ahb_read(ID, value);
    check_equal(value, 32'h0001_0100 | 32'(LANES), "ID");
    ahb_read(CONTROL, value);
    check_equal(value, 32'h0, "CONTROL after reset");
    ahb_read(STATUS, value);
    check_equal(value, 32'h0000_0018, "STATUS after both resets");
    ahb_read(FRAME_ROWS, value);
    check_equal(value, 32'd4096, "FRAME_ROWS after reset");
    ahb_read(PIXEL_SCALE, value);
    check_equal(value, 32'h100, "PIXEL_SCALE after reset");
    ahb_read(12'h014, value);
    check_equal(value, 32'h0, "unmapped read");
    check_error("unmapped read");
    ahb_read(12'hFFC, value);
    check_equal(value, 32'h0, "unmapped read at the top");
    check_error("unmapped read at the top");
    ahb_write(ID, 32'hFFFF_FFFF);
    check_error("write to ID");
    ahb_read(ID, value);
    check_equal(value, 32'h0001_0100 | 32'(LANES), "ID after a write");
    check(transfer_response[0] === 1'b0 && transfer_waits[0] == 0, "ID read: OKAY with no wait");
    for (int i = 0; i < 7; i++) begin
      ahb_read(COUNTER + 12'(4 * i), value);
      check_equal(value, 32'h0, "counter snapshot after reset");
    end
    check(cfg_valid === 1'b0, "no configuration after core reset");
    check(ahb_hreadyout === 1'b1 && ahb_hresp === 1'b0, "no wait states, OKAY");
  endtask

  task automatic test_bus_rules();
    $display("[%0t] test: write then read, sizes, clamps", $time);
    queue_transfer(1'b1, RULE_WIDTH, 32'hABCD_1234);
    queue_transfer(1'b0, RULE_WIDTH, 32'd0);
    queue_transfer(1'b1, FRAME_ROWS, 32'd0);
    queue_transfer(1'b0, FRAME_ROWS, 32'd0);
    queue_transfer(1'b1, FRAME_ROWS, 32'd5000);
    queue_transfer(1'b0, FRAME_ROWS, 32'd0);
    queue_transfer(1'b1, FRAME_ROWS, 32'd17);
    queue_transfer(1'b0, FRAME_ROWS, 32'd0);
    queue_transfer(1'b1, FRAME_ROWS, 32'd99, 3'b001);
    queue_transfer(1'b0, FRAME_ROWS, 32'd0);
    queue_transfer(1'b1, RULE_WIDTH, 32'h7, 3'b000);
    queue_transfer(1'b0, RULE_WIDTH + 12'h3, 32'd0);
    queue_transfer(1'b1, CONTROL, 32'h11);
    queue_transfer(1'b0, CONTROL, 32'd0);
    run_transfers();
    check_equal(read_data[1], 32'h1234, "write then read of a rule");
    check_equal(read_data[3], 32'd1, "FRAME_ROWS clamps 0 to 1");
    check_equal(read_data[5], 32'd4096, "FRAME_ROWS clamps to 4096");
    check_equal(read_data[7], 32'd17, "FRAME_ROWS in range");
    check_equal(read_data[9], 32'd17, "halfword write ignored");
    check_equal(read_data[11], 32'h1234, "byte write ignored, byte address bits ignored");
    check_equal(read_data[13], 32'h11, "CONTROL enable and discard read back");
    ahb_write(CONTROL, 32'h0);
    ahb_write(RULE_WIDTH, 32'h0);
    ahb_write(FRAME_ROWS, 32'd4096);
    wait_status(3, 1'b1, 200, "thresholds ready");
  endtask

  task automatic test_ignored_transfers();
    logic [31:0] value;
    $display("[%0t] test: transfers the slave must ignore", $time);
    ahb_write(RULE_SPACE, 32'd5);
    // BUSY, not selected, and hready held low by another slave
    for (int kind = 0; kind < 3; kind++) begin
      ahb_hsel = (kind != 1);
      ahb_htrans = (kind == 0) ? 2'b01 : 2'b10;
      ahb_haddr = RULE_SPACE;
      ahb_hwrite = 1'b1;
      ahb_hsize = 3'b010;
      other_slave_waits = (kind == 2);
      @(posedge ahb_hclk);
      #100;
      ahb_hsel = 1'b0;
      ahb_htrans = 2'b00;
      other_slave_waits = 1'b0;
      ahb_hwdata = 32'd66;
      @(posedge ahb_hclk);
      #100;
      ahb_read(RULE_SPACE, value);
      check_equal(value, 32'd5, $sformatf("ignored write, kind %0d", kind));
    end
    // SEQ is served like NONSEQ
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b11;
    ahb_haddr = RULE_SPACE;
    ahb_hwrite = 1'b1;
    @(posedge ahb_hclk);
    #100;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = 32'd67;
    @(posedge ahb_hclk);
    #100;
    ahb_read(RULE_SPACE, value);
    check_equal(value, 32'd67, "SEQ write served");
    ahb_write(RULE_SPACE, 32'd0);
    wait_status(3, 1'b1, 200, "thresholds ready");
  endtask

  task automatic check_thresholds(input int scale, input string what);
    logic [31:0] value;
    for (int i = 0; i < 4; i++) begin
      ahb_read(THRESHOLD + 12'(4 * i), value);
      check_equal(value, {17'd0, 7'(reference_threshold(space_rules[i], scale, i >= 2)), 1'b0,
                          7'(reference_threshold(width_rules[i], scale, i >= 2))}, what);
    end
  endtask

  task automatic test_thresholds();
    logic [31:0] value;
    int scale;
    int state = 7;
    // rule, scale, horizontal and vertical, diagonal (worked by hand)
    int table_rule [20] = '{10, 0, 127, 128, 178, 179, 180, 5, 0, 63, 64, 1, 1, 65535, 10, 5, 6, 65535, 1, 300};
    int table_scale [20] = '{'h100, 'h100, 'h100, 'h100, 'h100, 'h100, 'h100, 0, 0, 'h80, 'h80, 'h80, 'hFFFF,
                             'hFFFF, 'h300, 'h140, 'h140, 1, 1, 'h300};
    int table_straight [20] = '{10, 0, 127, 127, 127, 127, 127, 127, 0, 126, 127, 2, 1, 127, 4, 4, 5, 127, 127, 100};
    int table_diagonal [20] = '{8, 0, 90, 91, 126, 127, 127, 127, 0, 90, 91, 2, 1, 127, 3, 3, 4, 127, 127, 71};
    $display("[%0t] test: thresholds against worked values", $time);
    for (int n = 0; n < 20; n++) begin
      check_equal(32'(reference_threshold(table_rule[n], table_scale[n], 1'b0)), 32'(table_straight[n]),
                  "reference model, straight");
      check_equal(32'(reference_threshold(table_rule[n], table_scale[n], 1'b1)), 32'(table_diagonal[n]),
                  "reference model, diagonal");
      ahb_write(PIXEL_SCALE, 32'(table_scale[n]));
      ahb_write(RULE_WIDTH + 12'h0, 32'(table_rule[n]));
      ahb_write(RULE_WIDTH + 12'h8, 32'(table_rule[n]));
      ahb_write(RULE_SPACE + 12'h4, 32'(table_rule[n]));
      ahb_write(RULE_SPACE + 12'hC, 32'(table_rule[n]));
      ahb_read(STATUS, value);
      check(value[3] === 1'b0, "thresholds not ready right after a write");
      wait_status(3, 1'b1, 200, "thresholds ready");
      ahb_read(THRESHOLD + 12'h0, value);
      check_equal(32'(value[6:0]), 32'(table_straight[n]), $sformatf("H width, rule %0d scale 0x%0h", table_rule[n], table_scale[n]));
      ahb_read(THRESHOLD + 12'h4, value);
      check_equal(32'(value[14:8]), 32'(table_straight[n]), $sformatf("V space, rule %0d scale 0x%0h", table_rule[n], table_scale[n]));
      ahb_read(THRESHOLD + 12'h8, value);
      check_equal(32'(value[6:0]), 32'(table_diagonal[n]), $sformatf("D width, rule %0d scale 0x%0h", table_rule[n], table_scale[n]));
      ahb_read(THRESHOLD + 12'hC, value);
      check_equal(32'(value[14:8]), 32'(table_diagonal[n]), $sformatf("A space, rule %0d scale 0x%0h", table_rule[n], table_scale[n]));
    end

    $display("[%0t] test: thresholds against the reference, random rules", $time);
    for (int n = 0; n < 60; n++) begin
      state = state * 1103515245 + 12345;
      scale = (n % 5 == 0) ? (state >>> 8) & 16'hFFFF : (state >>> 8) & 16'h07FF;
      ahb_write(PIXEL_SCALE, 32'(scale));
      for (int i = 0; i < 4; i++) begin
        state = state * 1103515245 + 12345;
        width_rules[i] = (state >>> 8) & ((n % 3 == 0) ? 16'hFFFF : 16'h03FF);
        state = state * 1103515245 + 12345;
        space_rules[i] = (state >>> 8) & ((n % 4 == 0) ? 16'hFFFF : 16'h00FF);
        ahb_write(RULE_WIDTH + 12'(4 * i), 32'(width_rules[i]));
        ahb_write(RULE_SPACE + 12'(4 * i), 32'(space_rules[i]));
      end
      wait_status(3, 1'b1, 200, "thresholds ready");
      check_thresholds(scale, $sformatf("random thresholds, scale 0x%0h", scale));
    end

    $display("[%0t] test: thresholds at the clamp boundary", $time);
    for (int n = 0; n < 24; n++) begin
      int base_straight;
      int base_diagonal;
      state = state * 1103515245 + 12345;
      scale = 1 + ((state >>> 8) & 16'h3FFF);
      base_straight = (127 * scale) / 256;
      base_diagonal = int'((longint'(127) * scale * 92682) >>> 24);
      ahb_write(PIXEL_SCALE, 32'(scale));
      width_rules = '{base_straight, base_straight + 1, base_diagonal, base_diagonal + 1};
      space_rules = '{base_straight + 2, (base_straight > 0) ? base_straight - 1 : 0, base_diagonal + 2,
                      (base_diagonal > 0) ? base_diagonal - 1 : 0};
      for (int i = 0; i < 4; i++) begin
        ahb_write(RULE_WIDTH + 12'(4 * i), 32'(width_rules[i]));
        ahb_write(RULE_SPACE + 12'(4 * i), 32'(space_rules[i]));
      end
      wait_status(3, 1'b1, 200, "thresholds ready");
      check_thresholds(scale, $sformatf("boundary thresholds, scale 0x%0h", scale));
    end

    $display("[%0t] test: a write during a computation restarts it", $time);
    ahb_write(PIXEL_SCALE, 32'h100);
    ahb_idle(20);
    ahb_write(PIXEL_SCALE, 32'h80);
    ahb_idle(7);
    ahb_write(RULE_SPACE + 12'hC, 32'd33);
    space_rules[3] = 33;
    wait_status(3, 1'b1, 200, "thresholds ready");
    check_thresholds(32'h80, "restarted computation");
  endtask

  task automatic test_apply();
    logic [31:0] value;
    int pulses;
    int captures_before;
    $display("[%0t] test: apply right after a rule write", $time);
    width_rules = '{10, 20, 30, 40};
    space_rules = '{11, 21, 31, 41};
    program_rules(100, 'h100, width_rules, space_rules);
    wait_status(3, 1'b1, 200, "thresholds ready");
    // Scale changes in the transfer just before the apply.
    queue_transfer(1'b1, PIXEL_SCALE, 32'h0080);
    queue_transfer(1'b1, CONTROL, 32'h3);
    queue_transfer(1'b0, CONTROL, 32'd0);
    queue_transfer(1'b0, STATUS, 32'd0);
    run_transfers();
    check(read_data[2][1] === 1'b1, "CONTROL[1] reads 1 right after the apply");
    check(read_data[3][0] === 1'b0, "STATUS[0] reads 0 right after the apply");
    check(read_data[3][3] === 1'b0, "thresholds busy right after the scale write");
    wait_status(0, 1'b1, 400, "apply completes");
    repeat (80) @(posedge core_clk);
    expect_registers(100, 'h80, width_rules, space_rules, 1'b1);
    check_active("apply after a scale write");
    ahb_read(STATUS, value);
    check(value[4] === 1'b0, "STATUS[4] low once configured");

    $display("[%0t] test: two applies back to back", $time);
    begin
      captures_before = cfg_captures;
      queue_transfer(1'b1, FRAME_ROWS, 32'd200);
      queue_transfer(1'b1, CONTROL, 32'h3);
      queue_transfer(1'b1, FRAME_ROWS, 32'd300);
      queue_transfer(1'b1, RULE_WIDTH + 12'h4, 32'd77);
      queue_transfer(1'b1, CONTROL, 32'h3);
      queue_transfer(1'b0, CONTROL, 32'd0);
      run_transfers();
      check(read_data[5][1] === 1'b1, "second apply pending");
      width_rules[1] = 77;
      wait_status(0, 1'b1, 600, "both applies complete");
      repeat (80) @(posedge core_clk);
      check(cfg_captures - captures_before == 2, "two captures for two applies");
      expect_registers(300, 'h80, width_rules, space_rules, 1'b1);
      check_active("second apply carries its own values");
    end

    $display("[%0t] test: two applies back to back without a rule write", $time);
    captures_before = cfg_captures;
    queue_transfer(1'b1, FRAME_ROWS, 32'd201);
    queue_transfer(1'b1, CONTROL, 32'h3);
    queue_transfer(1'b1, FRAME_ROWS, 32'd301);
    queue_transfer(1'b1, CONTROL, 32'h3);
    run_transfers();
    wait_status(0, 1'b1, 600, "both applies complete");
    repeat (80) @(posedge core_clk);
    check(cfg_captures - captures_before == 2, "two captures for two applies without a rule write");
    expect_registers(301, 'h80, width_rules, space_rules, 1'b1);
    check_active("second of two quick applies");
    ahb_write(FRAME_ROWS, 32'd300);
    ahb_write(CONTROL, 32'h3);
    wait_status(0, 1'b1, 600, "apply 300 rows");
    repeat (80) @(posedge core_clk);

    $display("[%0t] test: the switch waits for a frame boundary and an idle core", $time);
    @(negedge core_clk);
    between_frames = 1'b0;
    ahb_write(FRAME_ROWS, 32'd55);
    ahb_write(CONTROL, 32'h13);
    wait_status(0, 1'b1, 400, "captured while a frame runs");
    repeat (100) @(posedge core_clk);
    check(cfg_waiting === 1'b1, "configuration waits during a frame");
    check_equal(32'(cfg_frame_rows), 32'd300, "old configuration stays active");
    ahb_read(STATUS, value);
    @(negedge core_clk);
    between_frames = 1'b1;
    frontend_idle = 1'b0;
    repeat (20) @(posedge core_clk);
    check(cfg_waiting === 1'b1, "configuration waits while the front end is busy");
    @(negedge core_clk);
    frontend_idle = 1'b1;
    backend_idle = 1'b0;
    repeat (20) @(posedge core_clk);
    check(cfg_waiting === 1'b1, "configuration waits while the back end is busy");
    @(negedge core_clk);
    backend_idle = 1'b1;
    pulses = 0;
    repeat (20) begin
      @(posedge core_clk);
      #1;
      if (discard_start) begin
        pulses++;
        check(cfg_frame_rows === 13'd55 && cfg_waiting === 1'b0, "discard pulse with the switch");
      end
    end
    check(pulses == 1, "one discard pulse");
    check_equal(32'(cfg_frame_rows), 32'd55, "switched at the boundary");
    ahb_write(CONTROL, 32'h01);
  endtask

  task automatic test_counters();
    logic [31:0] value;
    logic [31:0] control;
    int earlier [7];
    int carried [7];
    $display("[%0t] test: snapshot, clear and sticky flags", $time);
    for (int i = 0; i < 7; i++) driven[i] = 0;
    snapshot_and_wait(1'b1, "clear before counting");
    for (int i = 0; i < 7; i++) driven[i] = 0;
    pulse_events(300, 99);
    snapshot_and_wait(1'b0, "snapshot");
    for (int i = 0; i < 7; i++) begin
      ahb_read(COUNTER + 12'(4 * i), value);
      check_equal(value, 32'(driven[i]), $sformatf("counter %0d", i));
    end
    ahb_read(STATUS, value);
    check(value[8] === (driven[1] != 0) && value[9] === (driven[2] != 0), "sticky flags through the snapshot");
    ahb_write(STATUS, 32'h100);
    ahb_read(STATUS, value);
    check(value[8] === 1'b0 && value[9] === (driven[2] != 0), "W1C clears one sticky flag");

    // Events keep arriving through a snapshot with clear
    for (int i = 0; i < 7; i++) earlier[i] = driven[i];
    start_events(400, 5);
    ahb_idle(20);
    ahb_write(CONTROL, 32'hC);
    finish_events();
    wait_status(1, 1'b1, 400, "snapshot with clear");
    for (int i = 0; i < 7; i++) begin
      ahb_read(COUNTER + 12'(4 * i), value);
      carried[i] = int'(value);
      check(carried[i] >= earlier[i] && carried[i] <= driven[i], "snapshot with clear within the driven range");
    end
    snapshot_and_wait(1'b0, "snapshot after the clear");
    for (int i = 0; i < 7; i++) begin
      ahb_read(COUNTER + 12'(4 * i), value);
      check_equal(value + 32'(carried[i]), 32'(driven[i]), $sformatf("no event lost across the clear, counter %0d", i));
    end

    $display("[%0t] test: two snapshots back to back while counting", $time);
    snapshot_and_wait(1'b1, "clear before back-to-back snapshots");
    for (int i = 0; i < 7; i++) driven[i] = 0;
    start_events(300, 17);
    ahb_write(CONTROL, 32'h4);
    ahb_write(CONTROL, 32'h4);
    ahb_read(CONTROL, control);
    check(control[2] === 1'b1, "second snapshot kept");
    wait_control_clear(2, 400, "both snapshots complete");
    finish_events();
    snapshot_and_wait(1'b0, "snapshot after the events");
    ahb_read(COUNTER + 12'h8, value);
    check_equal(value, 32'(driven[2]), "counter after back-to-back snapshots");

    $display("[%0t] test: clear alone leaves the snapshot", $time);
    ahb_read(COUNTER, value);
    ahb_write(CONTROL, 32'h8);
    ahb_read(CONTROL, control);
    check(control[3] === 1'b1, "CONTROL[3] reads 1 while the clear is outstanding");
    wait_control_clear(3, 400, "clear completes");
    ahb_read(COUNTER, control);
    check_equal(control, value, "clear alone keeps the snapshot");
    ahb_write(STATUS, 32'h300);
    snapshot_and_wait(1'b0, "snapshot after a clear alone");
    ahb_read(COUNTER, value);
    check_equal(value, 32'd0, "cleared counter");
    ahb_read(STATUS, value);
    check(value[8] === 1'b0 && value[9] === 1'b0, "sticky flags cleared with the counters");
    check(value[2] === 1'b0, "engine idle in the snapshot");
    @(negedge core_clk);
    frontend_idle = 1'b0;
    snapshot_and_wait(1'b0, "snapshot while busy");
    ahb_read(STATUS, value);
    check(value[2] === 1'b1, "engine busy in the snapshot");
    @(negedge core_clk);
    frontend_idle = 1'b1;
  endtask

  // Handshake phases
  // 0 pending, 1 request up, 2 acknowledge up and unseen, 3 request down and acknowledge up,
  // 4 acknowledge down and unseen, 5 idle
  function automatic int cfg_phase();
    if (cfg_request && !cfg_acknowledge) return 1;
    if (cfg_request && cfg_acknowledge) return 2;
    if (!cfg_request && cfg_acknowledge) return 3;
    if (!cfg_request && !cfg_acknowledge && u_regs.u_cfg_source.acknowledge) return 4;
    if (u_regs.apply_pending) return 0;
    return 5;
  endfunction

  function automatic int snap_phase();
    if (snap_request && !snap_acknowledge) return 1;
    if (snap_request && snap_acknowledge) return 2;
    if (!snap_request && snap_acknowledge) return 3;
    if (!snap_request && !snap_acknowledge && u_regs.u_snap_source.acknowledge) return 4;
    if (u_regs.snapshot_pending) return 0;
    return 5;
  endfunction

  int hit [2][2][6];
  int outcome [2][2][6][4];
  int recorded_phase;

  task automatic restore_configuration(input string what);
    logic [31:0] status;
    width_rules = '{10, 20, 30, 40};
    space_rules = '{11, 21, 31, 41};
    program_rules(64, 'h100, width_rules, space_rules);
    wait_status(3, 1'b1, 200, {what, ": thresholds"});
    ahb_write(CONTROL, 32'h3);
    wait_status(0, 1'b1, 600, {what, ": apply after the reset"});
    repeat (80) @(posedge core_clk);
    expect_registers(64, 'h100, width_rules, space_rules, 1'b1);
    check_active({what, ": configuration after the reset"});
    snapshot_and_wait(1'b0, {what, ": snapshot after the reset"});
    ahb_read(STATUS, status);
    check(status[4] === 1'b0, {what, ": configured"});
  endtask

  // Outcome classes
  // Configuration: 0 core holds the new one, 1 the old one, 2 none.
  // Snapshot: 0 completed after the reset (STATUS[1] = 1), 1 taken before the reset and
  // marked stale, 2 dropped with no load, 3 loaded then cleared by the fabric reset.
  int snap_loads_at_start;

  task automatic record_outcome(input bit core_side, input bit snapshot, input int seen, input int phase);
    logic [31:0] status;
    int kind;
    ahb_read(STATUS, status);
    if (!snapshot) begin
      if (!cfg_valid && !cfg_waiting) kind = 2;
      else if (u_core.next_cfg[12:0] === 13'(1000 + phase)) kind = 0;
      else kind = 1;
    end else begin
      if (status[1]) kind = 0;
      else if (snap_loads == snap_loads_at_start) kind = 2;
      else if (core_side) kind = 1;
      else kind = 3;
    end
    outcome[core_side][snapshot][seen][kind]++;
  endtask

  task automatic reset_case(input bit core_side, input bit snapshot, input int phase, input int delay);
    string what;
    int seen;
    logic [31:0] status;
    logic [69:0] active_before;
    what = $sformatf("%s reset in %s phase %0d (delay %0d)", core_side ? "core" : "fabric",
                     snapshot ? "snapshot" : "apply", phase, delay);
    active_before = {cfg_enable, cfg_space_thresholds, cfg_width_thresholds, cfg_frame_rows};

    // New configuration to send
    snap_loads_at_start = snap_loads;
    ahb_write(FRAME_ROWS, 32'(1000 + phase));
    if (snapshot) begin
      pulse_events(20, phase + 3);
      ahb_write(CONTROL, 32'h5);
    end else begin
      ahb_write(CONTROL, 32'h3);
    end

    // Wait for the phase
    seen = -1;
    for (int t = 0; t < 20000 && seen != phase; t++) begin
      #(37);
      seen = snapshot ? snap_phase() : cfg_phase();
    end
    if (delay > 0) #(delay);
    seen = snapshot ? snap_phase() : cfg_phase();
    if (core_side) begin
      hit[1][snapshot][seen]++;
      recorded_phase = seen;
      core_reset_pulse(1500 + 97 * delay);
    end else begin
      // Assert in the middle of a cycle, classified by the phase at assertion
      hit[0][snapshot][seen]++;
      recorded_phase = seen;
      ahb_hresetn = 1'b0;
      @(posedge ahb_hclk);
      #100;
      ahb_hresetn = 1'b1;
      // Transfer in the first cycle after the release
      queue_transfer(1'b1, RULE_SPACE, 32'd9);
      queue_transfer(1'b0, RULE_SPACE, 32'd0);
      run_transfers();
      check_equal(read_data[1], 32'd9, {what, ": access in the first cycle after the release"});
    end
    check_consistent(what);
    record_outcome(core_side, snapshot, recorded_phase, phase);

    if (!core_side) begin
      // The core keeps a configuration through a fabric reset: the old one, or the new one
      // if it was captured, never a mix.
      check(cfg_valid === 1'b1, {what, ": core keeps a configuration"});
      if (!snapshot) begin
        check(cfg_frame_rows === 13'(1000 + phase) || {cfg_enable, cfg_space_thresholds, cfg_width_thresholds, cfg_frame_rows} === active_before,
              {what, ": core holds the old or the new configuration"});
      end
      ahb_read(STATUS, status);
      check(status[0] === 1'b0 && status[1] === 1'b0, {what, ": fabric reset clears applied and current"});
      check(status[4] === 1'b0, {what, ": core still configured"});
    end else begin
      if (cfg_valid) begin
        check(cfg_frame_rows === 13'(1000 + phase), {what, ": only a complete new configuration after the core reset"});
      end
      ahb_read(STATUS, status);
      check(status[0] === (cfg_valid || cfg_waiting), {what, ": STATUS[0] follows the core"});
    end
    restore_configuration(what);
  endtask

  task automatic test_resets();
    int delays [4] = '{0, 1100, 2300, 3700};
    $display("[%0t] test: each reset alone in each handshake phase", $time);
    for (int core_side = 0; core_side < 2; core_side++) begin
      for (int snapshot = 0; snapshot < 2; snapshot++) begin
        for (int phase = 0; phase < 6; phase++) begin
          for (int d = 0; d < 4; d++) begin
            reset_case(core_side[0], snapshot[0], phase, delays[d]);
          end
        end
      end
    end
    for (int core_side = 0; core_side < 2; core_side++) begin
      for (int snapshot = 0; snapshot < 2; snapshot++) begin
        $display("  %s reset, %s handshake: phases hit %0d %0d %0d %0d %0d %0d", core_side ? "core" : "fabric",
                 snapshot ? "snapshot" : "configuration",
                 hit[core_side][snapshot][0], hit[core_side][snapshot][1], hit[core_side][snapshot][2],
                 hit[core_side][snapshot][3], hit[core_side][snapshot][4], hit[core_side][snapshot][5]);
        for (int phase = 0; phase < 6; phase++) begin
          $display("    phase %0d outcomes %0d %0d %0d %0d", phase, outcome[core_side][snapshot][phase][0],
                   outcome[core_side][snapshot][phase][1], outcome[core_side][snapshot][phase][2],
                   outcome[core_side][snapshot][phase][3]);
        end
        for (int phase = 0; phase < 6; phase++) begin
          check(hit[core_side][snapshot][phase] > 0, $sformatf("reset %0d handshake %0d phase %0d covered", core_side, snapshot, phase));
        end
      end
    end
  endtask

  task automatic test_stream_switch();
    int state = 11;
    int switches_before = switches;
    $display("[%0t] test: applies while frames stream", $time);
    stream_on = 1'b1;
    for (int n = 0; n < 60; n++) begin
      state = state * 1103515245 + 12345;
      ahb_write(FRAME_ROWS, 32'(10 + n));
      ahb_write(CONTROL, 32'h3);
      ahb_idle((state >>> 16) % 24);
    end
    wait_status(0, 1'b1, 600, "last apply while streaming");
    repeat (200) @(posedge core_clk);
    check_equal(32'(cfg_frame_rows), 32'd69, "last configuration active after streaming");
    stream_on = 1'b0;
    $display("  %0d frames, %0d switches, %0d frames opened while a configuration waited", model_frames,
             switches - switches_before, race_frames);
    check(race_frames > 0, "frames opened while a configuration waited");
    check(switches - switches_before > 10, "switches while streaming");
  endtask

  task automatic test_core_reset_access();
    logic [31:0] value;
    logic [31:0] kept;
    $display("[%0t] test: reads during a core reset and an apply at its end", $time);
    ahb_read(COUNTER + 12'h0, kept);
    // Let the core's third edge take the reset, then the fabric see it
    core_rst_n = 1'b0;
    repeat (3) @(posedge core_clk);
    ahb_idle(4);
    ahb_read(STATUS, value);
    check(value[4] === 1'b1 && value[0] === 1'b0 && value[1] === 1'b0, "STATUS during a core reset");
    ahb_read(COUNTER + 12'h0, value);
    check_equal(value, kept, "read during a core reset returns the last snapshot");
    check(cfg_valid === 1'b0 && cfg_waiting === 1'b0, "core holds no configuration in reset");
    // Apply issued while the core is held in reset completes after it, with the values
    // at its start
    ahb_read(FRAME_ROWS, kept);
    ahb_write(CONTROL, 32'h3);
    ahb_write(FRAME_ROWS, 32'd777);
    ahb_idle(10);
    @(posedge core_clk);
    #1;
    core_rst_n = 1'b1;
    wait_status(0, 1'b1, 600, "apply made during a core reset completes after it");
    repeat (80) @(posedge core_clk);
    check(cfg_valid === 1'b1, "configuration switched in after the core reset");
    check_equal(32'(cfg_frame_rows), kept, "apply carries the values at its start");
    ahb_write(FRAME_ROWS, kept);
  endtask

  task automatic test_core_ready_low_time();
    int low = 0;
    $display("[%0t] test: the shortest core reset is seen by the fabric", $time);
    // Hold the reset over two rising core edges, the shortest that the block takes
    @(negedge core_clk);
    core_rst_n = 1'b0;
    repeat (2) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    repeat (20) begin
      @(posedge ahb_hclk);
      if (!u_regs.core_ready_sync) low++;
    end
    check(low >= 2, "fabric sees core_ready low after a short core reset");
    check_consistent("short core reset");
    restore_configuration("short core reset");
  endtask

  initial begin
    $display("[%0t] start", $time);
    core_rst_n = 1'b0;
    ahb_hresetn = 1'b0;
    repeat (4) @(posedge ahb_hclk);
    #100;
    ahb_hresetn = 1'b1;
    core_rst_n = 1'b1;
    repeat (60) @(posedge core_clk);
    @(posedge ahb_hclk);
    #100;
    test_reset_values();
    test_bus_rules();
    test_ignored_transfers();
    test_thresholds();
    test_apply();
    test_counters();
    test_stream_switch();
    test_core_reset_access();
    test_core_ready_low_time();
    test_resets();
    $display("[%0t] %0d checks, %0d failed", $time, checks, errors);
    if (errors != 0) begin
      $fatal(1, "FAIL");
    end
    $display("PASS");
    $finish;
  end

  initial begin
    #(400_000_000);
    $fatal(1, "time-out");
  end

endmodule
