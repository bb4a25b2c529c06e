// Single-port SRAM wrapper, 64x256

module mrc_sram_64x256 (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             read_enable,
  input  logic             write_enable,
  input  logic [5:0]   address,
  input  logic [255:0]    write_data,
  output logic [255:0]    read_data
);

  // Check the single port
  // A read and a write in one cycle would collide on the one port of the macro.
  // The reset input serves only this check, because enables are not defined
  // until the reset has acted.
  always @(posedge clk) begin
    assert (rst_n !== 1'b1 || !(read_enable && write_enable))
      else $error("mrc_sram_64x256: read and write in one cycle");
  end

  fakeram7_64x256 u_macro (
    .clk    (clk),
    .ce_in  (read_enable | write_enable),
    .we_in  (write_enable),
    .addr_in(address),
    .wd_in  (write_data),
    .rd_out (read_data)
  );

endmodule
