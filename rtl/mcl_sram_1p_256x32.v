module mcl_sram_1p_256x32 (
  input         clk,
  input         enable,
  input         write,
  input  [7:0]  addr,
  input  [31:0] wr_data,
  output [31:0] rd_data
);

  fakeram7_256x32 u_macro (
    .clk     (clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (addr),
    .wd_in   (wr_data),
    .rd_out  (rd_data)
  );

endmodule
