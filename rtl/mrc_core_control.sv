// Core configuration and counters

module mrc_core_control (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         cfg_request,
  output logic         cfg_acknowledge,
  input  logic [70:0]  cfg_data,
  input  logic         snap_request,
  input  logic         snap_clear,
  output logic         snap_acknowledge,
  output logic [226:0] snap_data,
  output logic         core_ready,

  input  logic         between_frames,
  input  logic         frontend_idle,
  input  logic         backend_idle,

  output logic [12:0]  cfg_frame_rows,
  output logic         cfg_valid,
  output logic         cfg_enable,
  output logic         cfg_waiting,
  output logic         discard_start,
  output logic [27:0]  cfg_width_thresholds,
  output logic [27:0]  cfg_space_thresholds,

  input  logic         inc_accepted,
  input  logic         inc_rejected,
  input  logic         inc_dropped,
  input  logic         inc_row,
  input  logic         inc_frame,
  input  logic         inc_record,
  input  logic         inc_stall
);

  localparam int COUNTERS = 7;

  logic [4:0] ready_count;
  logic cfg_capture;
  logic snap_capture;
  logic clear_now;
  logic [70:0] next_cfg;
  logic [2:0] waiting_age;
  logic switch_ready;
  logic switch_now;
  logic frontend_idle_last;
  logic active_clock;
  logic next_clock;
  logic snap_clock;
  logic [COUNTERS-1:0] increments;
  logic [31:0] counters [COUNTERS];
  logic sticky_rejected;
  logic sticky_dropped;
  logic busy;
  logic [226:0] snap_value;

  // Hold core_ready low after reset
  // The fabric samples core_ready every 4 ns, so it stays low for 32 core cycles after the
  // reset ends. Every reset is then seen by the fabric, and an acknowledge from before the
  // reset has been taken or dropped there before this side captures again.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_count <= 5'd0;
      core_ready <= 1'b0;
    end else begin
      if (ready_count != 5'd31) begin
        ready_count <= ready_count + 5'd1;
      end
      core_ready <= (ready_count == 5'd31);
    end
  end

  // Receive the configuration
  mrc_handshake_sink u_cfg_sink (
    .clk        (clk),
    .rst_n      (rst_n),
    .enable     (core_ready),
    .request_in (cfg_request),
    .capture    (cfg_capture),
    .acknowledge(cfg_acknowledge)
  );

  mrc_clock_gate u_next_gate (
    .clk        (clk),
    .enable     (cfg_capture),
    .test_enable(scan_en),
    .gated_clk  (next_clock)
  );

  always_ff @(posedge next_clock) begin
    next_cfg <= cfg_data;
  end

  // Wait for a quiet point between frames
  // The age counter gives the figure input seven cycles to hold fig_ready low and to show
  // a frame it opened meanwhile before the idle flags are trusted. The back end registers
  // its idle flag, so the front end's is taken a cycle late as well: otherwise a row whose
  // only entry has just left the run list shows idle on both sides for one cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_waiting <= 1'b0;
      waiting_age <= 3'd0;
      switch_ready <= 1'b0;
      frontend_idle_last <= 1'b0;
    end else begin
      frontend_idle_last <= frontend_idle;
      if (cfg_capture) begin
        cfg_waiting <= 1'b1;
      end else if (switch_now) begin
        cfg_waiting <= 1'b0;
      end
      if (!cfg_waiting || switch_now) begin
        waiting_age <= 3'd0;
      end else if (waiting_age != 3'd7) begin
        waiting_age <= waiting_age + 3'd1;
      end
      switch_ready <= cfg_waiting && !switch_now && !switch_ready && (waiting_age == 3'd7)
                      && between_frames && frontend_idle && frontend_idle_last && backend_idle;
    end
  end

  assign switch_now = switch_ready;

  // Switch every unit at once
  mrc_clock_gate u_active_gate (
    .clk        (clk),
    .enable     (switch_now || !rst_n),
    .test_enable(scan_en),
    .gated_clk  (active_clock)
  );

  always_ff @(posedge active_clock) begin
    if (!rst_n) begin
      cfg_frame_rows <= 13'd4096;
      cfg_width_thresholds <= 28'd0;
      cfg_space_thresholds <= 28'd0;
      cfg_enable <= 1'b0;
    end else begin
      cfg_frame_rows <= next_cfg[12:0];
      cfg_width_thresholds <= next_cfg[40:13];
      cfg_space_thresholds <= next_cfg[68:41];
      cfg_enable <= next_cfg[69];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_valid <= 1'b0;
      discard_start <= 1'b0;
    end else begin
      if (switch_now) begin
        cfg_valid <= 1'b1;
      end
      discard_start <= switch_now && next_cfg[70];
    end
  end

  // Receive snapshot and clear requests
  mrc_handshake_sink u_snap_sink (
    .clk        (clk),
    .rst_n      (rst_n),
    .enable     (core_ready),
    .request_in (snap_request),
    .capture    (snap_capture),
    .acknowledge(snap_acknowledge)
  );

  // Qualify the clear flag with the capture
  // The fabric holds the flag stable while the request is high, as it does the data.
  assign clear_now = snap_capture && snap_clear;

  // Count events
  // A clear keeps the event of its own cycle, so no event is lost between two epochs.
  assign increments = {inc_stall, inc_record, inc_frame, inc_row, inc_dropped, inc_rejected, inc_accepted};

  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    mrc_event_counter u_counter (
      .clk      (clk),
      .rst_n    (rst_n),
      .scan_en  (scan_en),
      .clear    (clear_now),
      .increment(increments[i]),
      .count    (counters[i])
    );
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sticky_rejected <= 1'b0;
      sticky_dropped <= 1'b0;
    end else if (clear_now) begin
      sticky_rejected <= inc_rejected;
      sticky_dropped <= inc_dropped;
    end else begin
      sticky_rejected <= sticky_rejected || inc_rejected;
      sticky_dropped <= sticky_dropped || inc_dropped;
    end
  end

  // Take the snapshot
  assign busy = cfg_waiting || !between_frames || !frontend_idle || !backend_idle;

  always_comb begin
    for (int i = 0; i < COUNTERS; i++) begin
      snap_value[32*i +: 32] = counters[i];
    end
    snap_value[224] = sticky_rejected;
    snap_value[225] = sticky_dropped;
    snap_value[226] = busy;
  end

  mrc_clock_gate u_snap_gate (
    .clk        (clk),
    .enable     (snap_capture),
    .test_enable(scan_en),
    .gated_clk  (snap_clock)
  );

  always_ff @(posedge snap_clock) begin
    snap_data <= snap_value;
  end

endmodule
