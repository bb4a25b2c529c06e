// Scan array against its mutated copy

module scan_count_miter #(
  parameter int LANES = `MRC_LANES,
  localparam int WORD_BITS = $clog2(2048 / LANES)
) (
  input logic                 clk,
  input logic                 rst_n,
  input logic                 scan_en,
  input logic [27:0]          cfg_width_thresholds,
  input logic [27:0]          cfg_space_thresholds,
  input logic [15:0]          cycle_count,
  input logic                 launch_valid,
  input logic [WORD_BITS-1:0] launch_word,
  input logic                 launch_row_odd,
  input logic                 launch_first_row,
  input logic                 word_valid,
  input logic [LANES-1:0]     word_pixels,
  input logic [WORD_BITS-1:0] word_index,
  input logic [11:0]          word_row,
  input logic [5:0]           word_frame,
  input logic                 word_first_row,
  input logic                 word_last_row
);

  logic                 flag_valid [2];
  logic [4*LANES-1:0]   flag_bits [2];
  logic [28*LANES-1:0]  flag_counts [2];
  logic [LANES-1:0]     flag_pixels [2];
  logic [11:0]          flag_row [2];
  logic [WORD_BITS-1:0] flag_word [2];
  logic [5:0]           flag_frame [2];
  logic [15:0]          flag_stamp [2];
  logic                 row_done [2];
  logic                 frame_done [2];
  logic                 busy [2];

  mrc_scan_array #(
    .LANES(LANES)
  ) original (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .cfg_width_thresholds(cfg_width_thresholds),
    .cfg_space_thresholds(cfg_space_thresholds),
    .cycle_count         (cycle_count),
    .launch_valid        (launch_valid),
    .launch_word         (launch_word),
    .launch_row_odd      (launch_row_odd),
    .launch_first_row    (launch_first_row),
    .word_valid          (word_valid),
    .word_pixels         (word_pixels),
    .word_index          (word_index),
    .word_row            (word_row),
    .word_frame          (word_frame),
    .word_first_row      (word_first_row),
    .word_last_row       (word_last_row),
    .flag_valid          (flag_valid[0]),
    .flag_bits           (flag_bits[0]),
    .flag_counts         (flag_counts[0]),
    .flag_pixels         (flag_pixels[0]),
    .flag_row            (flag_row[0]),
    .flag_word           (flag_word[0]),
    .flag_frame          (flag_frame[0]),
    .flag_stamp          (flag_stamp[0]),
    .row_done            (row_done[0]),
    .frame_done          (frame_done[0]),
    .busy                (busy[0])
  );

  mrc_scan_array_mutant #(
    .LANES(LANES)
  ) mutant (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .cfg_width_thresholds(cfg_width_thresholds),
    .cfg_space_thresholds(cfg_space_thresholds),
    .cycle_count         (cycle_count),
    .launch_valid        (launch_valid),
    .launch_word         (launch_word),
    .launch_row_odd      (launch_row_odd),
    .launch_first_row    (launch_first_row),
    .word_valid          (word_valid),
    .word_pixels         (word_pixels),
    .word_index          (word_index),
    .word_row            (word_row),
    .word_frame          (word_frame),
    .word_first_row      (word_first_row),
    .word_last_row       (word_last_row),
    .flag_valid          (flag_valid[1]),
    .flag_bits           (flag_bits[1]),
    .flag_counts         (flag_counts[1]),
    .flag_pixels         (flag_pixels[1]),
    .flag_row            (flag_row[1]),
    .flag_word           (flag_word[1]),
    .flag_frame          (flag_frame[1]),
    .flag_stamp          (flag_stamp[1]),
    .row_done            (row_done[1]),
    .frame_done          (frame_done[1]),
    .busy                (busy[1])
  );

  // Keep the scan enable low, as in functional mode
  always_comb begin
    assume (!scan_en);
  end

  // Give both copies the same read data from the state memories
  // The proof cuts each macro's read data loose, so that the six memories
  // drop out of the model. The checks below show that the macros of the two
  // copies see the same inputs in every cycle, and the memories start alike,
  // so their read data are the same as well.
  for (genvar g = 0; g < 3; g++) begin : g_direction
    for (genvar m = 0; m < 2; m++) begin : g_macro
      always_comb begin
        assume (original.g_state[g].u_state.g_macro[m].u_sram.read_data
                == mutant.g_state[g].u_state.g_macro[m].u_sram.read_data);
        assert (original.g_state[g].u_state.g_macro[m].u_sram.read_enable
                == mutant.g_state[g].u_state.g_macro[m].u_sram.read_enable);
        assert (original.g_state[g].u_state.g_macro[m].u_sram.write_enable
                == mutant.g_state[g].u_state.g_macro[m].u_sram.write_enable);
        assert (original.g_state[g].u_state.g_macro[m].u_sram.address
                == mutant.g_state[g].u_state.g_macro[m].u_sram.address);
        assert (original.g_state[g].u_state.g_macro[m].u_sram.write_data
                == mutant.g_state[g].u_state.g_macro[m].u_sram.write_data);
      end
    end
  end

  // Compare every output but the run lengths in every cycle
  always_comb begin
    assert (flag_valid[0] == flag_valid[1]);
    assert (flag_bits[0] == flag_bits[1]);
    assert (flag_pixels[0] == flag_pixels[1]);
    assert (flag_row[0] == flag_row[1]);
    assert (flag_word[0] == flag_word[1]);
    assert (flag_frame[0] == flag_frame[1]);
    assert (flag_stamp[0] == flag_stamp[1]);
    assert (row_done[0] == row_done[1]);
    assert (frame_done[0] == frame_done[1]);
    assert (busy[0] == busy[1]);
  end

  // Compare each run length where the reporter reads it
  // That is while flag_valid and the lane's own flag are high, or in every
  // cycle when FULL_COMPARE is defined.
  for (genvar i = 0; i < 4 * LANES; i++) begin : g_lane
    always_comb begin
`ifdef FULL_COMPARE
      assert (flag_counts[0][7*i +: 7] == flag_counts[1][7*i +: 7]);
`else
      if (flag_valid[0] && flag_bits[0][i]) begin
        assert (flag_counts[0][7*i +: 7] == flag_counts[1][7*i +: 7]);
      end
`endif
    end
  end

endmodule
