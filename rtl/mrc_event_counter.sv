// Event counter, 32-bit

module mrc_event_counter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        clear,
  input  logic        increment,
  output logic [31:0] count
);

  logic [15:0] low;
  logic [15:0] high;
  logic carry;
  logic low_clk;
  logic high_clk;

  // Split the increment at bit 16
  // The upper half steps on the carry of the lower half, so no 32-bit carry chain lies
  // between two edges of the 1.0 GHz clock.
  assign carry = increment && (&low);

  // Clock each half only when it changes
  // The reset loads through the gates too, since every flop resets synchronously.
  mrc_clock_gate u_low_gate (
    .clk        (clk),
    .enable     (increment || clear || !rst_n),
    .test_enable(scan_en),
    .gated_clk  (low_clk)
  );

  mrc_clock_gate u_high_gate (
    .clk        (clk),
    .enable     (carry || clear || !rst_n),
    .test_enable(scan_en),
    .gated_clk  (high_clk)
  );

  // Count, or restart with the event of this cycle
  always_ff @(posedge low_clk) begin
    if (!rst_n) begin
      low <= 16'd0;
    end else if (clear) begin
      low <= {15'd0, increment};
    end else begin
      low <= low + 16'd1;
    end
  end

  always_ff @(posedge high_clk) begin
    if (!rst_n || clear) begin
      high <= 16'd0;
    end else begin
      high <= high + 16'd1;
    end
  end

  assign count = {high, low};

endmodule
