module mcl_regs #(
  parameter FLOWS = 128
) (
  input              clk,
  input              reset,

  input              req,
  input              req_write,
  input      [11:2]  req_addr,
  input      [31:0]  req_wdata,
  output reg         ack,
  output reg         ack_error,
  output reg [31:0]  ack_rdata,
  output reg         core_ready,

  output             rq_enable,
  output             rs_enable,
  output             rq_lane_reset,
  output             rs_lane_reset,
  output reg [511:0] rq_seeds,
  output reg [511:0] rs_seeds,
  output reg [4:0]   rq_threshold,
  output reg [4:0]   rs_threshold,

  input      [3:0]   lane_ready,
  input      [9:0]   rq_level,
  input      [9:0]   rs_level,
  input              rq_aligned,
  input              rs_aligned,

  output reg         rq_tbl_req,
  output reg         rs_tbl_req,
  output             tbl_write,
  output     [7:0]   tbl_addr,
  output     [31:0]  tbl_wdata,
  input              rq_tbl_done,
  input              rq_tbl_error,
  input      [31:0]  rq_tbl_rdata,
  input              rs_tbl_done,
  input              rs_tbl_error,
  input      [31:0]  rs_tbl_rdata,

  input              words0,
  input              words1,
  input              words2,
  input              words3,
  input              seq_err0,
  input              seq_err1,
  input              seq_err2,
  input              seq_err3,
  input              drops0,
  input              drops1,
  input              drops2,
  input              drops3,
  input      [1:0]   overflow0,
  input      [1:0]   overflow1,
  input      [1:0]   overflow2,
  input      [1:0]   overflow3,
  input              rq_pair_err,
  input              rs_pair_err,
  input              rq_miss,
  input              rs_miss,
  input              rq_other,
  input              rs_other,
  input              messages,
  input              gaps,
  input              retrans,
  input              ignored,
  input              abandoned,
  input              qfull,
  input              acks,
  input              naks,
  input              stale,
  input              msn_err,
  input      [2:0]   records,
  input              stall
);

  localparam [31:0] ID_VALUE    = 32'h4D434C31;
  localparam [31:0] PARAM_VALUE = FLOWS;
  localparam        COUNTERS    = 34;

  integer i;
  integer k;

  // request level into core_clk
  wire req_sync;

  mcl_sync2 u_sync_req (
    .clk   (clk),
    .reset (reset),
    .d     (req),
    .q     (req_sync)
  );

  // Ready rises 16 cycles after reset, and only with req seen low. The delay
  // keeps even a short core reset visible to the bridge, which then fails the
  // transfer in progress. A request raised during the reset is left to the
  // bridge in the same way, so it never takes effect.
  reg [4:0] settle;

  always @(posedge clk) begin
    if (reset) begin
      settle     <= 5'd0;
      core_ready <= 1'b0;
    end else begin
      if (!settle[4])
        settle <= settle + 5'd1;
      core_ready <= core_ready | (settle[4] & ~req_sync);
    end
  end

  // request capture
  reg        access;
  reg        request_lost;
  reg        write_q;
  reg [11:2] addr_q;
  reg [31:0] wdata_q;

  wire table_busy = rq_tbl_req | rs_tbl_req;
  wire start      = req_sync & core_ready & ~access & ~table_busy & ~ack;

  always @(posedge clk) begin
    if (start) begin
      write_q <= req_write;
      addr_q  <= req_addr;
      wdata_q <= req_wdata;
    end
  end

  // address decode
  wire [5:0] word         = addr_q[7:2];
  wire       page_regs    = addr_q[11:8] == 4'b0000;
  wire       page_rq_seed = addr_q[11:8] == 4'b0001;
  wire       page_rs_seed = addr_q[11:8] == 4'b0010;
  wire       rq_table     = addr_q[11:10] == 2'b01;
  wire       rs_table     = addr_q[11:10] == 2'b10;
  wire       hit_id       = page_regs & (word == 6'd0);
  wire       hit_ctrl     = page_regs & (word == 6'd1);
  wire       hit_status   = page_regs & (word == 6'd2);
  wire       hit_param    = page_regs & (word == 6'd3);
  wire       hit_rq_threshold = page_regs & (word == 6'd4);
  wire       hit_rs_threshold = page_regs & (word == 6'd5);
  wire       hit_high_water   = page_regs & (word == 6'd6);
  wire       hit_counter  = page_regs & (word >= 6'd16) & (word < 6'd16 + COUNTERS);

  wire mapped = hit_id | hit_ctrl | hit_status | hit_param | hit_rq_threshold | hit_rs_threshold | hit_high_water |
                hit_counter | page_rq_seed | page_rs_seed | rq_table | rs_table;
  wire write  = access & write_q & mapped;

  // control register
  reg [3:0] ctrl;
  reg       counter_clear;

  always @(posedge clk) begin
    if (reset) begin
      ctrl          <= 4'd0;
      counter_clear <= 1'b0;
    end else begin
      if (write & hit_ctrl)
        ctrl <= wdata_q[3:0];
      counter_clear <= write & hit_ctrl & wdata_q[8];
    end
  end

  assign rq_enable     = ctrl[0];
  assign rs_enable     = ctrl[1];
  assign rq_lane_reset = ctrl[2];
  assign rs_lane_reset = ctrl[3];

  // overload thresholds
  always @(posedge clk) begin
    if (reset) begin
      rq_threshold <= 5'd10;
      rs_threshold <= 5'd10;
    end else begin
      if (write & hit_rq_threshold)
        rq_threshold <= wdata_q[4:0];
      if (write & hit_rs_threshold)
        rs_threshold <= wdata_q[4:0];
    end
  end

  // seeds
  always @(posedge clk) begin
    if (reset) begin
      rq_seeds <= 512'd0;
      rs_seeds <= 512'd0;
    end else begin
      for (i = 0; i < 64; i = i + 1) begin
        if (write & page_rq_seed & (word == i[5:0]))
          rq_seeds[8*i +: 8] <= wdata_q[7:0];
        if (write & page_rs_seed & (word == i[5:0]))
          rs_seeds[8*i +: 8] <= wdata_q[7:0];
      end
    end
  end

  // event counters, two bits an event since a lane can lose words in consecutive core cycles
  wire [63:0] events = {1'b0, msn_err, 1'b0, stale, 1'b0, naks, 1'b0, acks,
                        1'b0, qfull, 1'b0, abandoned, 1'b0, ignored, 1'b0, retrans,
                        1'b0, gaps, 1'b0, messages, 1'b0, rs_other, 1'b0, rq_other,
                        1'b0, rs_miss, 1'b0, rq_miss, 1'b0, rs_pair_err, 1'b0, rq_pair_err,
                        overflow3, overflow2, overflow1, overflow0,
                        1'b0, drops3, 1'b0, drops2, 1'b0, drops1, 1'b0, drops0,
                        1'b0, seq_err3, 1'b0, seq_err2, 1'b0, seq_err1, 1'b0, seq_err0,
                        1'b0, words3, 1'b0, words2, 1'b0, words1, 1'b0, words0};

  wire [32*COUNTERS-1:0] counts;

  genvar n;
  generate
    for (n = 0; n < 32; n = n + 1) begin : g_event
      mcl_counter #(
        .WIDTH (2)
      ) u_counter (
        .clk       (clk),
        .reset     (reset),
        .clear     (counter_clear),
        .increment (events[2*n +: 2]),
        .count     (counts[32*n +: 32])
      );
    end
  endgenerate

  mcl_counter #(
    .WIDTH (3)
  ) u_records (
    .clk       (clk),
    .reset     (reset),
    .clear     (counter_clear),
    .increment (records),
    .count     (counts[32*32 +: 32])
  );

  mcl_counter u_stall (
    .clk       (clk),
    .reset     (reset),
    .clear     (counter_clear),
    .increment (stall),
    .count     (counts[32*33 +: 32])
  );

  // high-water marks, with the level registered like a counter's event
  wire [19:0] levels = {rs_level, rq_level};
  wire [31:0] high_water;

  generate
    for (n = 0; n < 4; n = n + 1) begin : g_high_water
      reg [4:0] level_q;
      reg [4:0] mark;

      always @(posedge clk) begin
        if (reset | counter_clear) begin
          level_q <= 5'd0;
          mark    <= 5'd0;
        end else begin
          level_q <= levels[5*n +: 5];
          if (level_q > mark)
            mark <= level_q;
        end
      end

      assign high_water[8*n +: 8] = {3'd0, mark};
    end
  endgenerate

  // read select
  reg [31:0] read_word;

  always @(*) begin
    read_word = 32'd0;
    if (hit_id)
      read_word = read_word | ID_VALUE;
    if (hit_ctrl)
      read_word = read_word | {28'd0, ctrl};
    if (hit_status)
      read_word = read_word | {26'd0, rs_aligned, rq_aligned, lane_ready};
    if (hit_param)
      read_word = read_word | PARAM_VALUE;
    if (hit_rq_threshold)
      read_word = read_word | {27'd0, rq_threshold};
    if (hit_rs_threshold)
      read_word = read_word | {27'd0, rs_threshold};
    if (hit_high_water)
      read_word = read_word | high_water;
    for (k = 0; k < COUNTERS; k = k + 1) begin
      if (page_regs & (word == k[5:0] + 6'd16))
        read_word = read_word | counts[32*k +: 32];
    end
    for (k = 0; k < 64; k = k + 1) begin
      if (page_rq_seed & (word == k[5:0]))
        read_word = read_word | {24'd0, rq_seeds[8*k +: 8]};
      if (page_rs_seed & (word == k[5:0]))
        read_word = read_word | {24'd0, rs_seeds[8*k +: 8]};
    end
  end

  // table access
  assign tbl_write = write_q;
  assign tbl_addr  = addr_q[9:2];
  assign tbl_wdata = wdata_q;

  wire rq_table_end = rq_tbl_req & (rq_tbl_done | rq_tbl_error);
  wire rs_table_end = rs_tbl_req & (rs_tbl_done | rs_tbl_error);
  wire table_end    = rq_table_end | rs_table_end;
  wire table_start  = access & (rq_table | rs_table);
  wire reply        = access & ~rq_table & ~rs_table;

  always @(posedge clk) begin
    if (reset) begin
      access     <= 1'b0;
      rq_tbl_req <= 1'b0;
      rs_tbl_req <= 1'b0;
    end else begin
      access <= start;
      if (table_start) begin
        rq_tbl_req <= rq_table;
        rs_tbl_req <= rs_table;
      end else if (table_end) begin
        rq_tbl_req <= 1'b0;
        rs_tbl_req <= 1'b0;
      end
    end
  end

  // An apb reset can drop req during a table access and raise it again for
  // the next transfer before the table answers. The late answer is then
  // dropped, so it is never taken for the new transfer's.
  always @(posedge clk) begin
    if (reset)
      request_lost <= 1'b0;
    else if (table_busy)
      request_lost <= request_lost | ~req_sync;
    else
      request_lost <= 1'b0;
  end

  // acknowledge
  always @(posedge clk) begin
    if (reset)
      ack <= 1'b0;
    else if (reply)
      ack <= req_sync;
    else if (table_end)
      ack <= req_sync & ~request_lost;
    else if (~req_sync)
      ack <= 1'b0;
  end

  always @(posedge clk) begin
    if (reply) begin
      ack_rdata <= read_word;
      ack_error <= ~mapped;
    end else if (table_end) begin
      ack_rdata <= rq_table_end ? rq_tbl_rdata : rs_tbl_rdata;
      ack_error <= rq_table_end ? rq_tbl_error : rs_tbl_error;
    end
  end

endmodule
