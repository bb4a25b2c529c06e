// Figure input against its mutated copy, fed by the core control

module fig_in_miter (
  input logic         clk,
  input logic         rst_n,
  input logic         scan_en,
  input logic [127:0] fig_data,
  input logic         fig_valid,
  input logic         entry_ready,
  input logic         cfg_request,
  input logic [70:0]  cfg_data,
  input logic         snap_request,
  input logic         snap_clear,
  input logic         between_frames,
  input logic         frontend_idle,
  input logic         backend_idle
);

  logic        cfg_acknowledge;
  logic        snap_acknowledge;
  logic        core_ready;
  logic [12:0] cfg_frame_rows;
  logic        cfg_valid;
  logic        cfg_enable;
  logic        cfg_waiting;
  logic        discard_start;

  logic        fig_ready [2];
  logic        entry_valid [2];
  logic [63:0] entry_data [2];
  logic        fig_between_frames [2];
  logic        idle [2];
  logic        inc_accepted [2];
  logic        inc_rejected [2];

  // Core control, with the frame and idle flags left free
  mrc_core_control control (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .cfg_request         (cfg_request),
    .cfg_acknowledge     (cfg_acknowledge),
    .cfg_data            (cfg_data),
    .snap_request        (snap_request),
    .snap_clear          (snap_clear),
    .snap_acknowledge    (snap_acknowledge),
    .snap_data           (),
    .core_ready          (core_ready),
    .between_frames      (between_frames),
    .frontend_idle       (frontend_idle),
    .backend_idle        (backend_idle),
    .cfg_frame_rows      (cfg_frame_rows),
    .cfg_valid           (cfg_valid),
    .cfg_enable          (cfg_enable),
    .cfg_waiting         (cfg_waiting),
    .discard_start       (discard_start),
    .cfg_width_thresholds(),
    .cfg_space_thresholds(),
    .inc_accepted        (1'b0),
    .inc_rejected        (1'b0),
    .inc_dropped         (1'b0),
    .inc_row             (1'b0),
    .inc_frame           (1'b0),
    .inc_record          (1'b0),
    .inc_stall           (1'b0)
  );

  mrc_fig_in original (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .fig_data      (fig_data),
    .fig_valid     (fig_valid),
    .fig_ready     (fig_ready[0]),
    .cfg_frame_rows(cfg_frame_rows),
    .cfg_valid     (cfg_valid),
    .cfg_enable    (cfg_enable),
    .cfg_waiting   (cfg_waiting),
    .discard_start (discard_start),
    .entry_valid   (entry_valid[0]),
    .entry_data    (entry_data[0]),
    .entry_ready   (entry_ready),
    .between_frames(fig_between_frames[0]),
    .idle          (idle[0]),
    .inc_accepted  (inc_accepted[0]),
    .inc_rejected  (inc_rejected[0])
  );

  mrc_fig_in_mutant mutant (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .fig_data      (fig_data),
    .fig_valid     (fig_valid),
    .fig_ready     (fig_ready[1]),
    .cfg_frame_rows(cfg_frame_rows),
    .cfg_valid     (cfg_valid),
    .cfg_enable    (cfg_enable),
    .cfg_waiting   (cfg_waiting),
    .discard_start (discard_start),
    .entry_valid   (entry_valid[1]),
    .entry_data    (entry_data[1]),
    .entry_ready   (entry_ready),
    .between_frames(fig_between_frames[1]),
    .idle          (idle[1]),
    .inc_accepted  (inc_accepted[1]),
    .inc_rejected  (inc_rejected[1])
  );

  // Keep the scan enable low, as in functional mode
  always_comb begin
    assume (!scan_en);
  end

  // Start the active configuration at its reset values
  // The reset opens that clock gate, so it loads these flops as it loads every
  // other reset flop. age is 0 in the first cycle and after each reset. It
  // counts instead of being a flag, because a flag whose next value is rst_n
  // loses its reset in optimization and would start free.
  logic [1:0] age;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      age <= '0;
    end else if (age != 2'd3) begin
      age <= age + 2'd1;
    end
  end

  always_comb begin
    if (age == 2'd0) begin
      assume (!control.cfg_enable);
    end
  end

  // Compare every output in every cycle
  always_comb begin
    assert (fig_ready[0] == fig_ready[1]);
    assert (entry_valid[0] == entry_valid[1]);
    assert (entry_data[0] == entry_data[1]);
    assert (fig_between_frames[0] == fig_between_frames[1]);
    assert (idle[0] == idle[1]);
    assert (inc_accepted[0] == inc_accepted[1]);
    assert (inc_rejected[0] == inc_rejected[1]);
  end

`ifndef OUTPUTS_ONLY
  // Claim the invariants that carry the induction
  // The reset clears both flags, and a switch sets the valid flag whenever it
  // loads the enable. Until that first switch the figure input stays closed
  // and empty, whatever the active configuration holds.
  always_comb begin
    assert (!control.cfg_enable || control.cfg_valid);
    assert (!control.discard_start || control.cfg_valid);
    assert (control.cfg_valid || (!original.ready_flop && original.count == 2'd0
                                  && !original.port_open && !original.discarding));
  end
`endif

endmodule
