module mcl_icg (
  input  clk,
  input  enable,
  input  test_enable,
  output gclk
);

  reg enable_latched;

  // latch open while the clock is low
  always @(clk or enable or test_enable) begin
    if (!clk)
      enable_latched = enable | test_enable;
  end

  assign gclk = clk & enable_latched;

endmodule
