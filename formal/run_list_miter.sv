// Run list against its mutated copy

module run_list_miter (
  input logic        clk,
  input logic        rst_n,
  input logic        scan_en,
  input logic        in_valid,
  input logic [31:0] in_data,
  input logic        span_ready
);

  logic        in_ready [2];
  logic        span_valid [2];
  logic [31:0] span_data [2];
  logic        idle [2];

  mrc_run_list original (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (in_valid),
    .in_data   (in_data),
    .in_ready  (in_ready[0]),
    .span_valid(span_valid[0]),
    .span_data (span_data[0]),
    .span_ready(span_ready),
    .idle      (idle[0])
  );

  mrc_run_list_mutant mutant (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (in_valid),
    .in_data   (in_data),
    .in_ready  (in_ready[1]),
    .span_valid(span_valid[1]),
    .span_data (span_data[1]),
    .span_ready(span_ready),
    .idle      (idle[1])
  );

  // Keep the scan enable low, as in functional mode
  always_comb begin
    assume (!scan_en);
  end

  // Compare every output in every cycle
  always_comb begin
    assert (in_ready[0] == in_ready[1]);
    assert (span_valid[0] == span_valid[1]);
    assert (span_data[0] == span_data[1]);
    assert (idle[0] == idle[1]);
  end

`ifndef OUTPUTS_ONLY
  // Claim the invariants that carry the induction
  // The memories may differ only in words that the original has not written
  // since the last reset, and the read data only in cycles that load nothing.
  // Until the write pointer wraps, every word below it has been written,
  // except the one whose write is in flight and lands at the end of the cycle.
  logic [7:0] read_pointer;
  logic [7:0] write_pointer;
  logic [8:0] stored;
  logic [7:0] address;
  logic       write_enable;
  logic       read_enable;
  logic       wrapped;

  assign read_pointer = original.read_pointer;
  assign write_pointer = original.write_pointer;
  assign stored = original.stored;
  assign address = original.ram_address;
  assign write_enable = original.ram_write_enable;
  assign read_enable = original.ram_read_enable;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wrapped <= 1'b0;
    end else if (original.issue_write && write_pointer == 8'd255) begin
      wrapped <= 1'b1;
    end
  end

  always_comb begin
    assert (stored <= 9'd256);
    assert (write_pointer == read_pointer + stored[7:0]);
    assert (wrapped || {1'b0, read_pointer} + stored == {1'b0, write_pointer});
    assert (mutant.ram_write_enable == write_enable
            || (!write_enable && !wrapped && write_pointer == 8'd0 && !read_enable));
    assert (!(read_enable && write_enable));
    assert (!read_enable || address == read_pointer - 8'd1);
    assert (!write_enable || address == write_pointer - 8'd1);
    assert (!read_enable || wrapped || address < write_pointer);
    assert (!original.read_returning || original.ram_read_data == mutant.ram_read_data);
    for (int word = 0; word < 256; word++) begin
      if ((wrapped || 8'(word) < write_pointer) && !(write_enable && address == 8'(word))) begin
        assert (original.u_sram.u_macro.memory[word] == mutant.u_sram.u_macro.memory[word]);
      end
    end
  end
`endif

endmodule
