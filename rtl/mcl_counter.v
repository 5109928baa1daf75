module mcl_counter #(
  parameter WIDTH = 1
) (
  input                  clk,
  input                  reset,
  input                  clear,
  input      [WIDTH-1:0] increment,
  output reg [31:0]      count
);

  // Events are registered first, because they come from units across the
  // floor. A clear also drops the event held in that register.
  reg [WIDTH-1:0] increment_q;

  always @(posedge clk) begin
    if (reset | clear) begin
      increment_q <= {WIDTH{1'b0}};
      count       <= 32'd0;
    end else begin
      increment_q <= increment;
      count       <= count + {{(32 - WIDTH){1'b0}}, increment_q};
    end
  end

endmodule
