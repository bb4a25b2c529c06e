// Core control against its mutated copy

module control_miter (
  input logic        clk,
  input logic        rst_n,
  input logic        scan_en,
  input logic        cfg_request,
  input logic [70:0] cfg_data,
  input logic        snap_request,
  input logic        snap_clear,
  input logic        between_frames,
  input logic        frontend_idle,
  input logic        backend_idle,
  input logic [6:0]  increments
);

  logic         cfg_acknowledge [2];
  logic         snap_acknowledge [2];
  logic [226:0] snap_data [2];
  logic         core_ready [2];
  logic [12:0]  cfg_frame_rows [2];
  logic         cfg_valid [2];
  logic         cfg_enable [2];
  logic         cfg_waiting [2];
  logic         discard_start [2];
  logic [27:0]  cfg_width_thresholds [2];
  logic [27:0]  cfg_space_thresholds [2];

  mrc_core_control original (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .cfg_request         (cfg_request),
    .cfg_acknowledge     (cfg_acknowledge[0]),
    .cfg_data            (cfg_data),
    .snap_request        (snap_request),
    .snap_clear          (snap_clear),
    .snap_acknowledge    (snap_acknowledge[0]),
    .snap_data           (snap_data[0]),
    .core_ready          (core_ready[0]),
    .between_frames      (between_frames),
    .frontend_idle       (frontend_idle),
    .backend_idle        (backend_idle),
    .cfg_frame_rows      (cfg_frame_rows[0]),
    .cfg_valid           (cfg_valid[0]),
    .cfg_enable          (cfg_enable[0]),
    .cfg_waiting         (cfg_waiting[0]),
    .discard_start       (discard_start[0]),
    .cfg_width_thresholds(cfg_width_thresholds[0]),
    .cfg_space_thresholds(cfg_space_thresholds[0]),
    .inc_accepted        (increments[0]),
    .inc_rejected        (increments[1]),
    .inc_dropped         (increments[2]),
    .inc_row             (increments[3]),
    .inc_frame           (increments[4]),
    .inc_record          (increments[5]),
    .inc_stall           (increments[6])
  );

  mrc_core_control_mutant mutant (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .cfg_request         (cfg_request),
    .cfg_acknowledge     (cfg_acknowledge[1]),
    .cfg_data            (cfg_data),
    .snap_request        (snap_request),
    .snap_clear          (snap_clear),
    .snap_acknowledge    (snap_acknowledge[1]),
    .snap_data           (snap_data[1]),
    .core_ready          (core_ready[1]),
    .between_frames      (between_frames),
    .frontend_idle       (frontend_idle),
    .backend_idle        (backend_idle),
    .cfg_frame_rows      (cfg_frame_rows[1]),
    .cfg_valid           (cfg_valid[1]),
    .cfg_enable          (cfg_enable[1]),
    .cfg_waiting         (cfg_waiting[1]),
    .discard_start       (discard_start[1]),
    .cfg_width_thresholds(cfg_width_thresholds[1]),
    .cfg_space_thresholds(cfg_space_thresholds[1]),
    .inc_accepted        (increments[0]),
    .inc_rejected        (increments[1]),
    .inc_dropped         (increments[2]),
    .inc_row             (increments[3]),
    .inc_frame           (increments[4]),
    .inc_record          (increments[5]),
    .inc_stall           (increments[6])
  );

  // Keep the scan enable low, as in functional mode
  always_comb begin
    assume (!scan_en);
  end

  // Compare every output in every cycle
  // The active configuration is compared only while cfg_valid is high, unless
  // FULL_COMPARE is defined.
  logic active_checked;

`ifdef FULL_COMPARE
  assign active_checked = 1'b1;
`else
  assign active_checked = cfg_valid[0];
`endif

  always_comb begin
    assert (cfg_acknowledge[0] == cfg_acknowledge[1]);
    assert (snap_acknowledge[0] == snap_acknowledge[1]);
    assert (snap_data[0] == snap_data[1]);
    assert (core_ready[0] == core_ready[1]);
    assert (cfg_valid[0] == cfg_valid[1]);
    assert (cfg_waiting[0] == cfg_waiting[1]);
    assert (discard_start[0] == discard_start[1]);
    if (active_checked) begin
      assert (cfg_frame_rows[0] == cfg_frame_rows[1]);
      assert (cfg_enable[0] == cfg_enable[1]);
      assert (cfg_width_thresholds[0] == cfg_width_thresholds[1]);
      assert (cfg_space_thresholds[0] == cfg_space_thresholds[1]);
    end
  end

endmodule
