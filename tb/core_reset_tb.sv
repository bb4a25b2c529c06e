// Core reset at the ports

`timescale 1ns / 1ps

module core_reset_tb;

  localparam real AHB_PERIOD_NS = 4.0;
  localparam real AHB_PHASE_NS = 0.37;
  localparam int POWER_UP_CORE_EDGES = 40;
  localparam int LONG_RESET_EDGES = 40;
  localparam int SHORT_RESET_EDGES = 2;
  localparam int SHORT_RESETS = 12;
  localparam int HOLD_EDGES = 32;
  localparam int SETTLED_READS = 32;
  localparam int POLL_LIMIT = 200;
  localparam int REPORT_LIMIT = 10;
  localparam real WATCHDOG_NS = 60000.0;

  localparam logic [11:0] CONTROL = 12'h004;
  localparam logic [11:0] STATUS = 12'h008;
  localparam logic [31:0] ENABLE_APPLY = 32'h0000_0003;
  localparam logic [31:0] ENABLE_APPLY_SNAPSHOT = 32'h0000_0007;

  // Ports
  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b0;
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
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  // Functional mode: the test pins are tied off on the chip
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;

  // The slave is the only one on the bus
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

  // Clocks
  real core_period_ns = 1.0;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period_ns));
    forever #(core_period_ns / 2.0) core_clk = !core_clk;
  end

  initial begin
    #(AHB_PHASE_NS);
    forever #(AHB_PERIOD_NS / 2.0) ahb_hclk = !ahb_hclk;
  end

  // Run state
  int errors = 0;
  int reported = 0;
  int reads_done = 0;

  task automatic fail(input string what);
    errors++;
    if (reported < REPORT_LIMIT) begin
      $error("%0.2f ns: %s", $realtime, what);
    end
    reported++;
  endtask

  // Bus transfers, one at a time
  // A read returns the time of the edge that ends its address phase, at which the slave
  // registers the read data.
  task automatic ahb_write(input logic [11:0] address, input logic [31:0] data);
    @(posedge ahb_hclk);
    #0.3;
    ahb_hsel = 1'b1;
    ahb_haddr = address;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b1;
    ahb_hsize = 3'b010;
    @(posedge ahb_hclk);
    #0.3;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hwdata = data;
    @(negedge ahb_hclk);
    if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) begin
      fail($sformatf("write of 0x%08h to 0x%03h did not end with OKAY and no wait state", data, address));
    end
    @(posedge ahb_hclk);
  endtask

  task automatic ahb_read(input logic [11:0] address, output logic [31:0] data, output realtime at);
    @(posedge ahb_hclk);
    #0.3;
    ahb_hsel = 1'b1;
    ahb_haddr = address;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'b010;
    @(posedge ahb_hclk);
    at = $realtime;
    #0.3;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    @(negedge ahb_hclk);
    data = ahb_hrdata;
    if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) begin
      fail($sformatf("read of 0x%03h did not end with OKAY and no wait state", address));
    end
    reads_done++;
  endtask

  // Apply a configuration and wait until the core runs on it
  task automatic apply_and_wait();
    logic [31:0] status;
    realtime at;
    bit done;

    ahb_write(CONTROL, ENABLE_APPLY);
    done = 1'b0;
    for (int poll = 0; poll < POLL_LIMIT && !done; poll++) begin
      ahb_read(STATUS, status, at);
      done = (status[0] === 1'b1) && (status[4] === 1'b0) && (fig_ready === 1'b1);
    end
    if (!done) begin
      fail($sformatf("an apply did not complete within %0d reads (STATUS 0x%08h, fig_ready %b)",
                     POLL_LIMIT, status, fig_ready));
    end
  endtask

  // Release the core reset away from an edge and return the first edge that samples it high
  task automatic release_core_reset(output realtime release_edge);
    @(posedge core_clk);
    #(core_period_ns / 4.0);
    core_rst_n = 1'b1;
    @(posedge core_clk);
    release_edge = $realtime;
  endtask

  // Hold after the release
  // The core takes no request until 32 core_clk cycles after its reset is released, and
  // fig_ready stays low until a configuration is switched in. A request that was made
  // during the reset must therefore show nowhere before the 32nd edge after the first
  // edge that samples core_rst_n high, so fig_ready must be low at each of these edges.
  // The acknowledge then passes two ahb_hclk flops before STATUS can show it, so every
  // read registered up to two fabric periods after that edge must show bits 0 and 1 at 0
  // and bit 4 at 1. STATUS is read back to back, one read every ahb_hclk cycle.
  task automatic check_hold_after_release(input string label, input realtime release_edge);
    realtime hold_end;
    realtime status_end;
    realtime at;
    realtime fig_ready_rise;
    realtime applied_rise;
    realtime snapshot_rise;
    logic [31:0] status;
    int wrong;

    hold_end = release_edge + HOLD_EDGES * core_period_ns;
    status_end = hold_end + 2.0 * AHB_PERIOD_NS;
    fig_ready_rise = 0.0;
    applied_rise = 0.0;
    snapshot_rise = 0.0;
    wrong = 0;
    fork
      begin
        for (int edge_number = 1; edge_number <= 8 * HOLD_EDGES && fig_ready_rise == 0.0; edge_number++) begin
          @(negedge core_clk);
          if (fig_ready !== 1'b0) begin
            fig_ready_rise = $realtime;
            if (edge_number <= HOLD_EDGES) begin
              fail($sformatf("%s: fig_ready is %b at edge %0d after the core reset's release", label, fig_ready,
                             edge_number));
            end
          end
        end
      end
      begin
        @(posedge ahb_hclk);
        #0.3;
        ahb_hsel = 1'b1;
        ahb_haddr = STATUS;
        ahb_htrans = 2'b10;
        ahb_hwrite = 1'b0;
        ahb_hsize = 3'b010;
        for (int poll = 0; poll < POLL_LIMIT && (applied_rise == 0.0 || snapshot_rise == 0.0); poll++) begin
          @(posedge ahb_hclk);
          at = $realtime;
          @(negedge ahb_hclk);
          status = ahb_hrdata;
          reads_done++;
          if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) begin
            fail($sformatf("%s: a read of STATUS did not end with OKAY and no wait state", label));
          end
          if (at < status_end && (status[0] !== 1'b0 || status[1] !== 1'b0 || status[4] !== 1'b1)) begin
            if (wrong == 0) begin
              fail($sformatf("%s: STATUS reads 0x%08h %0.1f core_clk cycles after the core reset's release",
                             label, status, (at - release_edge) / core_period_ns));
            end
            wrong++;
          end
          if (applied_rise == 0.0 && status[0] === 1'b1) applied_rise = at;
          if (snapshot_rise == 0.0 && status[1] === 1'b1) snapshot_rise = at;
        end
        @(posedge ahb_hclk);
        #0.3;
        ahb_hsel = 1'b0;
        ahb_htrans = 2'b00;
        @(posedge ahb_hclk);
      end
    join
    if (fig_ready_rise == 0.0) begin
      fail($sformatf("%s: fig_ready did not rise within %0d edges of the release", label, 8 * HOLD_EDGES));
    end
    if (applied_rise == 0.0 || snapshot_rise == 0.0) begin
      fail($sformatf("%s: the apply or the snapshot did not complete within %0d reads", label, POLL_LIMIT));
    end
    $display("%s", $sformatf({"core_reset_tb: %s: fig_ready rose %0.1f, STATUS bit 0 %0.1f and bit 1 %0.1f ",
                               "core_clk cycles after the release, %0d reads wrong"}, label,
                              (fig_ready_rise - release_edge) / core_period_ns,
                              (applied_rise - release_edge) / core_period_ns,
                              (snapshot_rise - release_edge) / core_period_ns, wrong));
  endtask

  // Requests made during a core reset
  // The apply and the snapshot start at once, because the core's acknowledges are low, so
  // both requests are high when the core leaves reset.
  task automatic requests_in_reset(input string label, input int reset_edges);
    realtime release_edge;

    repeat (4) @(posedge core_clk);
    ahb_write(CONTROL, ENABLE_APPLY_SNAPSHOT);
    repeat (reset_edges) @(posedge core_clk);
    release_core_reset(release_edge);
    check_hold_after_release(label, release_edge);
  endtask

  // Shortest core reset against every phase of the fabric clock
  // A reset that lasts two core_clk edges must still reach the fabric, which samples the
  // core's ready flag every 4 ns. Once the documented three core_clk and four ahb_hclk
  // cycles have passed, STATUS must show the core not ready and bit 0 cleared, and the
  // core must not take figures, until the next apply.
  task automatic short_reset(input int trial, input int lead_edges);
    realtime fall;
    realtime seen_by;
    realtime at;
    logic [31:0] status;
    int wrong;

    @(posedge ahb_hclk);
    repeat (lead_edges) @(posedge core_clk);
    #(core_period_ns / 4.0);
    core_rst_n = 1'b0;
    fall = $realtime;
    repeat (SHORT_RESET_EDGES) @(posedge core_clk);
    #(core_period_ns / 4.0);
    core_rst_n = 1'b1;
    seen_by = fall + 3.0 * core_period_ns + 5.0 * AHB_PERIOD_NS;
    #(seen_by - $realtime);
    wrong = 0;
    for (int read_number = 0; read_number < SETTLED_READS; read_number++) begin
      ahb_read(STATUS, status, at);
      if (status[4] !== 1'b1 || status[0] !== 1'b0 || fig_ready !== 1'b0) begin
        if (wrong == 0) begin
          fail($sformatf({"short reset %0d (%0d core_clk edges after an ahb_hclk edge): STATUS reads 0x%08h and ",
                          "fig_ready is %b %0.1f ns after core_rst_n fell"}, trial, lead_edges, status, fig_ready,
                         at - fall));
        end
        wrong++;
      end
    end
    $display("core_reset_tb: short reset %0d, %0d core_clk edges after an ahb_hclk edge: %0d of %0d reads wrong",
             trial, lead_edges, wrong, SETTLED_READS);
  endtask

  // Sequence
  initial begin
    #0.1;
    $display("core_reset_tb: core clock %.3f ns, fabric clock %.3f ns", core_period_ns, AHB_PERIOD_NS);

    // Release the fabric first and request while the core is still in reset
    repeat (4) @(posedge ahb_hclk);
    #0.2;
    ahb_hresetn = 1'b1;
    $display("core_reset_tb: apply and snapshot written before the core's first release");
    requests_in_reset("power-up", POWER_UP_CORE_EDGES);

    // Shortest resets
    for (int trial = 0; trial < SHORT_RESETS; trial++) begin
      apply_and_wait();
      short_reset(trial, trial);
    end

    // Long reset in operation, requests written during it
    apply_and_wait();
    $display("core_reset_tb: apply and snapshot written during a core reset in operation");
    @(posedge core_clk);
    #(core_period_ns / 4.0);
    core_rst_n = 1'b0;
    requests_in_reset("in operation", LONG_RESET_EDGES);

    $display("core_reset_tb: %0d reads", reads_done);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("core_reset_tb: %0d failed checks", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(WATCHDOG_NS);
    $error("core_reset_tb: watchdog at %0.2f ns", $realtime);
    $display("BENCH FAIL");
    $finish;
  end

endmodule
