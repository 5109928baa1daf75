module mcl_reset_sync (
  input  clk,
  input  arst_n,
  input  test_mode,
  input  test_rst_n,
  output reset
);

  reg stage1_n;
  reg stage2_n;

  // asynchronous assertion, release after two edges
  always @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      stage1_n <= 1'b0;
      stage2_n <= 1'b0;
    end else begin
      stage1_n <= 1'b1;
      stage2_n <= stage1_n;
    end
  end

  // in test mode the reset comes straight from the pin, so capture cycles control it
  assign reset = test_mode ? ~test_rst_n : ~stage2_n;

endmodule
