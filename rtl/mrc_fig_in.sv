// Figure input

module mrc_fig_in (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic [127:0] fig_data,
  input  logic         fig_valid,
  output logic         fig_ready,

  input  logic [12:0]  cfg_frame_rows,
  input  logic         cfg_valid,
  input  logic         cfg_enable,
  input  logic         cfg_waiting,
  input  logic         discard_start,

  output logic         entry_valid,
  output logic [63:0]  entry_data,
  input  logic         entry_ready,

  output logic         between_frames,
  output logic         idle,
  output logic         inc_accepted,
  output logic         inc_rejected
);

  localparam logic [3:0] OPCODE_TRAPEZOID = 4'd0;
  localparam logic [3:0] OPCODE_END_OF_FRAME = 4'd1;

  // Two-deep input slice; the reserved bits are not stored
  logic [99:0] slot [2];
  logic write_slot;
  logic read_slot;
  logic [1:0] count;
  logic [1:0] count_next;
  logic ready_flop;
  logic take;
  logic [27:0] unused_reserved_bits;
  logic pop;

  logic port_open;
  logic port_open_next;
  logic discarding;
  logic discarding_next;
  logic [1:0] ends_waiting;
  logic [1:0] ends_waiting_next;
  logic second_edge;
  logic [11:0] previous_top;

  // Drop ready with the synchronized reset, so that no word moves at an edge at which
  // the logic is in reset
  assign fig_ready = ready_flop && rst_n;
  assign take = fig_valid && fig_ready;
  assign unused_reserved_bits = fig_data[27:0];

  // Gate each slot's clock on its load
  for (genvar k = 0; k < 2; k++) begin : g_slot
    logic slot_clk;

    mrc_clock_gate u_gate (
      .clk        (clk),
      .enable     (take && write_slot == k[0]),
      .test_enable(scan_en),
      .gated_clk  (slot_clk)
    );

    logic [99:0] word;

    always_ff @(posedge slot_clk) begin
      word <= fig_data[127:28];
    end

    assign slot[k] = word;
  end

  // Unpack the oldest word
  logic [99:0] head;
  logic [3:0] opcode;
  logic [11:0] top;
  logic [11:0] bottom;
  logic [15:0] left_x;
  logic [15:0] right_x;
  logic [19:0] left_slope;
  logic [19:0] right_slope;

  assign head = slot[read_slot];
  assign opcode = head[99:96];
  assign top = head[95:84];
  assign bottom = head[83:72];
  assign left_x = head[71:56];
  assign right_x = head[55:40];
  assign left_slope = head[39:20];
  assign right_slope = head[19:0];

  // Check the word
  logic head_valid;
  logic is_trapezoid;
  logic is_end_of_frame;
  logic bad_trapezoid;
  logic reject;
  logic drop;
  logic [12:0] last_row;
  logic [11:0] clipped_bottom;

  assign head_valid = count != 2'd0;
  assign is_trapezoid = opcode == OPCODE_TRAPEZOID;
  assign is_end_of_frame = opcode == OPCODE_END_OF_FRAME;
  assign last_row = cfg_frame_rows - 13'd1;
  assign bad_trapezoid = top < previous_top
                      || {1'b0, top} >= cfg_frame_rows
                      || bottom < top
                      || left_x > right_x;
  assign drop = head_valid && !second_edge && (discarding || discard_start);
  assign reject = head_valid && !drop && !second_edge && (!(is_trapezoid || is_end_of_frame) || (is_trapezoid && bad_trapezoid));
  assign clipped_bottom = ({1'b0, bottom} > last_row) ? last_row[11:0] : bottom;

  // Build the table entry
  always_comb begin
    entry_valid = head_valid && !drop && !reject;
    entry_data = '0;
    if (is_end_of_frame) begin
      entry_data[63] = 1'b1;
    end else begin
      entry_data[62] = second_edge;
      entry_data[61:50] = top;
      entry_data[49:38] = clipped_bottom;
      entry_data[37:22] = second_edge ? right_x : left_x;
      entry_data[21:2] = second_edge ? right_slope : left_slope;
    end
  end

  assign pop = drop || reject || (entry_valid && entry_ready && (is_end_of_frame || second_edge));

  // Advance the slice and the frame state
  // A discard keeps the port open only until its end of frame is in the slice, so the
  // next frame's first word still waits for an enabled configuration.
  always_comb begin
    count_next = count;
    if (take && !pop) begin
      count_next = count + 2'd1;
    end else if (!take && pop) begin
      count_next = count - 2'd1;
    end
    port_open_next = port_open;
    if (take) begin
      port_open_next = fig_data[127:124] != OPCODE_END_OF_FRAME;
    end
    discarding_next = (discarding || discard_start) && !(drop && is_end_of_frame);
    ends_waiting_next = ends_waiting;
    if (take && fig_data[127:124] == OPCODE_END_OF_FRAME && !(pop && is_end_of_frame)) begin
      ends_waiting_next = ends_waiting + 2'd1;
    end else if (!(take && fig_data[127:124] == OPCODE_END_OF_FRAME) && pop && is_end_of_frame) begin
      ends_waiting_next = ends_waiting - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      write_slot <= 1'b0;
      read_slot <= 1'b0;
      ready_flop <= 1'b0;
      port_open <= 1'b0;
      discarding <= 1'b0;
      ends_waiting <= '0;
      second_edge <= 1'b0;
      previous_top <= '0;
      inc_accepted <= 1'b0;
      inc_rejected <= 1'b0;
    end else begin
      count <= count_next;
      if (take) begin
        write_slot <= !write_slot;
      end
      if (pop) begin
        read_slot <= !read_slot;
      end
      ready_flop <= count_next != 2'd2
                 && (port_open_next || (discarding_next && ends_waiting_next == 2'd0) || (cfg_valid && cfg_enable && !cfg_waiting));
      port_open <= port_open_next;
      discarding <= discarding_next;
      ends_waiting <= ends_waiting_next;
      if (entry_valid && entry_ready && !is_end_of_frame) begin
        second_edge <= !second_edge;
      end
      if (head_valid && !second_edge && is_end_of_frame && (drop || entry_ready)) begin
        previous_top <= '0;
      end else if (entry_valid && entry_ready && second_edge) begin
        previous_top <= top;
      end
      inc_accepted <= entry_valid && entry_ready && second_edge;
      inc_rejected <= reject;
    end
  end

  // A discard in progress counts as a frame, so no configuration switches under it
  assign between_frames = !port_open && !discarding;
  assign idle = count == 2'd0;

endmodule
