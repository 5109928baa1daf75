module mcl_apb (
  input             clk,
  input             reset,
  input             psel,
  input             penable,
  input             pwrite,
  input      [11:2] paddr,
  input      [31:0] pwdata,
  output reg [31:0] prdata,
  output reg        pready,
  output reg        pslverr,
  output reg        req,
  output reg        req_write,
  output reg [11:2] req_addr,
  output reg [31:0] req_wdata,
  input             ack,
  input             ack_error,
  input      [31:0] ack_rdata,
  input             core_ready
);

  wire ack_sync;
  wire ready_sync;
  reg  [1:0] settle;

  // core levels into apb_clk
  mcl_sync2 u_sync_ack (
    .clk   (clk),
    .reset (reset),
    .d     (ack),
    .q     (ack_sync)
  );

  mcl_sync2 u_sync_ready (
    .clk   (clk),
    .reset (reset),
    .d     (core_ready),
    .q     (ready_sync)
  );

  // The synchronizers read zero for two cycles after reset. Transfers wait
  // until they show the core's levels, so a first access is not failed.
  always @(posedge clk) begin
    if (reset)
      settle <= 2'b00;
    else
      settle <= {settle[0], 1'b1};
  end

  wire transfer = psel & penable & ~pready;
  wire start    = transfer & ~req & ready_sync & ~ack_sync;
  wire refuse   = transfer & settle[1] & ~ready_sync;
  wire answer   = req & ready_sync & ack_sync;

  // four-phase request
  always @(posedge clk) begin
    if (reset)
      req <= 1'b0;
    else if (start)
      req <= 1'b1;
    else if (refuse | answer)
      req <= 1'b0;
  end

  always @(posedge clk) begin
    if (start) begin
      req_write <= pwrite;
      req_addr  <= paddr;
      req_wdata <= pwdata;
    end
  end

  // completion
  always @(posedge clk) begin
    if (reset) begin
      pready  <= 1'b0;
      pslverr <= 1'b0;
    end else begin
      pready <= refuse | answer;
      if (answer)
        pslverr <= ack_error;
      else
        pslverr <= refuse;
    end
  end

  always @(posedge clk) begin
    if (answer)
      prdata <= ack_rdata;
  end

endmodule
