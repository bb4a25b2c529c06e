// Run tracking and violation flags

module mrc_scan_array #(
  parameter int LANES = 32,
  localparam int WORDS = 2048 / LANES,
  localparam int WORD_BITS = $clog2(WORDS),
  localparam int LANE_BITS = $clog2(LANES),
  localparam int HALVES = 32 / LANES
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic [27:0]            cfg_width_thresholds,
  input  logic [27:0]            cfg_space_thresholds,
  input  logic [15:0]            cycle_count,

  // Word launch, two cycles ahead of the first stage
  input  logic                   launch_valid,
  input  logic [WORD_BITS-1:0]   launch_word,
  input  logic                   launch_row_odd,
  input  logic                   launch_first_row,

  // Pixel word, one cycle ahead of the first stage
  input  logic                   word_valid,
  input  logic [LANES-1:0]       word_pixels,
  input  logic [WORD_BITS-1:0]   word_index,
  input  logic [11:0]            word_row,
  input  logic [5:0]             word_frame,
  input  logic                   word_first_row,
  input  logic                   word_last_row,

  // Flags of a whole word
  output logic                   flag_valid,
  output logic [4*LANES-1:0]     flag_bits,
  output logic [28*LANES-1:0]    flag_counts,
  output logic [LANES-1:0]       flag_pixels,
  output logic [11:0]            flag_row,
  output logic [WORD_BITS-1:0]   flag_word,
  output logic [5:0]             flag_frame,
  output logic [15:0]            flag_stamp,

  output logic                   row_done,
  output logic                   frame_done,
  output logic                   busy
);

  localparam int V = 0;
  localparam int DR = 1;
  localparam int DL = 2;
  localparam int LAST_WORD = WORDS - 1;

  // First stage
  logic                 s1_valid;
  logic [LANES-1:0]     s1_pixels;
  logic [WORD_BITS-1:0] s1_word;
  logic [11:0]          s1_row;
  logic [5:0]           s1_frame;
  logic                 s1_first_row;
  logic                 s1_last_row;
  logic                 s1_clk;

  // Horizontal run carried between words
  logic [6:0]           carry_count;
  logic                 carry_value;

  // Second stage (flag register)
  logic                 s2_valid;
  logic                 s2_clk;

  // Thresholds by direction and kind
  logic [6:0] width_threshold [4];
  logic [6:0] space_threshold [4];

  for (genvar d = 0; d < 4; d++) begin : g_threshold
    assign width_threshold[d] = cfg_width_thresholds[7*d +: 7];
    assign space_threshold[d] = cfg_space_thresholds[7*d +: 7];
  end

  // Read requests
  // At 32 lanes vertical and down-right read the launched word's own state
  // word, and down-left reads one word ahead. At 16 lanes state word s holds
  // the columns of pixel words 2s and 2s+1; every direction reads it with
  // pixel word 2s-1 and writes it after pixel word 2s+1, so each macro sees
  // one access every other cycle. The last word of a row fetches word 0 of
  // its own row for the next row.
  logic                 read_near_request;
  logic                 read_near_macro;
  logic [5:0]           read_near_address;
  logic                 read_ahead_request;
  logic                 read_ahead_macro;
  logic [5:0]           read_ahead_address;

  always_comb begin
    logic [5:0] launch_state;
    logic [5:0] ahead_state;

    launch_state = launch_word[WORD_BITS-1 -: 6];
    ahead_state = launch_state + 6'd1;

    if (launch_word == LAST_WORD[WORD_BITS-1:0]) begin
      read_ahead_request = launch_valid;
      read_ahead_macro = 1'b0;
      read_ahead_address = {launch_row_odd, 5'd0};
    end else begin
      read_ahead_request = launch_valid & ~launch_first_row;
      read_ahead_macro = ahead_state[0];
      read_ahead_address = {~launch_row_odd, ahead_state[5:1]};
    end
    if (LANES != 32) begin
      read_ahead_request = read_ahead_request & launch_word[0];
    end

    read_near_request = launch_valid & ~launch_first_row;
    read_near_macro = launch_state[0];
    read_near_address = {~launch_row_odd, launch_state[5:1]};
  end

  logic       read_request [3];
  logic       read_macro [3];
  logic [5:0] read_address [3];

  always_comb begin
    for (int g = 0; g < 3; g++) begin
      if (LANES == 32 && g != DL) begin
        read_request[g] = read_near_request;
        read_macro[g] = read_near_macro;
        read_address[g] = read_near_address;
      end else begin
        read_request[g] = read_ahead_request;
        read_macro[g] = read_ahead_macro;
        read_address[g] = read_ahead_address;
      end
    end
  end

  // Load the first stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= word_valid;
    end
  end

  mrc_clock_gate u_s1_gate (
    .clk        (clk),
    .enable     (word_valid),
    .test_enable(scan_en),
    .gated_clk  (s1_clk)
  );

  always_ff @(posedge s1_clk) begin
    s1_pixels <= word_pixels;
    s1_word <= word_index;
    s1_row <= word_row;
    s1_frame <= word_frame;
    s1_first_row <= word_first_row;
    s1_last_row <= word_last_row;
  end

  // Locate the state word of the first stage
  logic [5:0] s1_state;
  logic s1_state_odd;
  logic s1_half;
  logic s1_row_start;
  logic s1_row_end;

  assign s1_state = s1_word[WORD_BITS-1 -: 6];
  assign s1_state_odd = s1_state[0];

  if (LANES == 32) begin : g_locate_32
    assign s1_half = 1'b0;
  end else begin : g_locate_16
    assign s1_half = s1_word[0];
  end

  assign s1_row_start = (s1_word == '0);
  assign s1_row_end = (s1_word == LAST_WORD[WORD_BITS-1:0]);

  // State memories and their capture registers
  logic [255:0] capture_even [3];
  logic [255:0] capture_odd [3];
  logic [255:0] write_data [3];
  logic         write_request [3];
  logic         write_macro [3];
  logic [5:0]   write_address [3];
  logic [2:0]   state_busy;

  for (genvar g = 0; g < 3; g++) begin : g_state
    mrc_scan_state u_state (
      .clk          (clk),
      .rst_n        (rst_n),
      .scan_en      (scan_en),
      .read_request (read_request[g]),
      .read_macro   (read_macro[g]),
      .read_address (read_address[g]),
      .write_request(write_request[g]),
      .write_macro  (write_macro[g]),
      .write_address(write_address[g]),
      .write_data   (write_data[g]),
      .capture_even (capture_even[g]),
      .capture_odd  (capture_odd[g]),
      .busy         (state_busy[g])
    );
  end

  // Assemble the row above around the word
  // window[j] holds column LANES*w + j - 1 of the row above, so lane i finds
  // its down-right predecessor at j = i, vertical at i + 1, down-left at i + 2.
  logic [7:0] window [3][LANES+2];

  always_comb begin
    for (int g = 0; g < 3; g++) begin
      logic [255:0] own;
      logic [7:0] other_first;
      logic [7:0] other_last;
      int base;

      own = s1_state_odd ? capture_odd[g] : capture_even[g];
      other_first = s1_state_odd ? capture_even[g][7:0] : capture_odd[g][7:0];
      other_last = s1_state_odd ? capture_even[g][255:248] : capture_odd[g][255:248];
      base = LANES * int'(s1_half);

      for (int j = 1; j <= LANES; j++) begin
        window[g][j] = own[8*(base+j-1) +: 8];
      end

      if (s1_half == 1'b0) begin
        window[g][0] = other_last;
      end else begin
        window[g][0] = own[8*(base-1) +: 8];
      end

      if (int'(s1_half) == HALVES - 1) begin
        window[g][LANES+1] = other_first;
      end else begin
        window[g][LANES+1] = own[8*(base+LANES) +: 8];
      end
    end
  end

  // Track vertical and diagonal runs
  logic [LANES-1:0] flag_column [3];
  logic [6:0]       count_column [3][LANES];
  logic [7:0]       next_state [3][LANES];

  always_comb begin
    for (int g = 0; g < 3; g++) begin
      for (int i = 0; i < LANES; i++) begin
        logic [7:0] predecessor;
        logic open_border;
        logic [6:0] prior_count;
        logic prior_value;
        logic same;
        logic [6:0] threshold;

        if (g == V) begin
          predecessor = window[g][i+1];
        end else if (g == DR) begin
          predecessor = window[g][i];
        end else begin
          predecessor = window[g][i+2];
        end

        open_border = s1_first_row;
        if (g == DR && i == 0) begin
          open_border = open_border | s1_row_start;
        end
        if (g == DL && i == LANES - 1) begin
          open_border = open_border | s1_row_end;
        end

        if (open_border) begin
          prior_count = 7'd127;
          prior_value = s1_pixels[i];
        end else begin
          prior_count = predecessor[6:0];
          prior_value = predecessor[7];
        end

        same = (prior_value == s1_pixels[i]);
        threshold = prior_value ? width_threshold[g+1] : space_threshold[g+1];

        flag_column[g][i] = ~same & (prior_count < threshold);
        count_column[g][i] = prior_count;

        next_state[g][i][7] = s1_pixels[i];
        if (!same) begin
          next_state[g][i][6:0] = 7'd1;
        end else if (prior_count == 7'd127) begin
          next_state[g][i][6:0] = 7'd127;
        end else begin
          next_state[g][i][6:0] = prior_count + 7'd1;
        end
      end
    end
  end

  // Track horizontal runs
  // A parallel prefix over the lanes gives each lane's run length inside the
  // word and whether the run reaches back to the carried run.
  logic [LANES-1:0] horizontal_flag;
  logic [6:0]       horizontal_count [LANES];
  logic [6:0]       carry_count_next;

  always_comb begin
    logic [LANES-1:0] extend;
    logic [LANES-1:0] reach [LANE_BITS+1];
    logic [LANE_BITS:0] length [LANE_BITS+1][LANES];
    logic [6:0] run_count [LANES];
    logic [6:0] start_count;
    logic start_value;

    start_count = s1_row_start ? 7'd127 : carry_count;
    start_value = s1_row_start ? s1_pixels[0] : carry_value;

    extend[0] = (s1_pixels[0] == start_value);
    for (int i = 1; i < LANES; i++) begin
      extend[i] = (s1_pixels[i] == s1_pixels[i-1]);
    end

    // Count trailing extends in blocks of doubling size
    reach[0] = extend;
    for (int i = 0; i < LANES; i++) begin
      length[0][i] = {{LANE_BITS{1'b0}}, extend[i]};
    end
    for (int k = 1; k <= LANE_BITS; k++) begin
      for (int i = 0; i < LANES; i++) begin
        int step;
        step = 1 << (k - 1);
        if (i >= step) begin
          reach[k][i] = reach[k-1][i] & reach[k-1][i-step];
          if (!reach[k-1][i]) begin
            length[k][i] = length[k-1][i];
          end else if (reach[k-1][i-step]) begin
            length[k][i] = (LANE_BITS+1)'(1 << k);
          end else begin
            length[k][i] = length[k-1][i-step] | (LANE_BITS+1)'(step);
          end
        end else begin
          reach[k][i] = reach[k-1][i];
          length[k][i] = length[k-1][i];
        end
      end
    end

    for (int i = 0; i < LANES; i++) begin
      logic [7:0] carried;
      carried = {1'b0, start_count} + 8'(i + 1);
      if (reach[LANE_BITS][i]) begin
        run_count[i] = carried[7] ? 7'd127 : carried[6:0];
      end else begin
        run_count[i] = 7'(length[LANE_BITS][i]) + 7'd1;
      end
    end

    for (int i = 0; i < LANES; i++) begin
      logic [6:0] prior_count;
      logic prior_value;
      logic [6:0] threshold;

      if (i == 0) begin
        prior_count = start_count;
        prior_value = start_value;
      end else begin
        prior_count = run_count[i-1];
        prior_value = s1_pixels[i-1];
      end
      threshold = prior_value ? width_threshold[0] : space_threshold[0];
      horizontal_flag[i] = ~extend[i] & (prior_count < threshold);
      horizontal_count[i] = prior_count;
    end

    carry_count_next = run_count[LANES-1];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      carry_count <= 7'd127;
      carry_value <= 1'b0;
    end else if (s1_valid) begin
      carry_count <= carry_count_next;
      carry_value <= s1_pixels[LANES-1];
    end
  end

  // Gather the flags and run lengths by direction
  logic [4*LANES-1:0]  next_flags;
  logic [28*LANES-1:0] next_counts;

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      next_flags[i] = horizontal_flag[i];
      next_counts[7*i +: 7] = horizontal_count[i];
      for (int g = 0; g < 3; g++) begin
        next_flags[LANES*(g+1) + i] = flag_column[g][i];
        next_counts[7*(LANES*(g+1) + i) +: 7] = count_column[g][i];
      end
    end
  end

  // Register the flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  mrc_clock_gate u_s2_gate (
    .clk        (clk),
    .enable     (s1_valid),
    .test_enable(scan_en),
    .gated_clk  (s2_clk)
  );

  always_ff @(posedge s2_clk) begin
    flag_bits <= next_flags;
    flag_pixels <= s1_pixels;
    flag_row <= s1_row;
    flag_word <= s1_word;
    flag_frame <= s1_frame;
    flag_stamp <= cycle_count;
  end

  // Load run lengths eight lanes at a time
  // A group loads only with a flag of its own, because the reporter reads a
  // run length only beside its flag.
  localparam int GROUP_LANES = 8;
  localparam int GROUPS = 4 * LANES / GROUP_LANES;

  for (genvar k = 0; k < GROUPS; k++) begin : g_count_group
    localparam int FIRST = GROUP_LANES * k;
    logic group_clk;

    mrc_clock_gate u_gate (
      .clk        (clk),
      .enable     (s1_valid & (|next_flags[FIRST +: GROUP_LANES])),
      .test_enable(scan_en),
      .gated_clk  (group_clk)
    );

    always_ff @(posedge group_clk) begin
      flag_counts[7*FIRST +: 7*GROUP_LANES] <= next_counts[7*FIRST +: 7*GROUP_LANES];
    end
  end

  assign flag_valid = s2_valid;

  // Collect the new state words
  // At 16 lanes a state word fills in two halves and is written after the
  // odd pixel word. At 32 lanes down-left waits one more cycle so that its
  // write falls an odd number of words away from its read-ahead.
  logic [255:0] state_word [3];

  for (genvar h = 0; h < HALVES; h++) begin : g_half
    logic half_clk;
    logic [8*LANES-1:0] half_state [3];

    mrc_clock_gate u_half_gate (
      .clk        (clk),
      .enable     (s1_valid & (s1_half == h[0])),
      .test_enable(scan_en),
      .gated_clk  (half_clk)
    );

    always_ff @(posedge half_clk) begin
      for (int g = 0; g < 3; g++) begin
        for (int i = 0; i < LANES; i++) begin
          half_state[g][8*i +: 8] <= next_state[g][i];
        end
      end
    end

    for (genvar g = 0; g < 3; g++) begin : g_direction
      assign state_word[g][8*LANES*h +: 8*LANES] = half_state[g];
    end
  end

  logic s1_state_done;
  logic [255:0] late_state;

  assign s1_state_done = s1_valid & (s1_half == 1'(HALVES - 1));

  always_comb begin
    for (int g = 0; g < 3; g++) begin
      write_request[g] = s1_state_done;
      write_macro[g] = s1_state_odd;
      write_address[g] = {s1_row[0], s1_state[5:1]};
      write_data[g] = state_word[g];
    end

    if (LANES == 32) begin
      write_request[DL] = s2_valid;
      write_macro[DL] = flag_word[0];
      write_address[DL] = {flag_row[0], flag_word[5:1]};
      write_data[DL] = late_state;
    end
  end

  // Delay the down-left state word by one cycle at 32 lanes
  if (LANES == 32) begin : g_late
    logic late_clk;
    logic [255:0] delayed;

    mrc_clock_gate u_late_gate (
      .clk        (clk),
      .enable     (s2_valid),
      .test_enable(scan_en),
      .gated_clk  (late_clk)
    );

    always_ff @(posedge late_clk) begin
      delayed <= state_word[DL];
    end

    assign late_state = delayed;
  end else begin : g_direct
    assign late_state = state_word[DL];
  end

  // Count rows and frames as their last word enters
  assign row_done = s1_valid & s1_row_end;
  assign frame_done = s1_valid & s1_row_end & s1_last_row;

  assign busy = s1_valid | s2_valid | (|state_busy);

endmodule
