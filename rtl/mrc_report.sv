// Violation reporter

module mrc_report #(
  parameter int LANES = 32,
  parameter int WIDE_ENTRIES = 4,
  parameter int FIRST_DEPTH = 8,
  parameter int QUEUE_BANK_DEPTH = 9,
  localparam int WORD_BITS = $clog2(2048 / LANES),
  localparam int LANE_BITS = $clog2(LANES),
  localparam int RECORD_BITS = 56,
  localparam int WIDE_BITS = $clog2(WIDE_ENTRIES),
  localparam int FIRST_BITS = $clog2(FIRST_DEPTH),
  localparam int QUEUE_DEPTH = 4 * QUEUE_BANK_DEPTH,
  localparam int QUEUE_USED_BITS = $clog2(QUEUE_DEPTH + 1)
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // Flags of a whole word
  input  logic                   flag_valid,
  input  logic [4*LANES-1:0]     flag_bits,
  input  logic [28*LANES-1:0]    flag_counts,
  input  logic [LANES-1:0]       flag_pixels,
  input  logic [11:0]            flag_row,
  input  logic [WORD_BITS-1:0]   flag_word,
  input  logic [5:0]             flag_frame,
  input  logic [15:0]            flag_stamp,

  // Room for the words the source launches
  input  logic                   launch,
  output logic                   credit_ok,

  output logic [63:0]            vio_data,
  output logic                   vio_valid,
  input  logic                   vio_ready,

  output logic                   inc_record,
  output logic                   inc_stall,
  output logic                   busy
);

  // Find the arriving word's lowest and highest flag in each direction
  logic [3:0]             arrive_present;
  logic [3:0]             arrive_several;
  logic [3:0]             arrive_many;
  logic [4*LANES-1:0]     arrive_lowest;
  logic [4*LANE_BITS-1:0] arrive_low_lanes;
  logic [27:0]            arrive_low_lengths;
  logic [3:0]             arrive_low_kinds;
  logic [4*LANE_BITS-1:0] arrive_high_lanes;
  logic [27:0]            arrive_high_lengths;
  logic [3:0]             arrive_high_kinds;

  mrc_report_find #(
    .LANES(LANES)
  ) u_arrive_find (
    .flags       (flag_bits),
    .counts      (flag_counts),
    .pixels      (flag_pixels),
    .present     (arrive_present),
    .several     (arrive_several),
    .many        (arrive_many),
    .lowest      (arrive_lowest),
    .low_lanes   (arrive_low_lanes),
    .low_lengths (arrive_low_lengths),
    .low_kinds   (arrive_low_kinds),
    .high_lanes  (arrive_high_lanes),
    .high_lengths(arrive_high_lengths),
    .high_kinds  (arrive_high_kinds)
  );

  // Storage state
  logic [WIDE_BITS:0]         wide_used;
  logic [FIRST_BITS:0]        first_used;
  logic [FIRST_BITS-1:0]      first_read;
  logic [FIRST_BITS-1:0]      first_write;
  logic [QUEUE_USED_BITS-1:0] queue_used;
  logic [QUEUE_USED_BITS-1:0] queue_free;
  logic [2:0]                 queue_write_count;

  // Count the records already picked for the queue as taken
  // Both stages hold their record counts in registers, so this stays short.
  assign queue_free = QUEUE_USED_BITS'(QUEUE_DEPTH) - queue_used - QUEUE_USED_BITS'(queue_write_count);

  // Route the arriving word
  // Its first record always takes the first-record queue. The others, up to
  // four, go to the record queue at once when no direction has more than two
  // flags, no wide entry waits ahead of them and they fit; otherwise the word
  // is kept whole in a wide entry. The test uses only per-direction flag
  // summaries, because it feeds the launch decision in the same cycle.
  logic [3:0]         arrive_take_low;
  logic [3:0]         arrive_take_high;
  logic [3:0]         arrive_total;
  logic [4*LANES-1:0] arrive_first;
  logic               arrive_has_record;
  logic               arrive_to_wide;
  logic               arrive_to_queue;
  logic               release_wide;
  logic               release_first;

  always_comb begin
    logic found;
    arrive_total = '0;
    arrive_first = '0;
    found = 1'b0;
    for (int d = 0; d < 4; d++) begin
      arrive_take_low[d] = arrive_present[d];
      arrive_take_high[d] = arrive_several[d];
      arrive_total = arrive_total + 4'(arrive_present[d]) + 4'(arrive_several[d]);
      if (arrive_present[d] && !found) begin
        arrive_first[LANES*d +: LANES] = arrive_lowest[LANES*d +: LANES];
      end
      found = found | arrive_present[d];
    end
    arrive_has_record = found;
    arrive_to_wide = flag_valid & ((|arrive_many) | (arrive_total > 4'd5)
                     | ((arrive_total > 4'd1) & ((wide_used != '0)
                        | (queue_free < QUEUE_USED_BITS'(arrive_total - 4'd1)))));
    arrive_to_queue = flag_valid & ~arrive_to_wide & (arrive_total > 4'd1);
    release_wide = flag_valid & ~arrive_to_wide;
    release_first = flag_valid & ~arrive_has_record;
  end

  // Hold the arriving word's picks for one cycle
  // Formatting and packing the records take the next cycle, which keeps the
  // search and the packing out of one path. A word that goes wide keeps only
  // its first record here.
  logic                   arrive_stage_valid;
  logic                   arrive_stage_queue;
  logic [2:0]             arrive_stage_others;
  logic                   arrive_stage_clk;
  logic [3:0]             arrive_stage_take_low;
  logic [3:0]             arrive_stage_take_high;
  logic [4*LANE_BITS-1:0] arrive_stage_low_lanes;
  logic [27:0]            arrive_stage_low_lengths;
  logic [3:0]             arrive_stage_low_kinds;
  logic [4*LANE_BITS-1:0] arrive_stage_high_lanes;
  logic [27:0]            arrive_stage_high_lengths;
  logic [3:0]             arrive_stage_high_kinds;
  logic [11:0]            arrive_stage_row;
  logic [WORD_BITS-1:0]   arrive_stage_word;
  logic [5:0]             arrive_stage_frame;
  logic [15:0]            arrive_stage_stamp;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrive_stage_valid <= 1'b0;
      arrive_stage_queue <= 1'b0;
      arrive_stage_others <= '0;
    end else begin
      arrive_stage_valid <= flag_valid & arrive_has_record;
      arrive_stage_queue <= arrive_to_queue;
      arrive_stage_others <= arrive_to_queue ? 3'(arrive_total - 4'd1) : 3'd0;
    end
  end

  mrc_clock_gate u_arrive_stage_gate (
    .clk        (clk),
    .enable     (flag_valid & arrive_has_record),
    .test_enable(scan_en),
    .gated_clk  (arrive_stage_clk)
  );

  always_ff @(posedge arrive_stage_clk) begin
    arrive_stage_take_low <= arrive_take_low;
    arrive_stage_take_high <= arrive_take_high;
    arrive_stage_low_lanes <= arrive_low_lanes;
    arrive_stage_low_lengths <= arrive_low_lengths;
    arrive_stage_low_kinds <= arrive_low_kinds;
    arrive_stage_high_lanes <= arrive_high_lanes;
    arrive_stage_high_lengths <= arrive_high_lengths;
    arrive_stage_high_kinds <= arrive_high_kinds;
    arrive_stage_row <= flag_row;
    arrive_stage_word <= flag_word;
    arrive_stage_frame <= flag_frame;
    arrive_stage_stamp <= flag_stamp;
  end

  logic [3:0]               arrive_count;
  logic [5*RECORD_BITS-1:0] arrive_records;

  mrc_report_format #(
    .LANES(LANES)
  ) u_arrive_format (
    .take_low    (arrive_stage_take_low),
    .take_high   (arrive_stage_take_high),
    .low_lanes   (arrive_stage_low_lanes),
    .low_lengths (arrive_stage_low_lengths),
    .low_kinds   (arrive_stage_low_kinds),
    .high_lanes  (arrive_stage_high_lanes),
    .high_lengths(arrive_stage_high_lengths),
    .high_kinds  (arrive_stage_high_kinds),
    .row         (arrive_stage_row),
    .word        (arrive_stage_word),
    .frame       (arrive_stage_frame),
    .stamp       (arrive_stage_stamp),
    .count       (arrive_count),
    .records     (arrive_records)
  );

  // Wide entries
  logic [4*LANES-1:0]   wide_flags [WIDE_ENTRIES];
  logic [28*LANES-1:0]  wide_counts [WIDE_ENTRIES];
  logic [LANES-1:0]     wide_pixels [WIDE_ENTRIES];
  logic [11:0]          wide_row [WIDE_ENTRIES];
  logic [WORD_BITS-1:0] wide_word [WIDE_ENTRIES];
  logic [5:0]           wide_frame [WIDE_ENTRIES];
  logic [15:0]          wide_stamp [WIDE_ENTRIES];

  // Drain the oldest wide entry, which always sits in entry 0
  // It takes each direction's lowest flag up to the first direction with
  // more, at most four records a cycle. An emptied entry leaves one cycle
  // later, so the move of the others does not hang on the search; the drain
  // rests in that cycle.
  logic [3:0]             drain_present;
  logic [3:0]             drain_several;
  logic [4*LANES-1:0]     drain_lowest;
  logic [4*LANE_BITS-1:0] drain_low_lanes;
  logic [27:0]            drain_low_lengths;
  logic [3:0]             drain_low_kinds;
  logic [3:0]             drain_take;
  logic [4*LANES-1:0]     drain_remaining;
  logic                   drain_go;
  logic                   drain_done;
  logic                   drain_leave;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0]             drain_many;
  logic [4*LANE_BITS-1:0] drain_high_lanes;
  logic [27:0]            drain_high_lengths;
  logic [3:0]             drain_high_kinds;
  /* verilator lint_on UNUSEDSIGNAL */

  mrc_report_find #(
    .LANES(LANES)
  ) u_drain_find (
    .flags       (wide_flags[0]),
    .counts      (wide_counts[0]),
    .pixels      (wide_pixels[0]),
    .present     (drain_present),
    .several     (drain_several),
    .many        (drain_many),
    .lowest      (drain_lowest),
    .low_lanes   (drain_low_lanes),
    .low_lengths (drain_low_lengths),
    .low_kinds   (drain_low_kinds),
    .high_lanes  (drain_high_lanes),
    .high_lengths(drain_high_lengths),
    .high_kinds  (drain_high_kinds)
  );

  always_comb begin
    logic blocked;
    blocked = 1'b0;
    drain_remaining = wide_flags[0];
    for (int d = 0; d < 4; d++) begin
      drain_take[d] = drain_present[d] & ~blocked;
      if (drain_take[d]) begin
        drain_remaining[LANES*d +: LANES] = wide_flags[0][LANES*d +: LANES] & ~drain_lowest[LANES*d +: LANES];
      end
      blocked = blocked | drain_several[d];
    end
  end

  assign drain_go = (wide_used != '0) & ~drain_leave & (queue_free >= QUEUE_USED_BITS'(4));

  // The entry empties when no direction holds more than one flag
  assign drain_done = drain_go & ~(|drain_several);

  // Keep the oldest word in entry 0 and move the others down when it leaves
  logic [WIDE_BITS:0] wide_target;

  assign wide_target = wide_used - (WIDE_BITS+1)'(drain_leave);

  for (genvar e = 0; e < WIDE_ENTRIES; e++) begin : g_wide
    logic load;
    logic shift_in;
    logic update;
    logic load_clk;
    logic flags_clk;
    logic [4*LANES-1:0] flags;
    logic [28*LANES-1:0] counts;
    logic [LANES-1:0] pixels;
    logic [11:0] row;
    logic [WORD_BITS-1:0] word;
    logic [5:0] frame;
    logic [15:0] stamp;

    // Copy every arriving word with records into the free entry at the tail
    // Whether it stays there is known late, and a copy into a free entry is
    // harmless, so neither the gate nor the selects wait for that decision.
    assign load = flag_valid & arrive_has_record & (wide_target == (WIDE_BITS+1)'(e));
    assign update = drain_go & (e == 0);
    if (e < WIDE_ENTRIES - 1) begin : g_shift
      assign shift_in = drain_leave & (wide_used > (WIDE_BITS+1)'(e + 1));
    end else begin : g_last
      assign shift_in = 1'b0;
    end

    mrc_clock_gate u_load_gate (
      .clk        (clk),
      .enable     (load | shift_in),
      .test_enable(scan_en),
      .gated_clk  (load_clk)
    );

    mrc_clock_gate u_flags_gate (
      .clk        (clk),
      .enable     (load | shift_in | update),
      .test_enable(scan_en),
      .gated_clk  (flags_clk)
    );

    if (e < WIDE_ENTRIES - 1) begin : g_move
      always_ff @(posedge load_clk) begin
        if (shift_in) begin
          counts <= wide_counts[e+1];
          pixels <= wide_pixels[e+1];
          row <= wide_row[e+1];
          word <= wide_word[e+1];
          frame <= wide_frame[e+1];
          stamp <= wide_stamp[e+1];
        end else begin
          counts <= flag_counts;
          pixels <= flag_pixels;
          row <= flag_row;
          word <= flag_word;
          frame <= flag_frame;
          stamp <= flag_stamp;
        end
      end

      always_ff @(posedge flags_clk) begin
        if (shift_in) begin
          flags <= wide_flags[e+1];
        end else if (update) begin
          flags <= drain_remaining;
        end else begin
          flags <= flag_bits & ~arrive_first;
        end
      end
    end else begin : g_fill
      always_ff @(posedge load_clk) begin
        counts <= flag_counts;
        pixels <= flag_pixels;
        row <= flag_row;
        word <= flag_word;
        frame <= flag_frame;
        stamp <= flag_stamp;
      end

      always_ff @(posedge flags_clk) begin
        if (update) begin
          flags <= drain_remaining;
        end else begin
          flags <= flag_bits & ~arrive_first;
        end
      end
    end

    assign wide_flags[e] = flags;
    assign wide_counts[e] = counts;
    assign wide_pixels[e] = pixels;
    assign wide_row[e] = row;
    assign wide_word[e] = word;
    assign wide_frame[e] = frame;
    assign wide_stamp[e] = stamp;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wide_used <= '0;
      drain_leave <= 1'b0;
    end else begin
      wide_used <= wide_target + (WIDE_BITS+1)'(arrive_to_wide);
      drain_leave <= drain_done;
    end
  end

  // Hold the drain's picks for one cycle
  logic                   drain_stage_valid;
  logic [2:0]             drain_stage_count;
  logic                   drain_stage_clk;
  logic [3:0]             drain_stage_take;
  logic [4*LANE_BITS-1:0] drain_stage_lanes;
  logic [27:0]            drain_stage_lengths;
  logic [3:0]             drain_stage_kinds;
  logic [11:0]            drain_stage_row;
  logic [WORD_BITS-1:0]   drain_stage_word;
  logic [5:0]             drain_stage_frame;
  logic [15:0]            drain_stage_stamp;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_stage_valid <= 1'b0;
      drain_stage_count <= '0;
    end else begin
      drain_stage_valid <= drain_go;
      drain_stage_count <= drain_go ? 3'(drain_take[0]) + 3'(drain_take[1]) + 3'(drain_take[2]) + 3'(drain_take[3]) : 3'd0;
    end
  end

  mrc_clock_gate u_drain_stage_gate (
    .clk        (clk),
    .enable     (drain_go),
    .test_enable(scan_en),
    .gated_clk  (drain_stage_clk)
  );

  always_ff @(posedge drain_stage_clk) begin
    drain_stage_take <= drain_take;
    drain_stage_lanes <= drain_low_lanes;
    drain_stage_lengths <= drain_low_lengths;
    drain_stage_kinds <= drain_low_kinds;
    drain_stage_row <= wide_row[0];
    drain_stage_word <= wide_word[0];
    drain_stage_frame <= wide_frame[0];
    drain_stage_stamp <= wide_stamp[0];
  end

  logic [3:0]               drain_count;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [5*RECORD_BITS-1:0] drain_records;
  /* verilator lint_on UNUSEDSIGNAL */

  mrc_report_format #(
    .LANES(LANES)
  ) u_drain_format (
    .take_low    (drain_stage_take),
    .take_high   (4'd0),
    .low_lanes   (drain_stage_lanes),
    .low_lengths (drain_stage_lengths),
    .low_kinds   (drain_stage_kinds),
    .high_lanes  (drain_stage_lanes),
    .high_lengths(drain_stage_lengths),
    .high_kinds  (drain_stage_kinds),
    .row         (drain_stage_row),
    .word        (drain_stage_word),
    .frame       (drain_stage_frame),
    .stamp       (drain_stage_stamp),
    .count       (drain_count),
    .records     (drain_records)
  );

  // Record queue for the records after each word's first
  logic [4*RECORD_BITS-1:0] queue_write_records;
  logic                     queue_pop;
  logic [RECORD_BITS-1:0]   queue_head;

  always_comb begin
    if (drain_stage_valid) begin
      queue_write_count = drain_stage_count;
      queue_write_records = drain_records[4*RECORD_BITS-1:0];
    end else if (arrive_stage_queue) begin
      queue_write_count = arrive_stage_others;
      queue_write_records = arrive_records[5*RECORD_BITS-1:RECORD_BITS];
    end else begin
      queue_write_count = 3'd0;
      queue_write_records = drain_records[4*RECORD_BITS-1:0];
    end
  end

  mrc_report_queue #(
    .BANK_DEPTH(QUEUE_BANK_DEPTH)
  ) u_queue (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .write_count  (queue_write_count),
    .write_records(queue_write_records),
    .pop          (queue_pop),
    .head         (queue_head),
    .used         (queue_used)
  );

  // First-record queue
  logic                   first_push;
  logic                   first_pop;
  logic [RECORD_BITS-1:0] first_entry [FIRST_DEPTH];

  logic [FIRST_BITS:0]    first_used_pushed;

  assign first_push = arrive_stage_valid;
  assign first_used_pushed = first_used_count + (FIRST_BITS+1)'(first_push);

  for (genvar j = 0; j < FIRST_DEPTH; j++) begin : g_first
    logic entry_clk;
    logic [RECORD_BITS-1:0] value;

    mrc_clock_gate u_entry_gate (
      .clk        (clk),
      .enable     (first_push & (first_write == FIRST_BITS'(j))),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= arrive_records[RECORD_BITS-1:0];
    end

    assign first_entry[j] = value;
  end

  // Count a pop in the occupancy one cycle late
  // vio_ready then only enables the read pointer, and the occupancy is formed
  // from registers: first_used_count minus the pop not yet counted.
  logic [FIRST_BITS:0] first_used_count;
  logic                first_pop_seen;

  assign first_used = first_used_count - (FIRST_BITS+1)'(first_pop_seen);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_used_count <= '0;
      first_pop_seen <= 1'b0;
      first_read <= '0;
      first_write <= '0;
    end else begin
      first_used_count <= first_used_pushed - (FIRST_BITS+1)'(first_pop_seen);
      first_pop_seen <= first_pop;
      if (first_pop) begin
        first_read <= first_read + 1'b1;
      end
      if (first_push) begin
        first_write <= first_write + 1'b1;
      end
    end
  end


  // Output register
  // vio_ready from the pin loads it and pops the queues in the same cycle.
  logic output_load;
  logic valid_flop;
  logic first_waiting;
  logic queue_waiting;

  assign first_waiting = (first_used != '0);
  assign queue_waiting = (queue_used != '0);
  assign output_load = vio_ready | ~valid_flop;
  assign first_pop = output_load & first_waiting;
  assign queue_pop = output_load & ~first_waiting & queue_waiting;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_flop <= 1'b0;
    end else if (output_load) begin
      valid_flop <= first_waiting | queue_waiting;
    end
  end

  // Drop valid with the synchronized reset, so that no record moves at an edge at which
  // the logic is in reset
  assign vio_valid = valid_flop & rst_n;

  // Load the record under a clock gate, so the pin drives one enable
  // The register keeps its last record while nothing waits.
  logic output_clk;

  mrc_clock_gate u_output_gate (
    .clk        (clk),
    .enable     (output_load & (first_waiting | queue_waiting)),
    .test_enable(scan_en),
    .gated_clk  (output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (first_waiting) begin
      vio_data <= {first_entry[first_read][RECORD_BITS-1:16], 8'd0, first_entry[first_read][15:0]};
    end else begin
      vio_data <= {queue_head[RECORD_BITS-1:16], 8'd0, queue_head[15:0]};
    end
  end

  // Credits for the words in flight
  // A word holds one wide entry and one first-record slot from launch until
  // it arrives and shows that it needs less. The credit check uses only
  // registered state and the arriving word, never vio_ready.
  logic [WIDE_BITS:0]  wide_credit;
  logic [FIRST_BITS:0] first_credit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wide_credit <= (WIDE_BITS+1)'(WIDE_ENTRIES);
      first_credit <= (FIRST_BITS+1)'(FIRST_DEPTH);
      inc_record <= 1'b0;
      inc_stall <= 1'b0;
    end else begin
      wide_credit <= wide_credit - (WIDE_BITS+1)'(launch) + (WIDE_BITS+1)'(release_wide)
                     + (WIDE_BITS+1)'(drain_leave);
      first_credit <= first_credit - (FIRST_BITS+1)'(launch) + (FIRST_BITS+1)'(release_first)
                      + (FIRST_BITS+1)'(first_pop_seen);
      inc_record <= vio_valid & vio_ready;
      inc_stall <= vio_valid & ~vio_ready;
    end
  end

  assign credit_ok = ((wide_credit != '0) | release_wide) & ((first_credit != '0) | release_first);

  // Check that the credits cover every arrival
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!arrive_to_wide || wide_used != (WIDE_BITS+1)'(WIDE_ENTRIES))
        else $error("mrc_report: word arrived with every wide entry in use");
      assert (!first_push || first_used != (FIRST_BITS+1)'(FIRST_DEPTH))
        else $error("mrc_report: first record arrived with its queue full");
      assert (queue_used + QUEUE_USED_BITS'(queue_write_count) <= QUEUE_USED_BITS'(QUEUE_DEPTH))
        else $error("mrc_report: record queue overrun");
      assert (!drain_stage_valid || drain_count == {1'b0, drain_stage_count})
        else $error("mrc_report: drain count disagrees with its records");
      assert (!arrive_stage_queue || arrive_count == {1'b0, arrive_stage_others} + 4'd1)
        else $error("mrc_report: arrival count disagrees with its records");
      assert (!(drain_stage_valid && arrive_stage_queue))
        else $error("mrc_report: drain and arrival write the record queue together");
      assert (!launch || credit_ok)
        else $error("mrc_report: word launched without credit");
      assert (wide_used == '0 || drain_leave || (|drain_present))
        else $error("mrc_report: wide entry kept without a record");
      assert (!drain_go || ((|drain_remaining) == (|drain_several)))
        else $error("mrc_report: drain summary disagrees with the pick");
    end
  end

  assign busy = flag_valid | arrive_stage_valid | drain_stage_valid | (wide_used != '0) | first_waiting | queue_waiting | vio_valid;

endmodule
