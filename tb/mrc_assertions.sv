// Assertions bound to the RTL

// Reporter
module mrc_report_assertions (
  input logic clk,
  input logic rst_n,
  input logic wide_held,
  input logic flag_valid,
  input logic arrive_stage_valid,
  input logic drain_stage_valid,
  input logic first_waiting,
  input logic queue_waiting,
  input logic vio_valid
);

  // Check that a held wide entry always shows in another term of busy
  // Its first record is queued or in the format stage, and its others are
  // being drained, or wait behind a record queue that is not empty.
  wide_entry_seen: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    wide_held |-> (flag_valid || arrive_stage_valid || drain_stage_valid || first_waiting || queue_waiting || vio_valid))
    else $error("mrc_report: wide entry held while every other term of busy is low");

endmodule

// Expander
module mrc_expand_assertions (
  input logic clk,
  input logic rst_n,
  input logic launch_valid,
  input logic first_word,
  input logic emit_first_row
);

  logic launched;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      launched <= 1'b0;
    end else if (launch_valid) begin
      launched <= 1'b1;
    end
  end

  // Check that the first word after reset starts a frame
  // Its row is then 0 whatever row_number holds, so the reset value of row_number is never used.
  first_launch_starts_frame: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    (launch_valid && !launched) |-> (first_word && emit_first_row))
    else $error("mrc_expand: first word after reset is not word 0 of a frame's first row");

endmodule

// Edge merge
module mrc_edge_merge_assertions #(
  parameter int ENTRIES = 32,
  parameter int EDGE_BITS = 83
) (
  input logic                 clk,
  input logic                 rst_n,
  input logic                 sorting,
  input logic [ENTRIES-1:0]   present,
  input logic [ENTRIES-2:0]   out_of_order,
  input logic [EDGE_BITS-1:0] entry [ENTRIES]
);

  // Check that the list is in order outside the sort passes
  // No swap is then selected in another phase, whatever the parity.
  sorted_outside_sort: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !sorting |-> out_of_order == '0)
    else $error("mrc_edge_merge: neighbours out of order outside the sort passes");

  // Check that no edge moving right reaches 2^32 in its accumulator
  // A figure starts below 4,096 pixels (2^24) and moves at most 2^19 - 1 a row for
  // 4,095 rows, so bits 33:32 stay 0. The advance then never steps the upper bits
  // of an accumulator whose bit 32 is set.
  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic [33:0] acc;
    logic slope_negative;

    assign acc = entry[i][EDGE_BITS-1 -: 34];
    assign slope_negative = entry[i][EDGE_BITS-35];

    accumulator_bounded: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
      (present[i] && !slope_negative) |-> acc[33:32] == 2'b00)
      else $error("mrc_edge_merge: entry %0d moves right with accumulator %h at or past 2^32", i, acc);
  end

endmodule

bind mrc_report mrc_report_assertions u_assertions (
  .clk               (clk),
  .rst_n             (rst_n),
  .wide_held         (wide_used != '0),
  .flag_valid        (flag_valid),
  .arrive_stage_valid(arrive_stage_valid),
  .drain_stage_valid (drain_stage_valid),
  .first_waiting     (first_waiting),
  .queue_waiting     (queue_waiting),
  .vio_valid         (vio_valid)
);

bind mrc_expand mrc_expand_assertions u_assertions (
  .clk           (clk),
  .rst_n         (rst_n),
  .launch_valid  (launch_valid),
  .first_word    (emit_word == '0),
  .emit_first_row(emit_first_row)
);

bind mrc_edge_merge mrc_edge_merge_assertions u_assertions (
  .clk         (clk),
  .rst_n       (rst_n),
  .sorting     (phase == SORT),
  .present     (present),
  .out_of_order(out_of_order),
  .entry       (entry)
);
