// Edge table

module mrc_edge_table (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        entry_valid,
  input  logic [63:0] entry_data,
  output logic        entry_ready,

  output logic        head_valid,
  output logic [63:0] head_data,
  input  logic        head_pop,

  output logic        idle
);

  // The look-ahead holds four entries: a read decided in one cycle lands three cycles
  // later, so three reads must be in flight to keep one edge a cycle moving.
  localparam int AHEAD = 4;

  // Memory port, driven from flops
  logic ram_read_enable;
  logic ram_write_enable;
  logic [7:0] ram_address;
  logic [63:0] ram_write_data;
  logic [63:0] ram_read_data;

  mrc_sram_256x64 u_sram (
    .clk         (clk),
    .rst_n       (rst_n),
    .read_enable (ram_read_enable),
    .write_enable(ram_write_enable),
    .address     (ram_address),
    .write_data  (ram_write_data),
    .read_data   (ram_read_data)
  );

  // The counts wrap at 512, twice the depth, so a marker's place is unambiguous with the memory full
  logic [8:0] write_count;
  logic [8:0] read_count;
  logic [8:0] stored;
  logic read_returning;
  logic [2:0] reserved;

  // End-of-frame markers wait beside the memory
  // A marker is kept as the write count that it follows and goes to the look-ahead
  // when the reads reach that count, so it takes no port cycle. A marker that finds all
  // MARKERS places taken is written into the memory like an edge.
  localparam int MARKERS = 16;
  localparam logic [63:0] MARKER_ENTRY = {1'b1, 63'd0};

  logic [8:0] marker_place [MARKERS];
  logic [3:0] marker_write;
  logic [3:0] marker_read;
  logic [4:0] marker_count;
  logic entry_marker;
  logic marker_room;
  logic marker_due;
  logic marker_push;

  assign entry_marker = entry_data[63];
  assign marker_room = marker_count != 5'(MARKERS);
  assign marker_due = marker_count != 5'd0 && marker_place[marker_read] == read_count;

  // Share the port: reads first while the look-ahead has room
  // An entry that finds the memory empty goes to the look-ahead through two registers
  // instead, so it never takes the port and lands behind every read in flight. A marker
  // that is due takes the same two registers, and the port is free for a write then.
  logic issue_read;
  logic issue_write;
  logic issue_marker;
  logic bypass_open;
  logic bypass;
  logic bypass_delayed;
  logic bypass_returning;
  logic marker_delayed;
  logic marker_returning;
  logic [63:0] bypass_data;

  assign issue_marker = reserved != 3'(AHEAD) && marker_due;
  assign issue_read = reserved != 3'(AHEAD) && stored != 9'd0 && !marker_due;
  assign bypass_open = reserved != 3'(AHEAD) && stored == 9'd0 && marker_count == 5'd0;
  assign entry_ready = bypass_open || (entry_marker && marker_room) || (!issue_read && stored != 9'd256);
  assign bypass = entry_valid && bypass_open;
  assign marker_push = entry_valid && entry_marker && marker_room && !bypass_open;
  assign issue_write = entry_valid && entry_ready && !bypass_open && !marker_push;

  always_ff @(posedge clk) begin
    if (issue_read) begin
      ram_address <= read_count[7:0];
    end else if (issue_write) begin
      ram_address <= write_count[7:0];
    end
  end

  // Clock the entry and bypass registers only when they load
  logic write_clk;
  logic bypass_clk;

  mrc_clock_gate u_write_gate (
    .clk        (clk),
    .enable     (entry_valid && entry_ready),
    .test_enable(scan_en),
    .gated_clk  (write_clk)
  );

  always_ff @(posedge write_clk) begin
    ram_write_data <= entry_data;
  end

  mrc_clock_gate u_bypass_gate (
    .clk        (clk),
    .enable     (bypass_delayed || marker_delayed),
    .test_enable(scan_en),
    .gated_clk  (bypass_clk)
  );

  always_ff @(posedge bypass_clk) begin
    if (bypass_delayed) begin
      bypass_data <= ram_write_data;
    end else begin
      bypass_data <= MARKER_ENTRY;
    end
  end

  // Gate each marker place's clock on its load
  for (genvar k = 0; k < MARKERS; k++) begin : g_marker
    logic marker_clk;

    mrc_clock_gate u_gate (
      .clk        (clk),
      .enable     (marker_push && marker_write == 4'(k)),
      .test_enable(scan_en),
      .gated_clk  (marker_clk)
    );

    logic [8:0] place;

    always_ff @(posedge marker_clk) begin
      place <= write_count;
    end

    assign marker_place[k] = place;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      marker_write <= '0;
      marker_read <= '0;
      marker_count <= '0;
    end else begin
      if (marker_push) begin
        marker_write <= marker_write + 4'd1;
      end
      if (issue_marker) begin
        marker_read <= marker_read + 4'd1;
      end
      marker_count <= marker_count + 5'(marker_push) - 5'(issue_marker);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ram_read_enable <= 1'b0;
      ram_write_enable <= 1'b0;
      read_returning <= 1'b0;
      bypass_delayed <= 1'b0;
      bypass_returning <= 1'b0;
      marker_delayed <= 1'b0;
      marker_returning <= 1'b0;
      write_count <= '0;
      read_count <= '0;
      stored <= '0;
    end else begin
      ram_read_enable <= issue_read;
      ram_write_enable <= issue_write;
      read_returning <= ram_read_enable;
      bypass_delayed <= bypass;
      bypass_returning <= bypass_delayed;
      marker_delayed <= issue_marker;
      marker_returning <= marker_delayed;
      if (issue_write) begin
        write_count <= write_count + 9'd1;
        stored <= stored + 9'd1;
      end
      if (issue_read) begin
        read_count <= read_count + 9'd1;
        stored <= stored - 9'd1;
      end
    end
  end

  // Look-ahead queue
  logic [63:0] ahead [AHEAD];
  logic [1:0] ahead_write;
  logic [1:0] ahead_read;
  logic [2:0] ahead_count;
  logic pop;
  logic arrival;

  assign pop = head_pop && head_valid;
  assign arrival = read_returning || bypass_returning || marker_returning;

  // Gate each look-ahead entry's clock on its load
  for (genvar k = 0; k < AHEAD; k++) begin : g_ahead
    logic ahead_clk;

    mrc_clock_gate u_gate (
      .clk        (clk),
      .enable     (arrival && ahead_write == 2'(k)),
      .test_enable(scan_en),
      .gated_clk  (ahead_clk)
    );

    logic [63:0] value;

    always_ff @(posedge ahead_clk) begin
      value <= read_returning ? ram_read_data : bypass_data;
    end

    assign ahead[k] = value;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ahead_write <= '0;
      ahead_read <= '0;
      ahead_count <= '0;
      reserved <= '0;
    end else begin
      if (arrival) begin
        ahead_write <= ahead_write + 2'd1;
      end
      if (pop) begin
        ahead_read <= ahead_read + 2'd1;
      end
      ahead_count <= ahead_count + 3'(arrival) - 3'(pop);
      reserved <= reserved + 3'(issue_read) + 3'(bypass) + 3'(issue_marker) - 3'(pop);
    end
  end

  assign head_valid = ahead_count != 3'd0;
  assign head_data = ahead[ahead_read];
  assign idle = stored == 9'd0 && reserved == 3'd0 && marker_count == 5'd0;

  // Check the queue bounds
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(arrival && ahead_count == 3'(AHEAD) && !pop))
        else $error("mrc_edge_table: look-ahead overflow");
      assert (2'(read_returning) + 2'(bypass_returning) + 2'(marker_returning) <= 2'd1)
        else $error("mrc_edge_table: two entries land together");
    end
  end

endmodule
