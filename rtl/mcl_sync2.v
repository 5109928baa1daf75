module mcl_sync2 (
  input      clk,
  input      reset,
  input      d,
  output     q
);

  reg stage1;
  reg stage2;

  always @(posedge clk) begin
    if (reset) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= d;
      stage2 <= stage1;
    end
  end

  assign q = stage2;

endmodule
