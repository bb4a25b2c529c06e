// AHB-Lite register file

module mrc_regs #(
  parameter int LANES = 32
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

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

  output logic         cfg_request,
  input  logic         cfg_acknowledge,
  output logic [70:0]  cfg_data,
  output logic         snap_request,
  output logic         snap_clear,
  input  logic         snap_acknowledge,
  input  logic [226:0] snap_data,
  input  logic         core_ready
);

  localparam logic [15:0] VERSION = 16'h0001;
  localparam logic [7:0] METAL_REVISION = 8'h01;

  // Word addresses
  localparam logic [9:0] ADDR_ID = 10'h000;
  localparam logic [9:0] ADDR_CONTROL = 10'h001;
  localparam logic [9:0] ADDR_STATUS = 10'h002;
  localparam logic [9:0] ADDR_FRAME_ROWS = 10'h003;
  localparam logic [9:0] ADDR_PIXEL_SCALE = 10'h004;
  localparam logic [9:0] ADDR_RULE_WIDTH = 10'h008;
  localparam logic [9:0] ADDR_RULE_SPACE = 10'h00C;
  localparam logic [9:0] ADDR_THRESHOLD = 10'h010;
  localparam logic [9:0] ADDR_COUNTER = 10'h020;

  logic accept;
  logic writable;
  logic mapped;
  logic error_request;
  logic error_first;
  logic error_second;
  logic write_phase;
  logic [9:0] write_address;

  logic enable;
  logic discard;
  logic [12:0] frame_rows;
  logic [15:0] pixel_scale;
  logic [15:0] width_rules [4];
  logic [15:0] space_rules [4];
  logic apply_pending;
  logic snapshot_pending;
  logic clear_pending;
  logic applied;
  logic configured;
  logic snapshot_current;
  logic snap_take;
  logic sticky_rejected;
  logic sticky_dropped;

  logic enable_next;
  logic discard_next;
  logic [12:0] frame_rows_next;
  logic [15:0] pixel_scale_next;
  logic [15:0] width_rules_next [4];
  logic [15:0] space_rules_next [4];
  logic apply_pending_next;
  logic snapshot_pending_next;
  logic clear_pending_next;
  logic applied_next;
  logic configured_next;
  logic snapshot_current_next;
  logic sticky_rejected_next;
  logic sticky_dropped_next;

  logic write_control;
  logic write_status;
  logic rule_written;
  logic divider_busy;
  logic [63:0] width_rule_bus;
  logic [63:0] space_rule_bus;
  logic [27:0] width_thresholds;
  logic [27:0] space_thresholds;

  logic core_ready_sync;
  logic cfg_start;
  logic cfg_idle;
  logic cfg_done;
  logic cfg_acknowledge_sync;
  logic cfg_acknowledge_last;
  logic snap_start;
  logic snap_idle;
  logic snap_done;
  logic snap_acknowledge_sync;
  logic snap_load;
  logic holding_clock;
  logic snapshot_clock;
  logic [31:0] snapshot_counters [7];
  logic snapshot_busy;

  logic apply_busy_next;
  logic snap_take_next;
  logic snap_clear_next;
  logic [31:0] control_value;
  logic [31:0] status_value;
  logic [31:0] read_value;
  logic unused;

  // Tie off what a word-only slave ignores
  assign unused = ^{ahb_haddr[1:0], ahb_htrans[0], ahb_hwdata[31:16], snap_acknowledge_sync};

  // Register the address phase
  assign accept = ahb_hsel && ahb_htrans[1] && ahb_hready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_phase <= 1'b0;
      write_address <= 10'd0;
    end else begin
      write_phase <= accept && ahb_hwrite && (ahb_hsize == 3'b010);
      write_address <= ahb_haddr[11:2];
    end
  end

  // Find the offsets that the map lists
  always_comb begin
    case (ahb_haddr[11:2])
      ADDR_CONTROL, ADDR_STATUS, ADDR_FRAME_ROWS, ADDR_PIXEL_SCALE: writable = 1'b1;
      default: writable = 1'b0;
    endcase
    for (int i = 0; i < 4; i++) begin
      if (ahb_haddr[11:2] == ADDR_RULE_WIDTH + 10'(i) || ahb_haddr[11:2] == ADDR_RULE_SPACE + 10'(i)) begin
        writable = 1'b1;
      end
    end

    mapped = writable || (ahb_haddr[11:2] == ADDR_ID);
    for (int i = 0; i < 4; i++) begin
      if (ahb_haddr[11:2] == ADDR_THRESHOLD + 10'(i)) begin
        mapped = 1'b1;
      end
    end
    for (int i = 0; i < 7; i++) begin
      if (ahb_haddr[11:2] == ADDR_COUNTER + 10'(i)) begin
        mapped = 1'b1;
      end
    end
  end

  // Answer unmapped offsets and writes to read-only registers with ERROR
  // The response takes two cycles, and the data-phase decode below already ignores
  // such a write, so no register changes.
  assign error_request = accept && (ahb_hwrite ? !writable : !mapped);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_first <= 1'b0;
      error_second <= 1'b0;
    end else begin
      error_first <= error_request;
      error_second <= error_first;
    end
  end

  assign ahb_hreadyout = !error_first;
  assign ahb_hresp = error_first || error_second;

  // Decode the data phase
  assign write_control = write_phase && (write_address == ADDR_CONTROL);
  assign write_status = write_phase && (write_address == ADDR_STATUS);

  always_comb begin
    rule_written = write_phase && (write_address == ADDR_PIXEL_SCALE);
    for (int i = 0; i < 4; i++) begin
      if (write_phase && (write_address == ADDR_RULE_WIDTH + 10'(i))) begin
        rule_written = 1'b1;
      end
      if (write_phase && (write_address == ADDR_RULE_SPACE + 10'(i))) begin
        rule_written = 1'b1;
      end
    end
  end

  // Compute the next register values
  // Reads in the same cycle take these values, so a read right after a write returns
  // what was written.
  always_comb begin
    enable_next = enable;
    discard_next = discard;
    frame_rows_next = frame_rows;
    pixel_scale_next = pixel_scale;
    width_rules_next = width_rules;
    space_rules_next = space_rules;

    if (write_control) begin
      enable_next = ahb_hwdata[0];
      discard_next = ahb_hwdata[4];
    end

    if (write_phase && (write_address == ADDR_FRAME_ROWS)) begin
      if (ahb_hwdata[12:0] == 13'd0) begin
        frame_rows_next = 13'd1;
      end else if (ahb_hwdata[12:0] > 13'd4096) begin
        frame_rows_next = 13'd4096;
      end else begin
        frame_rows_next = ahb_hwdata[12:0];
      end
    end

    if (write_phase && (write_address == ADDR_PIXEL_SCALE)) begin
      pixel_scale_next = ahb_hwdata[15:0];
    end

    for (int i = 0; i < 4; i++) begin
      if (write_phase && (write_address == ADDR_RULE_WIDTH + 10'(i))) begin
        width_rules_next[i] = ahb_hwdata[15:0];
      end
      if (write_phase && (write_address == ADDR_RULE_SPACE + 10'(i))) begin
        space_rules_next[i] = ahb_hwdata[15:0];
      end
    end
  end

  // Track requests and status
  // A write that sets a request bit wins over the start of the previous request, so a
  // second request is kept and started after the first.
  always_comb begin
    apply_pending_next = (write_control && ahb_hwdata[1]) || (apply_pending && !cfg_start);
    snapshot_pending_next = (write_control && ahb_hwdata[2]) || (snapshot_pending && !snap_start);
    clear_pending_next = (write_control && ahb_hwdata[3]) || (clear_pending && !snap_start);

    applied_next = applied;
    if (!core_ready_sync) begin
      applied_next = 1'b0;
    end else if (cfg_done) begin
      applied_next = 1'b1;
    end

    configured_next = configured;
    if (!core_ready_sync) begin
      configured_next = 1'b0;
    end else if (cfg_acknowledge_sync && !cfg_acknowledge_last) begin
      configured_next = 1'b1;
    end

    snapshot_current_next = snapshot_current;
    if (!core_ready_sync) begin
      snapshot_current_next = 1'b0;
    end else if (snap_load) begin
      snapshot_current_next = 1'b1;
    end

    sticky_rejected_next = sticky_rejected && !(write_status && ahb_hwdata[8]);
    sticky_dropped_next = sticky_dropped && !(write_status && ahb_hwdata[9]);
    if (snap_load && snap_data[224]) begin
      sticky_rejected_next = 1'b1;
    end
    if (snap_load && snap_data[225]) begin
      sticky_dropped_next = 1'b1;
    end
  end

  // Store the registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable <= 1'b0;
      discard <= 1'b0;
      frame_rows <= 13'd4096;
      pixel_scale <= 16'h0100;
      for (int i = 0; i < 4; i++) begin
        width_rules[i] <= 16'd0;
        space_rules[i] <= 16'd0;
      end
      apply_pending <= 1'b0;
      snapshot_pending <= 1'b0;
      clear_pending <= 1'b0;
      applied <= 1'b0;
      snapshot_current <= 1'b0;
      sticky_rejected <= 1'b0;
      sticky_dropped <= 1'b0;
    end else begin
      enable <= enable_next;
      discard <= discard_next;
      frame_rows <= frame_rows_next;
      pixel_scale <= pixel_scale_next;
      width_rules <= width_rules_next;
      space_rules <= space_rules_next;
      apply_pending <= apply_pending_next;
      snapshot_pending <= snapshot_pending_next;
      clear_pending <= clear_pending_next;
      applied <= applied_next;
      snapshot_current <= snapshot_current_next;
      sticky_rejected <= sticky_rejected_next;
      sticky_dropped <= sticky_dropped_next;
    end
  end

  // Follow the core's configuration state
  // This flag tracks the core, which a fabric reset leaves configured, so only the core
  // reset clears it.
  always_ff @(posedge clk) begin
    configured <= configured_next;
    cfg_acknowledge_last <= cfg_acknowledge_sync;
  end

  mrc_sync u_core_ready_sync (
    .clk     (clk),
    .data_in (core_ready),
    .data_out(core_ready_sync)
  );

  // Convert rules to thresholds
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      width_rule_bus[16*i +: 16] = width_rules[i];
      space_rule_bus[16*i +: 16] = space_rules[i];
    end
  end

  mrc_divider u_divider (
    .clk             (clk),
    .rst_n           (rst_n),
    .start           (rule_written),
    .pixel_scale     (pixel_scale),
    .width_rules     (width_rule_bus),
    .space_rules     (space_rule_bus),
    .width_thresholds(width_thresholds),
    .space_thresholds(space_thresholds),
    .busy            (divider_busy)
  );

  // Send the configuration
  // An apply waits for the divider, so it never carries stale or mixed thresholds.
  assign cfg_start = apply_pending && !divider_busy && !rule_written && cfg_idle;

  mrc_handshake_source u_cfg_source (
    .clk           (clk),
    .rst_n         (rst_n),
    .start         (cfg_start),
    .acknowledge_in(cfg_acknowledge),
    .request       (cfg_request),
    .acknowledge   (cfg_acknowledge_sync),
    .idle          (cfg_idle),
    .done          (cfg_done)
  );

  mrc_clock_gate u_holding_gate (
    .clk        (clk),
    .enable     (cfg_start),
    .test_enable(scan_en),
    .gated_clk  (holding_clock)
  );

  always_ff @(posedge holding_clock) begin
    cfg_data <= {discard, enable, space_thresholds, width_thresholds, frame_rows};
  end

  // Request snapshots and clears
  assign snap_start = (snapshot_pending || clear_pending) && snap_idle;
  assign snap_load = snap_done && snap_take;

  mrc_handshake_source u_snap_source (
    .clk           (clk),
    .rst_n         (rst_n),
    .start         (snap_start),
    .acknowledge_in(snap_acknowledge),
    .request       (snap_request),
    .acknowledge   (snap_acknowledge_sync),
    .idle          (snap_idle),
    .done          (snap_done)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snap_take <= 1'b0;
    end else if (snap_start) begin
      snap_take <= snapshot_pending;
    end
  end

  // Hold the clear flag with the request
  always_ff @(posedge clk) begin
    if (snap_start) begin
      snap_clear <= clear_pending;
    end
  end

  // Load the snapshot
  mrc_clock_gate u_snapshot_gate (
    .clk        (clk),
    .enable     (snap_load || !rst_n),
    .test_enable(scan_en),
    .gated_clk  (snapshot_clock)
  );

  always_ff @(posedge snapshot_clock) begin
    if (!rst_n) begin
      for (int i = 0; i < 7; i++) begin
        snapshot_counters[i] <= 32'd0;
      end
      snapshot_busy <= 1'b0;
    end else begin
      for (int i = 0; i < 7; i++) begin
        snapshot_counters[i] <= snap_data[32*i +: 32];
      end
      snapshot_busy <= snap_data[226];
    end
  end

  // Read back
  // A request counts as outstanding from its write until its acknowledge is seen.
  always_comb begin
    apply_busy_next = apply_pending_next || cfg_start || (cfg_request && !cfg_done);
    snap_take_next = snap_start ? snapshot_pending : (snap_request && !snap_done && snap_take);
    snap_clear_next = snap_start ? clear_pending : (snap_request && !snap_done && snap_clear);

    control_value = 32'd0;
    control_value[0] = enable_next;
    control_value[1] = apply_busy_next;
    control_value[2] = snapshot_pending_next || snap_take_next;
    control_value[3] = clear_pending_next || snap_clear_next;
    control_value[4] = discard_next;

    status_value = 32'd0;
    status_value[0] = applied_next && !apply_busy_next;
    status_value[1] = snapshot_current_next && !snapshot_pending_next && !snap_take_next;
    status_value[2] = snapshot_busy;
    status_value[3] = !divider_busy && !rule_written;
    status_value[4] = !core_ready_sync || !configured_next;
    status_value[8] = sticky_rejected_next;
    status_value[9] = sticky_dropped_next;
  end

  // Select by the address-phase pins
  // The read data then leaves from a flop in the data phase with no wait state.
  always_comb begin
    read_value = 32'd0;
    case (ahb_haddr[11:2])
      ADDR_ID: read_value = {VERSION, METAL_REVISION, 8'(LANES)};
      ADDR_CONTROL: read_value = control_value;
      ADDR_STATUS: read_value = status_value;
      ADDR_FRAME_ROWS: read_value = {19'd0, frame_rows_next};
      ADDR_PIXEL_SCALE: read_value = {16'd0, pixel_scale_next};
      default: read_value = 32'd0;
    endcase
    for (int i = 0; i < 4; i++) begin
      if (ahb_haddr[11:2] == ADDR_RULE_WIDTH + 10'(i)) begin
        read_value = {16'd0, width_rules_next[i]};
      end
      if (ahb_haddr[11:2] == ADDR_RULE_SPACE + 10'(i)) begin
        read_value = {16'd0, space_rules_next[i]};
      end
      if (ahb_haddr[11:2] == ADDR_THRESHOLD + 10'(i)) begin
        read_value = {17'd0, space_thresholds[7*i +: 7], 1'b0, width_thresholds[7*i +: 7]};
      end
    end
    for (int i = 0; i < 7; i++) begin
      if (ahb_haddr[11:2] == ADDR_COUNTER + 10'(i)) begin
        read_value = snapshot_counters[i];
      end
    end
  end

  // Drive the read data in the data phase
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ahb_hrdata <= 32'd0;
    end else if (accept && !ahb_hwrite) begin
      ahb_hrdata <= read_value;
    end else begin
      ahb_hrdata <= 32'd0;
    end
  end

endmodule
