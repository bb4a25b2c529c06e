// Mask rule checker channel

// Pixel lanes, 16 unless the build defines another legal count
`ifndef MRC_LANES
`define MRC_LANES 16
`endif

module mrc #(
  parameter int LANES = `MRC_LANES
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         ahb_hclk,
  input  logic         ahb_hresetn,

  input  logic [127:0] fig_data,
  input  logic         fig_valid,
  output logic         fig_ready,

  output logic [63:0]  vio_data,
  output logic         vio_valid,
  input  logic         vio_ready,

  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,

  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  localparam int CFG_BITS = 71;
  localparam int SNAP_BITS = 227;

  logic core_rst_n_sync;

  logic [31:0] span_data;
  logic span_valid;
  logic span_ready;

  logic [12:0] cfg_frame_rows;
  logic cfg_valid;
  logic cfg_enable;
  logic cfg_waiting;
  logic discard_start;
  logic [27:0] cfg_width_thresholds;
  logic [27:0] cfg_space_thresholds;

  logic between_frames;
  logic frontend_idle;
  logic backend_idle;

  logic inc_accepted;
  logic inc_rejected;
  logic inc_dropped;
  logic inc_row;
  logic inc_frame;
  logic inc_record;
  logic inc_stall;

  logic cfg_request;
  logic cfg_acknowledge;
  logic [CFG_BITS-1:0] cfg_data;
  logic snap_request;
  logic snap_clear;
  logic snap_acknowledge;
  logic [SNAP_BITS-1:0] snap_data;
  logic core_ready;

  // Scan chains are stitched by the flow
  assign scan_out = '0;

  // Core reset release
  mrc_reset_sync u_reset_sync (
    .clk      (core_clk),
    .rst_n_in (core_rst_n),
    .scan_mode(scan_mode),
    .rst_n_out(core_rst_n_sync)
  );

  // Figure input to run list
  mrc_front_end u_front_end (
    .clk           (core_clk),
    .rst_n         (core_rst_n_sync),
    .scan_en       (scan_en),
    .fig_data      (fig_data),
    .fig_valid     (fig_valid),
    .fig_ready     (fig_ready),
    .cfg_frame_rows(cfg_frame_rows),
    .cfg_valid     (cfg_valid),
    .cfg_enable    (cfg_enable),
    .cfg_waiting   (cfg_waiting),
    .discard_start (discard_start),
    .span_valid    (span_valid),
    .span_data     (span_data),
    .span_ready    (span_ready),
    .between_frames(between_frames),
    .frontend_idle (frontend_idle),
    .inc_accepted  (inc_accepted),
    .inc_rejected  (inc_rejected),
    .inc_dropped   (inc_dropped)
  );

  // Pixel words to violation records
  mrc_back_end #(
    .LANES(LANES)
  ) u_back_end (
    .clk                 (core_clk),
    .rst_n               (core_rst_n_sync),
    .scan_en             (scan_en),
    .span_valid          (span_valid),
    .span_data           (span_data),
    .span_ready          (span_ready),
    .cfg_width_thresholds(cfg_width_thresholds),
    .cfg_space_thresholds(cfg_space_thresholds),
    .vio_data            (vio_data),
    .vio_valid           (vio_valid),
    .vio_ready           (vio_ready),
    .backend_idle        (backend_idle),
    .inc_row             (inc_row),
    .inc_frame           (inc_frame),
    .inc_record          (inc_record),
    .inc_stall           (inc_stall)
  );

  // Core side of configuration and counters
  mrc_core_control u_core_control (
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
    .between_frames      (between_frames),
    .frontend_idle       (frontend_idle),
    .backend_idle        (backend_idle),
    .cfg_frame_rows      (cfg_frame_rows),
    .cfg_valid           (cfg_valid),
    .cfg_enable          (cfg_enable),
    .cfg_waiting         (cfg_waiting),
    .discard_start       (discard_start),
    .cfg_width_thresholds(cfg_width_thresholds),
    .cfg_space_thresholds(cfg_space_thresholds),
    .inc_accepted        (inc_accepted),
    .inc_rejected        (inc_rejected),
    .inc_dropped         (inc_dropped),
    .inc_row             (inc_row),
    .inc_frame           (inc_frame),
    .inc_record          (inc_record),
    .inc_stall           (inc_stall)
  );

  // AHB-Lite register file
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

endmodule
