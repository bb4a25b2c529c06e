// Unit testbench of the event counter
// Compares the 32-bit count with a reference after every clock edge, through runs of
// increments that carry out of the low half several times, clears with and without an
// increment (on a carry too), resets in the middle of a count and long idle stretches in
// which both halves' clock gates stay closed. Ends with "PASS tb_event_counter" or stops
// with the first difference.

`timescale 1ps/1ps

module tb_event_counter;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        clear = 1'b0;
  logic        increment = 1'b0;
  logic [31:0] count;
  logic [31:0] expected = 32'd0;
  int unsigned carries = 0;
  int unsigned checks = 0;
  int unsigned seed = 1;
  logic [31:0] lfsr;

  mrc_event_counter dut (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (1'b0),
    .clear    (clear),
    .increment(increment),
    .count    (count)
  );

  always #500 clk = !clk;

  // One cycle: drive the inputs after the falling edge, check after the rising edge
  task automatic step(input logic rst_value, input logic clear_value, input logic increment_value);
    @(negedge clk);
    rst_n = rst_value;
    clear = clear_value;
    increment = increment_value;
    @(posedge clk);
    if (!rst_value) begin
      expected = 32'd0;
    end else if (clear_value) begin
      expected = {31'd0, increment_value};
    end else if (increment_value) begin
      if (expected[15:0] == 16'hffff) carries++;
      expected = expected + 32'd1;
    end
    #1;
    checks++;
    if (count !== expected) begin
      $display("FAIL tb_event_counter: count %h, expected %h after check %0d (reset %b, clear %b, increment %b)",
               count, expected, checks, rst_value, clear_value, increment_value);
      $fatal(1);
    end
  endtask

  // Count up to a target, with an idle cycle about one time in eight
  // A 32-bit Galois LFSR, started from the seed, chooses the idle cycles.
  task automatic count_to(input int unsigned target);
    while (expected < target) begin
      lfsr = {1'b0, lfsr[31:1]} ^ (lfsr[0] ? 32'h80200003 : 32'h0);
      step(1'b1, 1'b0, lfsr[2:0] != 3'd0);
    end
  endtask

  initial begin
    if ($value$plusargs("seed=%d", seed)) begin end
    lfsr = 32'h1234_5678 ^ seed;
    repeat (3) step(1'b0, 1'b0, 1'b0);
    // Idle: both gates closed, the count holds
    repeat (20) step(1'b1, 1'b0, 1'b0);
    // Three carries out of the low half, with random gaps between increments
    count_to(32'h0003_0004);
    // Idle holds the upper half as well
    repeat (50) step(1'b1, 1'b0, 1'b0);
    // Clear with an increment and without one
    step(1'b1, 1'b1, 1'b1);
    step(1'b1, 1'b0, 1'b1);
    step(1'b1, 1'b1, 1'b0);
    // Clear in the cycle of a carry
    count_to(32'h0000_ffff);
    step(1'b1, 1'b1, 1'b1);
    // A reset alone while both halves hold a count
    count_to(32'h0002_0005);
    step(1'b0, 1'b0, 1'b0);
    step(1'b1, 1'b0, 1'b0);
    // A reset in the middle of a count, with an increment and a clear beside it
    count_to(32'h0001_0010);
    step(1'b0, 1'b1, 1'b1);
    step(1'b0, 1'b0, 1'b1);
    step(1'b1, 1'b0, 1'b1);
    // An increment in every cycle across a carry
    repeat (70000) step(1'b1, 1'b0, 1'b1);
    if (carries < 5) begin
      $display("FAIL tb_event_counter: only %0d carries out of the low half", carries);
      $fatal(1);
    end
    $display("PASS tb_event_counter: %0d cycles checked, %0d carries, last count %h", checks, carries, count);
    $finish;
  end

endmodule
