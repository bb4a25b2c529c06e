// Four-state reset check

`timescale 1ns / 1ps

module reset_x_tb;

  localparam real CORE_PERIOD_NS = 1.0;
  localparam real AHB_PERIOD_NS = 4.0;
  localparam real AHB_PHASE_NS = 0.37;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int AHB_RESET_CYCLES = 4;
  localparam int RUN_CYCLES = 1000;
  localparam int REPORT_LIMIT = 10;
  localparam real WATCHDOG_NS = 10000.0;

  // Mapped word addresses and the ones that take writes
  localparam logic [11:0] READ_ADDRESSES [24] = '{
    12'h000, 12'h004, 12'h008, 12'h00C, 12'h010,
    12'h020, 12'h024, 12'h028, 12'h02C, 12'h030, 12'h034, 12'h038, 12'h03C,
    12'h040, 12'h044, 12'h048, 12'h04C,
    12'h080, 12'h084, 12'h088, 12'h08C, 12'h090, 12'h094, 12'h098};
  localparam logic [11:0] WRITE_ADDRESSES [12] = '{
    12'h004, 12'h008, 12'h00C, 12'h010,
    12'h020, 12'h024, 12'h028, 12'h02C, 12'h030, 12'h034, 12'h038, 12'h03C};

  // Ports
  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'bx;
  logic         ahb_hclk = 1'b0;
  logic         ahb_hresetn = 1'bx;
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
  logic         ahb_hready;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [15:0]  scan_in = 'x;
  logic [15:0]  scan_out;

  // Functional mode: the test pins are tied off on the chip
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;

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
  always #(CORE_PERIOD_NS / 2.0) core_clk = !core_clk;

  initial begin
    #(AHB_PHASE_NS);
    forever #(AHB_PERIOD_NS / 2.0) ahb_hclk = !ahb_hclk;
  end

  // Run state
  int seed = 1;
  int errors = 0;
  int reported = 0;
  bit read_seen = 1'b0;
  bit read_in_data_phase = 1'b0;
  bit write_in_data_phase = 1'b0;
  int core_edges_in_reset = 0;
  int ahb_edges_in_reset = 0;
  int core_checked = 0;
  int ahb_checked = 0;
  int figures_taken = 0;
  int records_taken = 0;
  int reads_done = 0;
  int error_responses = 0;

  task automatic fail(input string what);
    errors++;
    if (reported < REPORT_LIMIT) begin
      $error("%0.2f ns: %s", $realtime, what);
    end
    reported++;
  endtask

  // Count edges under each reset
  always @(posedge core_clk) begin
    core_edges_in_reset <= core_rst_n ? 0 : core_edges_in_reset + 1;
  end

  always @(posedge ahb_hclk) begin
    ahb_edges_in_reset <= ahb_hresetn ? 0 : ahb_edges_in_reset + 1;
  end

  // Count transfers, to show that the traffic reached the logic
  // Each accepted figure also moves the next figure's top row, so most of them arrive in
  // order and are drawn.
  logic [11:0] next_top = '0;

  always @(posedge core_clk) begin
    if (fig_valid === 1'b1 && fig_ready === 1'b1) begin
      figures_taken++;
      next_top = (fig_data[127:124] == 4'd1) ? 12'd0 : fig_data[123:112] + 12'($urandom_range(1));
    end
    if (vio_valid === 1'b1 && vio_ready === 1'b1) records_taken++;
    if (!core_rst_n) next_top = '0;
  end

  // Check the core outputs in the middle of each cycle
  // core_rst_n passes the synchronizer's two flops, which are unknown at power-up, so the
  // ports are known from the second edge in reset on and fall just after it. The half
  // cycle after that edge shows them as the third edge, the first with the core in
  // reset, samples them.
  bit core_sync_known = 1'b0;

  always @(negedge core_clk) begin
    if (core_edges_in_reset >= 2) core_sync_known = 1'b1;
    if (core_sync_known) begin
      core_checked++;
      if ($isunknown(fig_ready)) fail("fig_ready is unknown");
      if ($isunknown(vio_valid)) fail("vio_valid is unknown");
      if (!core_rst_n && core_edges_in_reset >= 2 && fig_ready !== 1'b0) fail("fig_ready is not low in core reset");
      if (!core_rst_n && core_edges_in_reset >= 2 && vio_valid !== 1'b0) fail("vio_valid is not low in core reset");
    end
  end

  // Check the fabric outputs in the middle of each cycle
  always @(negedge ahb_hclk) begin
    if (ahb_hresetn || ahb_edges_in_reset >= 1) begin
      ahb_checked++;
      if ($isunknown(ahb_hreadyout)) fail("ahb_hreadyout is unknown");
      if ($isunknown(ahb_hresp)) fail("ahb_hresp is unknown");
      if (read_seen && $isunknown(ahb_hrdata)) fail($sformatf("ahb_hrdata is unknown (%h)", ahb_hrdata));
      if (!ahb_hresetn && ahb_hreadyout !== 1'b1) fail("ahb_hreadyout is not high in fabric reset");
      if (!ahb_hresetn && ahb_hresp !== 1'b0) fail("ahb_hresp is not OKAY in fabric reset");
    end
  end

  // Drive the figure stream and the record stream
  // Data is unknown whenever valid is low, and everything is unknown in reset. The
  // drivers act after the reset tasks in each cycle, so no edge samples an unknown
  // handshake pin once its reset has ended.
  always @(posedge core_clk) begin
    logic valid;
    logic [15:0] left_x;

    #0.5;
    if (!core_rst_n) begin
      fig_valid <= 1'bx;
      fig_data <= 'x;
      vio_ready <= 1'bx;
    end else begin
      valid = ($urandom_range(3) != 0);
      fig_valid <= valid;
      vio_ready <= ($urandom_range(3) != 0);
      left_x = 16'($urandom_range(1900)) << 4;
      fig_data <= 'x;
      if (valid) begin
        fig_data <= '0;
        fig_data[123:112] <= next_top;
        fig_data[111:100] <= next_top + 12'($urandom_range(3));
        fig_data[99:84] <= left_x;
        fig_data[83:68] <= left_x + (16'($urandom_range(1, 12)) << 4) + 16'($urandom_range(15));
        fig_data[67:48] <= 20'($signed($urandom_range(16384)) - 8192);
        fig_data[47:28] <= 20'($signed($urandom_range(16384)) - 8192);
        case ($urandom_range(31))
          0, 1: fig_data[127:124] <= 4'd1;
          2: fig_data[127:124] <= 4'($urandom_range(15, 2));
          3: fig_data <= {$urandom, $urandom, $urandom, $urandom};
          default: fig_data[127:124] <= 4'd0;
        endcase
      end
    end
  end

  // Configuration written after each reset of the fabric
  // Rules of six pixels flag the narrow figures, and frames of a few rows keep every
  // unit busy within the run.
  typedef struct packed {
    logic [11:0] address;
    logic [31:0] data;
  } write_t;

  write_t setup [$];

  task automatic queue_setup();
    setup.delete();
    setup.push_back('{12'h00C, 32'd8});
    for (int i = 0; i < 8; i++) begin
      setup.push_back('{12'h020 + 12'(4 * i), 32'd6});
    end
    setup.push_back('{12'h004, 32'h03});
  endtask

  // Drive the bus: the setup writes, then random reads of every register and writes
  // Address-phase pins are unknown on idle cycles and the write data on every data
  // phase but a write's.
  logic [31:0] write_data;

  // Give the slave its own hreadyout as hready outside reset
  // An unmapped read ends in a two-cycle ERROR, and its first cycle must hold the bus.
  logic ahb_hready_follows = 1'b0;
  assign ahb_hready = ahb_hready_follows ? ahb_hreadyout : 1'bx;

  always @(posedge ahb_hclk) begin
    logic read_next;
    logic write_next;
    logic [31:0] data_next;
    logic ready_at_edge;
    write_t entry;

    ready_at_edge = ahb_hready;
    if (ahb_hresetn === 1'b1 && ahb_hreadyout === 1'b1 && ahb_hresp === 1'b1) error_responses++;
    #0.3;

    // Hold every pin while the slave waits, so that a waited address phase stays on the bus
    if (ahb_hresetn !== 1'b1 || ready_at_edge !== 1'b0) begin
      read_next = 1'b0;
      write_next = 1'b0;
      data_next = 'x;
      ahb_hwdata <= write_in_data_phase ? write_data : 'x;
      if (!ahb_hresetn) begin
        ahb_hsel <= 1'bx;
        ahb_haddr <= 'x;
        ahb_htrans <= 'x;
        ahb_hwrite <= 1'bx;
        ahb_hsize <= 'x;
        ahb_hready_follows <= 1'b0;
        ahb_hwdata <= 'x;
      end else begin
        ahb_hready_follows <= 1'b1;
        if ($urandom_range(2) == 0) begin
          ahb_hsel <= 1'bx;
          ahb_haddr <= 'x;
          ahb_htrans <= 2'b00;
          ahb_hwrite <= 1'bx;
          ahb_hsize <= 'x;
        end else if (setup.size() != 0 || $urandom_range(3) == 0) begin
          entry = (setup.size() != 0) ? setup.pop_front() : random_write();
          ahb_hsel <= 1'b1;
          ahb_haddr <= entry.address;
          ahb_htrans <= 2'b10;
          ahb_hwrite <= 1'b1;
          ahb_hsize <= 3'b010;
          if (setup.size() == 0 && $urandom_range(15) == 0) begin
            ahb_hsize <= 3'($urandom_range(1));
          end
          write_next = 1'b1;
          data_next = entry.data;
        end else begin
          ahb_hsel <= 1'b1;
          ahb_haddr <= ($urandom_range(15) == 0) ? 12'($urandom_range(4095)) & 12'hFFC
                                                 : READ_ADDRESSES[$urandom_range(23)];
          ahb_htrans <= ($urandom_range(1) == 0) ? 2'b10 : 2'b11;
          ahb_hwrite <= 1'b0;
          ahb_hsize <= 3'b010;
          read_next = 1'b1;
        end
      end
      if (read_in_data_phase) begin
        read_seen = 1'b1;
        reads_done++;
      end
      read_in_data_phase = read_next;
      write_in_data_phase = write_next;
      write_data = data_next;
    end
  end

  // Pick a random write: mostly control, now and then a rule or the frame size
  function automatic write_t random_write();
    write_t entry;
    entry.address = WRITE_ADDRESSES[$urandom_range(11)];
    entry.data = $urandom;
    case (entry.address)
      12'h004: entry.data[4:0] = {($urandom_range(15) == 0), entry.data[3:1], 1'b1};
      12'h00C: entry.data[12:0] = 13'($urandom_range(12, 4));
      12'h008: ;
      default: begin
        if ($urandom_range(3) != 0) begin
          entry.address = 12'h004;
          entry.data[4:0] = {1'b0, entry.data[3:1], 1'b1};
        end else begin
          entry.data[15:0] = 16'($urandom_range(12));
        end
      end
    endcase
    return entry;
  endfunction

  function automatic void report_progress();
    $display("reset_x_tb: %0d core and %0d fabric cycles checked; %0d figures, %0d records, %0d reads, %0d error responses",
             core_checked, ahb_checked, figures_taken, records_taken, reads_done, error_responses);
  endfunction

  // Release the fabric reset in step with its clock
  task automatic ahb_reset(input int cycles);
    @(posedge ahb_hclk);
    #0.2;
    ahb_hresetn = 1'b0;
    repeat (cycles) @(posedge ahb_hclk);
    #0.2;
    queue_setup();
    ahb_hresetn = 1'b1;
  endtask

  // Assert and release the core reset away from either clock edge
  task automatic core_reset(input int cycles);
    #0.33;
    core_rst_n = 1'b0;
    repeat (cycles) @(posedge core_clk);
    #0.41;
    core_rst_n = 1'b1;
    setup.push_back('{12'h004, 32'h03});
  endtask

  // Sequence
  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("reset_x_tb: seed %0d, every input but the test pins unknown in reset", seed);

    // Assert both resets shortly after power-up
    $display("reset_x_tb: both resets from power-up");
    #0.1;
    core_rst_n = 1'b0;
    ahb_hresetn = 1'b0;
    fork
      begin
        repeat (AHB_RESET_CYCLES) @(posedge ahb_hclk);
        #0.2;
        queue_setup();
        ahb_hresetn = 1'b1;
      end
      begin
        repeat (CORE_RESET_CYCLES) @(posedge core_clk);
        #0.41;
        core_rst_n = 1'b1;
      end
    join
    repeat (RUN_CYCLES) @(posedge core_clk);
    report_progress();

    $display("reset_x_tb: core reset alone in traffic");
    core_reset(CORE_RESET_CYCLES);
    repeat (RUN_CYCLES) @(posedge core_clk);
    report_progress();

    $display("reset_x_tb: fabric reset alone in traffic");
    ahb_reset(AHB_RESET_CYCLES);
    repeat (RUN_CYCLES) @(posedge core_clk);
    report_progress();

    if (!read_seen) begin
      fail("no read reached its data phase");
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("reset_x_tb: %0d unknown or wrong output samples", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(WATCHDOG_NS);
    $error("reset_x_tb: watchdog at %0.2f ns", $realtime);
    $display("BENCH FAIL");
    $finish;
  end

endmodule
