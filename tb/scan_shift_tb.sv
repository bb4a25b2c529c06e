// Scan shift check

`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam real PERIOD_NS = 10.0;
  localparam int FLUSH_CYCLES = 2048;
  localparam int STEADY_CYCLES = 64;
  localparam int PATTERN_CYCLES = 3072;
  localparam int SNAPSHOT_CYCLE = 2048;
  localparam int SNAPSHOTS = 12;
  localparam int PROBE_WIDTH = 2048;
  localparam int REPORT_LIMIT = 5;

  // Clocks
  // Both clocks shift at the shift period, in phase, as the tester drives them.
  logic shift_clk = 1'b0;
  always #(PERIOD_NS / 2.0) shift_clk = ~shift_clk;

  // Ports
  // Functional inputs stay unknown, so any path from them into a chain shows.
  logic         core_rst_n = 1'b1;
  logic         ahb_hresetn = 1'b1;
  logic [127:0] fig_data = 'x;
  logic         fig_valid = 1'bx;
  logic         fig_ready;
  logic [63:0]  vio_data;
  logic         vio_valid;
  logic         vio_ready = 1'bx;
  logic         ahb_hsel = 1'bx;
  logic [11:0]  ahb_haddr = 'x;
  logic [1:0]   ahb_htrans = 'x;
  logic         ahb_hwrite = 1'bx;
  logic [2:0]   ahb_hsize = 'x;
  logic [31:0]  ahb_hwdata = 'x;
  logic         ahb_hready = 1'bx;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  // Shift mode
  // Scan mode hands the core reset to its port, which is held released like the fabric reset.
  logic         scan_en = 1'b1;
  logic         scan_mode = 1'b1;

  mrc dut (
    .core_clk      (shift_clk),
    .core_rst_n    (core_rst_n),
    .ahb_hclk      (shift_clk),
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

  // Flop outputs by name, in chain file order
  scan_order_probe probe ();

  int expected_length [CHAINS];
  logic inversion [CHAINS];
  logic pattern [CHAINS][PATTERN_CYCLES];
  logic observed [CHAINS][PATTERN_CYCLES];
  logic [PROBE_WIDTH-1:0] snapshot [CHAINS][SNAPSHOTS];
  bit steady [CHAINS];
  string chain_file;
  int passed = 0;
  int failed = 0;

  // Fill each chain's pattern from an 11-bit maximal-length sequence
  // The first bit is always 1, so its arrival at scan_out gives the chain's length.
  task automatic make_patterns();
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic [10:0] state = 11'(157 * chain + 1);
      pattern[chain][0] = 1'b1;
      for (int cycle = 1; cycle < PATTERN_CYCLES; cycle++) begin
        pattern[chain][cycle] = state[0];
        state = {state[0] ^ state[2], state[10:1]};
      end
    end
  endtask

  // Return the bits that a flop position shows over the snapshots
  // Snapshot 0 is the flushed state, which gives the position's own polarity. The others
  // see an 11-bit window of the sequence, unique over its 2,047 cycles, so no two positions
  // of a chain show the same code, whatever their polarities.
  function automatic int expected_code(input int chain, input int position, input bit flipped);
    int code = 0;
    code[0] = flipped;
    for (int index = 1; index < SNAPSHOTS; index++) begin
      code[index] = pattern[chain][SNAPSHOT_CYCLE + index - 1 - position] ^ flipped;
    end
    return code;
  endfunction

  // Look up a flop's name in the chain file
  function automatic string flop_name(input int chain, input int position);
    int file;
    int line_number = 0;
    int wanted = probe.header_line[chain] + 1 + position;
    string line = "";
    string name = "(name not read)";
    file = $fopen(chain_file, "r");
    if (file == 0) begin
      return name;
    end
    while (line_number < wanted && $fgets(line, file) > 0) begin
      line_number++;
    end
    $fclose(file);
    if (line_number == wanted) begin
      name = line;
      while (name.len() > 0 && (name[0] == " " || name[0] == "\t")) begin
        name = name.substr(1, name.len() - 1);
      end
      while (name.len() > 0 && (name[name.len() - 1] == "\n" || name[name.len() - 1] == " ")) begin
        name = name.substr(0, name.len() - 2);
      end
    end
    return name;
  endfunction

  // Judge the order of one chain's flops against the chain file
  // Each flop must show its own position's code, seen through the inversions up to and
  // including its output pin.
  task automatic judge_order(input int chain, output bit ok);
    int position_of [int];
    int code [PROBE_WIDTH];
    int length = expected_length[chain];
    int seen;
    int misplaced = 0;
    int unknown = 0;
    int reported = 0;
    bit flipped = 1'b0;
    bit has_unknown;

    // Make sure the pattern tells every position apart
    for (int position = 0; position < length; position++) begin
      flipped ^= probe.inverting[chain][position];
      code[position] = expected_code(chain, position, flipped);
      if (position_of.exists(code[position])) begin
        $fatal(1, "scan_shift_tb: chain %0d flops %0d and %0d show the same code", chain,
               position_of[code[position]], position);
      end
      position_of[code[position]] = position;
    end

    // Compare every flop's code with its position's
    for (int position = 0; position < length; position++) begin
      seen = 0;
      has_unknown = 1'b0;
      for (int index = 0; index < SNAPSHOTS; index++) begin
        if ($isunknown(snapshot[chain][index][position])) begin
          has_unknown = 1'b1;
        end
        seen[index] = snapshot[chain][index][position];
      end
      if (has_unknown) begin
        unknown++;
      end else if (seen != code[position]) begin
        misplaced++;
      end
      if ((has_unknown || seen != code[position]) && reported < REPORT_LIMIT) begin
        reported++;
        if (has_unknown) begin
          $display("scan_shift_tb:   chain %0d flop %0d %s holds an unknown value", chain, position,
                   flop_name(chain, position));
        end else if (position_of.exists(seen)) begin
          $display("scan_shift_tb:   chain %0d flop %0d %s shows the code of flop %0d", chain, position,
                   flop_name(chain, position), position_of[seen]);
        end else begin
          $display("scan_shift_tb:   chain %0d flop %0d %s shows the code of no flop in the chain", chain,
                   position, flop_name(chain, position));
        end
      end
    end

    ok = misplaced == 0 && unknown == 0;
    if (ok) begin
      $display("scan_shift_tb: chain %2d  %4d flops read by name, all in chain file order  PASS", chain, length);
    end else begin
      $display("scan_shift_tb: chain %2d  %4d flops read by name, %0d misplaced, %0d unknown  FAIL", chain,
               length, misplaced, unknown);
      if (misplaced > 0) begin
        $display("scan_shift_tb:   chain %0d: flop order differs from the chain file", chain);
      end
    end
  endtask

  // Judge one chain against its pattern
  task automatic judge_shift(input int chain, output bit ok);
    int seen_length = 0;
    int compared = 0;
    int mismatched = 0;
    int unknown = 0;
    int reported = 0;
    logic expected_bit;
    logic chain_inversion = ^probe.inverting[chain];

    // Find the first bit that leaves the flushed value
    for (int cycle = 0; cycle < PATTERN_CYCLES && seen_length == 0; cycle++) begin
      if ($isunknown(observed[chain][cycle])) begin
        unknown++;
        seen_length = -1;
      end else if (observed[chain][cycle] !== inversion[chain]) begin
        seen_length = cycle + 1;
      end
    end

    // Compare every later bit with the pattern, inverted as the chain inverts
    if (seen_length > 0) begin
      for (int cycle = seen_length - 1; cycle < PATTERN_CYCLES; cycle++) begin
        expected_bit = pattern[chain][cycle - seen_length + 1] ^ inversion[chain];
        compared++;
        if ($isunknown(observed[chain][cycle])) begin
          unknown++;
        end else if (observed[chain][cycle] !== expected_bit) begin
          mismatched++;
        end
        if (observed[chain][cycle] !== expected_bit && reported < REPORT_LIMIT) begin
          reported++;
          $display("scan_shift_tb:   chain %0d bit %0d: scan_out %b, expected %b", chain,
                   cycle - seen_length + 1, observed[chain][cycle], expected_bit);
        end
      end
    end

    ok = steady[chain] && seen_length == expected_length[chain] && mismatched == 0 && unknown == 0
         && compared > expected_length[chain] && inversion[chain] === chain_inversion;
    $display("scan_shift_tb: chain %2d  %4d flops in the chain file, %4d seen, %s, %4d bits compared, %0d mismatched, %0d unknown  %s",
             chain, expected_length[chain], seen_length,
             inversion[chain] ? "inverting    " : "non-inverting", compared, mismatched, unknown,
             ok ? "PASS" : "FAIL");
    if (!steady[chain]) begin
      $display("scan_shift_tb:   chain %0d: scan_out did not settle during the flush", chain);
    end
    if (seen_length == 0) begin
      $display("scan_shift_tb:   chain %0d: the first pattern bit never reached scan_out", chain);
    end else if (seen_length > 0 && seen_length != expected_length[chain]) begin
      $display("scan_shift_tb:   chain %0d: length differs from the chain file", chain);
    end
    if (inversion[chain] !== chain_inversion) begin
      $display("scan_shift_tb:   chain %0d: inversion does not match the inverting outputs of its flops", chain);
    end
  endtask

  initial begin
    int longest;
    bit shift_ok;
    bit order_ok;

    // Read the chain lengths from the probes
    $timeformat(-9, 0, " ns", 0);
    if (!$value$plusargs("chains=%s", chain_file)) begin
      chain_file = "";
    end
    if ($size(probe.flops) != CHAINS) begin
      $fatal(1, "scan_shift_tb: the probes hold %0d chains, not %0d", $size(probe.flops), CHAINS);
    end
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      expected_length[chain] = probe.flops[chain];
      if (expected_length[chain] > longest) begin
        longest = expected_length[chain];
      end
    end
    if (longest + STEADY_CYCLES > FLUSH_CYCLES) begin
      $fatal(1, "scan_shift_tb: a chain of %0d flops does not fit the %0d-cycle flush", longest, FLUSH_CYCLES);
    end
    if (longest > SNAPSHOT_CYCLE || SNAPSHOT_CYCLE + SNAPSHOTS > PATTERN_CYCLES || longest > PROBE_WIDTH) begin
      $fatal(1, "scan_shift_tb: a chain of %0d flops is not full of pattern at the snapshots", longest);
    end
    $display("scan_shift_tb: %0d chains, longest %0d flops, flush %0d cycles, pattern %0d cycles at %.1f ns",
             CHAINS, longest, FLUSH_CYCLES, PATTERN_CYCLES, PERIOD_NS);
    make_patterns();

    // Flush zeros and learn each chain's inversion
    // Inputs change on the falling edge and scan_out is sampled there too.
    for (int chain = 0; chain < CHAINS; chain++) begin
      steady[chain] = 1'b1;
    end
    for (int cycle = 0; cycle < FLUSH_CYCLES; cycle++) begin
      @(negedge shift_clk);
      scan_in = '0;
      if (cycle >= FLUSH_CYCLES - STEADY_CYCLES) begin
        for (int chain = 0; chain < CHAINS; chain++) begin
          if ($isunknown(scan_out[chain]) || (cycle > FLUSH_CYCLES - STEADY_CYCLES && scan_out[chain] !== inversion[chain])) begin
            steady[chain] = 1'b0;
          end
          inversion[chain] = scan_out[chain];
        end
      end
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      snapshot[chain][0] = probe.state[chain];
    end
    $display("scan_shift_tb: flush done at %0t, scan_out %b", $time, scan_out);

    // Shift the patterns through, reading every flop once the chains are full
    for (int cycle = 0; cycle < PATTERN_CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern[chain][cycle];
      end
      @(negedge shift_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed[chain][cycle] = scan_out[chain];
      end
      if (cycle >= SNAPSHOT_CYCLE && cycle < SNAPSHOT_CYCLE + SNAPSHOTS - 1) begin
        for (int chain = 0; chain < CHAINS; chain++) begin
          snapshot[chain][cycle - SNAPSHOT_CYCLE + 1] = probe.state[chain];
        end
      end
    end
    $display("scan_shift_tb: pattern shifted by %0t", $time);

    // Judge every chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      judge_shift(chain, shift_ok);
      judge_order(chain, order_ok);
      if (shift_ok && order_ok) begin
        passed++;
      end else begin
        failed++;
      end
    end
    $display("scan_shift_tb: %0d passed, %0d failed", passed, failed);
    if (failed == 0) begin
      $display("SCAN SHIFT PASS");
      $finish;
    end else begin
      $fatal(1, "SCAN SHIFT FAIL");
    end
  end

endmodule
