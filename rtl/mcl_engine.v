module mcl_engine #(
  parameter FLOWS = 96
) (
  input          core_clk,
  input          rst_n,
  input          fa0_clk,
  input          fa1_clk,
  input  [31:0]  fa0_data,
  input          fa0_frame,
  input  [31:0]  fa1_data,
  input          fa1_frame,
  input          fb0_clk,
  input  [31:0]  fb0_data,
  input          fb0_frame,
  input          fb1_clk,
  input  [31:0]  fb1_data,
  input          fb1_frame,
  output         rec_valid,
  input          rec_ready,
  output [3:0]   rec_mask,
  output [255:0] rec_data,
  input          apb_clk,
  input          apb_rst_n,
  input          apb_psel,
  input          apb_penable,
  input          apb_pwrite,
  // byte offset bits are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  [11:0]  apb_paddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  [31:0]  apb_pwdata,
  output [31:0]  apb_prdata,
  output         apb_pready,
  output         apb_pslverr,
  input          scan_en,
  input          test_mode,
  // the chains are stitched after placement
  /* verilator lint_off UNUSEDSIGNAL */
  input  [12:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output [12:0]  scan_out
);

  assign scan_out = 13'd0;

  // resets
  wire core_reset;
  wire apb_reset;

  mcl_reset_sync u_core_reset (
    .clk        (core_clk),
    .arst_n     (rst_n),
    .test_mode  (test_mode),
    .test_rst_n (rst_n),
    .reset      (core_reset)
  );

  mcl_reset_sync u_apb_reset (
    .clk        (apb_clk),
    .arst_n     (apb_rst_n),
    .test_mode  (test_mode),
    .test_rst_n (apb_rst_n),
    .reset      (apb_reset)
  );

  // The lane reset bits are scan flops, so test mode takes them out of the
  // asynchronous lane resets and leaves those to rst_n alone.
  wire rq_lane_reset;
  wire rs_lane_reset;
  wire rq_lane_arst_n = rst_n & ~(rq_lane_reset & ~test_mode);
  wire rs_lane_arst_n = rst_n & ~(rs_lane_reset & ~test_mode);

  // request lanes
  wire [1:0]   rq_ready;
  wire [1:0]   rq_head_valid;
  wire [127:0] rq_head_word;
  wire [1:0]   rq_head_prbs;
  wire [1:0]   rq_next_prbs;
  wire [3:0]   rq_overflow;
  wire [9:0]   rq_level;
  wire [1:0]   rq_pop;

  mcl_lane_rx u_lane_fa0 (
    .lane_clk      (fa0_clk),
    .lane_data     (fa0_data),
    .lane_frame    (fa0_frame),
    .arst_n        (rq_lane_arst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .core_clk      (core_clk),
    .core_reset    (core_reset),
    .pop           (rq_pop[0]),
    .ready         (rq_ready[0]),
    .head_valid    (rq_head_valid[0]),
    .head_word     (rq_head_word[63:0]),
    .head_prbs     (rq_head_prbs[0]),
    .next_prbs     (rq_next_prbs[0]),
    .overflow      (rq_overflow[1:0]),
    .level         (rq_level[4:0])
  );

  mcl_lane_rx u_lane_fa1 (
    .lane_clk      (fa1_clk),
    .lane_data     (fa1_data),
    .lane_frame    (fa1_frame),
    .arst_n        (rq_lane_arst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .core_clk      (core_clk),
    .core_reset    (core_reset),
    .pop           (rq_pop[1]),
    .ready         (rq_ready[1]),
    .head_valid    (rq_head_valid[1]),
    .head_word     (rq_head_word[127:64]),
    .head_prbs     (rq_head_prbs[1]),
    .next_prbs     (rq_next_prbs[1]),
    .overflow      (rq_overflow[3:2]),
    .level         (rq_level[9:5])
  );

  // response lanes
  wire [1:0]   rs_ready;
  wire [1:0]   rs_head_valid;
  wire [127:0] rs_head_word;
  wire [1:0]   rs_head_prbs;
  wire [1:0]   rs_next_prbs;
  wire [3:0]   rs_overflow;
  wire [9:0]   rs_level;
  wire [1:0]   rs_pop;

  mcl_lane_rx u_lane_fb0 (
    .lane_clk      (fb0_clk),
    .lane_data     (fb0_data),
    .lane_frame    (fb0_frame),
    .arst_n        (rs_lane_arst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .core_clk      (core_clk),
    .core_reset    (core_reset),
    .pop           (rs_pop[0]),
    .ready         (rs_ready[0]),
    .head_valid    (rs_head_valid[0]),
    .head_word     (rs_head_word[63:0]),
    .head_prbs     (rs_head_prbs[0]),
    .next_prbs     (rs_next_prbs[0]),
    .overflow      (rs_overflow[1:0]),
    .level         (rs_level[4:0])
  );

  mcl_lane_rx u_lane_fb1 (
    .lane_clk      (fb1_clk),
    .lane_data     (fb1_data),
    .lane_frame    (fb1_frame),
    .arst_n        (rs_lane_arst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .core_clk      (core_clk),
    .core_reset    (core_reset),
    .pop           (rs_pop[1]),
    .ready         (rs_ready[1]),
    .head_valid    (rs_head_valid[1]),
    .head_word     (rs_head_word[127:64]),
    .head_prbs     (rs_head_prbs[1]),
    .next_prbs     (rs_next_prbs[1]),
    .overflow      (rs_overflow[3:2]),
    .level         (rs_level[9:5])
  );

  // pairing
  wire         rq_desc_valid;
  wire [127:0] rq_desc;
  wire         rq_desc_hold;
  wire         rq_desc_bubble;
  wire [1:0]   rq_words;
  wire [1:0]   rq_seq_err;
  wire [1:0]   rq_drops;
  wire         rq_pair_err;
  wire         rq_aligned;

  wire [4:0]   rq_threshold;
  wire [4:0]   rs_threshold;

  mcl_pair u_pair_rq (
    .clk           (core_clk),
    .reset         (core_reset),
    .ready         (rq_ready),
    .head_valid    (rq_head_valid),
    .head_word     (rq_head_word),
    .head_prbs     (rq_head_prbs),
    .next_prbs     (rq_next_prbs),
    .level         (rq_level),
    .threshold     (rq_threshold),
    .pop           (rq_pop),
    .hold          (rq_desc_hold),
    .bubble        (rq_desc_bubble),
    .desc_valid    (rq_desc_valid),
    .desc          (rq_desc),
    .words         (rq_words),
    .seq_err       (rq_seq_err),
    .drops         (rq_drops),
    .pair_err      (rq_pair_err),
    .aligned       (rq_aligned)
  );

  wire         rs_desc_valid;
  wire [127:0] rs_desc;
  wire         rs_desc_hold;
  wire         rs_desc_bubble;
  wire [1:0]   rs_words;
  wire [1:0]   rs_seq_err;
  wire [1:0]   rs_drops;
  wire         rs_pair_err;
  wire         rs_aligned;

  mcl_pair u_pair_rs (
    .clk           (core_clk),
    .reset         (core_reset),
    .ready         (rs_ready),
    .head_valid    (rs_head_valid),
    .head_word     (rs_head_word),
    .head_prbs     (rs_head_prbs),
    .next_prbs     (rs_next_prbs),
    .level         (rs_level),
    .threshold     (rs_threshold),
    .pop           (rs_pop),
    .hold          (rs_desc_hold),
    .bubble        (rs_desc_bubble),
    .desc_valid    (rs_desc_valid),
    .desc          (rs_desc),
    .words         (rs_words),
    .seq_err       (rs_seq_err),
    .drops         (rs_drops),
    .pair_err      (rs_pair_err),
    .aligned       (rs_aligned)
  );

  // classification
  wire         rq_enable;
  wire         rs_enable;
  wire [511:0] rq_seeds;
  wire [511:0] rs_seeds;
  wire         rq_tbl_req;
  wire         rs_tbl_req;
  wire         tbl_write;
  wire [7:0]   tbl_addr;
  wire [31:0]  tbl_wdata;
  wire         rq_tbl_done;
  wire         rq_tbl_error;
  wire [31:0]  rq_tbl_rdata;
  wire         rs_tbl_done;
  wire         rs_tbl_error;
  wire [31:0]  rs_tbl_rdata;

  wire         rq_t_valid;
  wire [1:0]   rq_t_kind;
  wire [6:0]   rq_t_flow;
  wire [23:0]  rq_t_psn;
  wire [31:0]  rq_t_ts;
  wire         rq_t_clear;
  wire         rq_miss;
  wire         rq_other;

  // requests carry no MSN
  /* verilator lint_off UNUSEDSIGNAL */
  wire [23:0]  rq_t_msn;
  /* verilator lint_on UNUSEDSIGNAL */

  mcl_classify #(
    .RESPONSE (0),
    .FLOWS    (FLOWS)
  ) u_class_rq (
    .clk         (core_clk),
    .reset       (core_reset),
    .desc_valid  (rq_desc_valid),
    .desc        (rq_desc),
    .desc_hold   (rq_desc_hold),
    .desc_bubble (rq_desc_bubble),
    .enable      (rq_enable),
    .seeds       (rq_seeds),
    .tbl_req     (rq_tbl_req),
    .tbl_write   (tbl_write),
    .tbl_addr    (tbl_addr),
    .tbl_wdata   (tbl_wdata),
    .tbl_done    (rq_tbl_done),
    .tbl_error   (rq_tbl_error),
    .tbl_rdata   (rq_tbl_rdata),
    .hold        (1'b0),
    .t_valid     (rq_t_valid),
    .t_kind      (rq_t_kind),
    .t_flow      (rq_t_flow),
    .t_psn       (rq_t_psn),
    .t_ts        (rq_t_ts),
    .t_msn       (rq_t_msn),
    .t_clear     (rq_t_clear),
    .miss        (rq_miss),
    .other       (rq_other)
  );

  wire         rs_hold;
  wire         rs_t_valid;
  wire [1:0]   rs_t_kind;
  wire [6:0]   rs_t_flow;
  wire [23:0]  rs_t_psn;
  wire [31:0]  rs_t_ts;
  wire [23:0]  rs_t_msn;
  wire         rs_t_clear;
  wire         rs_miss;
  wire         rs_other;

  mcl_classify #(
    .RESPONSE (1),
    .FLOWS    (FLOWS)
  ) u_class_rs (
    .clk         (core_clk),
    .reset       (core_reset),
    .desc_valid  (rs_desc_valid),
    .desc        (rs_desc),
    .desc_hold   (rs_desc_hold),
    .desc_bubble (rs_desc_bubble),
    .enable      (rs_enable),
    .seeds       (rs_seeds),
    .tbl_req     (rs_tbl_req),
    .tbl_write   (tbl_write),
    .tbl_addr    (tbl_addr),
    .tbl_wdata   (tbl_wdata),
    .tbl_done    (rs_tbl_done),
    .tbl_error   (rs_tbl_error),
    .tbl_rdata   (rs_tbl_rdata),
    .hold        (rs_hold),
    .t_valid     (rs_t_valid),
    .t_kind      (rs_t_kind),
    .t_flow      (rs_t_flow),
    .t_psn       (rs_t_psn),
    .t_ts        (rs_t_ts),
    .t_msn       (rs_t_msn),
    .t_clear     (rs_t_clear),
    .miss        (rs_miss),
    .other       (rs_other)
  );

  // message assembly
  wire        marker_valid;
  wire [6:0]  marker_flow;
  wire [1:0]  marker_epoch;
  wire        dropped_valid;
  wire [6:0]  dropped_flow;
  wire [1:0]  dropped_epoch;
  wire        release_valid;
  wire [6:0]  release_flow;
  wire        enq_valid;
  wire [6:0]  enq_flow;
  wire [63:0] enq_entry;
  wire        gaps;
  wire        retrans;
  wire        ignored;
  wire        abandoned;

  mcl_assembler #(
    .FLOWS (FLOWS)
  ) u_asm (
    .clk           (core_clk),
    .reset         (core_reset),
    .t_valid       (rq_t_valid),
    .t_kind        (rq_t_kind),
    .t_flow        (rq_t_flow),
    .t_psn         (rq_t_psn),
    .t_ts          (rq_t_ts),
    .t_clear       (rq_t_clear),
    .marker_valid  (marker_valid),
    .marker_flow   (marker_flow),
    .marker_epoch  (marker_epoch),
    .dropped_valid (dropped_valid),
    .dropped_flow  (dropped_flow),
    .dropped_epoch (dropped_epoch),
    .release_valid (release_valid),
    .release_flow  (release_flow),
    .enq_valid     (enq_valid),
    .enq_flow      (enq_flow),
    .enq_entry     (enq_entry),
    .gaps          (gaps),
    .retrans       (retrans),
    .ignored       (ignored),
    .abandoned     (abandoned)
  );

  // outstanding-message queues
  wire          rd_en;
  wire [6:0]    rd_flow;
  wire [1023:0] rd_data;
  wire [6:0]    ptr_flow;
  wire [4:0]    head;
  wire [4:0]    tail;
  wire          head_we;
  wire [6:0]    head_flow;
  wire [4:0]    head_value;
  wire          flush_valid;
  wire [6:0]    flush_flow;
  wire          messages;
  wire          qfull;

  mcl_queue #(
    .FLOWS (FLOWS)
  ) u_queue (
    .clk           (core_clk),
    .reset         (core_reset),
    .enq_valid     (enq_valid),
    .enq_flow      (enq_flow),
    .enq_entry     (enq_entry),
    .rd_en         (rd_en),
    .rd_flow       (rd_flow),
    .rd_data       (rd_data),
    .ptr_flow      (ptr_flow),
    .head          (head),
    .tail          (tail),
    .head_we       (head_we),
    .head_flow     (head_flow),
    .head_value    (head_value),
    .flush_valid   (flush_valid),
    .flush_flow    (flush_flow),
    .dropped_valid (dropped_valid),
    .dropped_flow  (dropped_flow),
    .dropped_epoch (dropped_epoch),
    .messages      (messages),
    .qfull         (qfull)
  );

  // retirement
  wire         rr_valid;
  wire [3:0]   rr_mask;
  wire [255:0] rr_data;
  wire         rr_ready;
  wire         acks;
  wire         naks;
  wire         stale;
  wire         msn_err;

  mcl_retire #(
    .FLOWS (FLOWS)
  ) u_retire (
    .clk           (core_clk),
    .reset         (core_reset),
    .t_valid       (rs_t_valid),
    .t_kind        (rs_t_kind),
    .t_flow        (rs_t_flow),
    .t_psn         (rs_t_psn),
    .t_ts          (rs_t_ts),
    .t_msn         (rs_t_msn),
    .t_clear       (rs_t_clear),
    .hold          (rs_hold),
    .rd_en         (rd_en),
    .rd_flow       (rd_flow),
    .rd_data       (rd_data),
    .ptr_flow      (ptr_flow),
    .head          (head),
    .tail          (tail),
    .head_we       (head_we),
    .head_flow     (head_flow),
    .head_value    (head_value),
    .flush_valid   (flush_valid),
    .flush_flow    (flush_flow),
    .marker_valid  (marker_valid),
    .marker_flow   (marker_flow),
    .marker_epoch  (marker_epoch),
    .release_valid (release_valid),
    .release_flow  (release_flow),
    .rr_valid      (rr_valid),
    .rr_mask       (rr_mask),
    .rr_data       (rr_data),
    .rr_ready      (rr_ready),
    .acks          (acks),
    .naks          (naks),
    .stale         (stale),
    .msn_err       (msn_err)
  );

  // record output
  wire [2:0] records;
  wire       stall;

  mcl_outq u_outq (
    .clk       (core_clk),
    .reset     (core_reset),
    .rr_valid  (rr_valid),
    .rr_mask   (rr_mask),
    .rr_data   (rr_data),
    .rr_ready  (rr_ready),
    .rec_valid (rec_valid),
    .rec_ready (rec_ready),
    .rec_mask  (rec_mask),
    .rec_data  (rec_data),
    .records   (records),
    .stall     (stall)
  );

  // apb bridge and registers
  wire        req;
  wire        req_write;
  wire [11:2] req_addr;
  wire [31:0] req_wdata;
  wire        ack;
  wire        ack_error;
  wire [31:0] ack_rdata;
  wire        core_ready;

  mcl_apb u_apb (
    .clk        (apb_clk),
    .reset      (apb_reset),
    .psel       (apb_psel),
    .penable    (apb_penable),
    .pwrite     (apb_pwrite),
    .paddr      (apb_paddr[11:2]),
    .pwdata     (apb_pwdata),
    .prdata     (apb_prdata),
    .pready     (apb_pready),
    .pslverr    (apb_pslverr),
    .req        (req),
    .req_write  (req_write),
    .req_addr   (req_addr),
    .req_wdata  (req_wdata),
    .ack        (ack),
    .ack_error  (ack_error),
    .ack_rdata  (ack_rdata),
    .core_ready (core_ready)
  );

  mcl_regs #(
    .FLOWS (FLOWS)
  ) u_regs (
    .clk           (core_clk),
    .reset         (core_reset),
    .req           (req),
    .req_write     (req_write),
    .req_addr      (req_addr),
    .req_wdata     (req_wdata),
    .ack           (ack),
    .ack_error     (ack_error),
    .ack_rdata     (ack_rdata),
    .core_ready    (core_ready),
    .rq_enable     (rq_enable),
    .rs_enable     (rs_enable),
    .rq_lane_reset (rq_lane_reset),
    .rs_lane_reset (rs_lane_reset),
    .rq_seeds      (rq_seeds),
    .rs_seeds      (rs_seeds),
    .rq_threshold  (rq_threshold),
    .rs_threshold  (rs_threshold),
    .lane_ready    ({rs_ready, rq_ready}),
    .rq_level      (rq_level),
    .rs_level      (rs_level),
    .rq_aligned    (rq_aligned),
    .rs_aligned    (rs_aligned),
    .rq_tbl_req    (rq_tbl_req),
    .rs_tbl_req    (rs_tbl_req),
    .tbl_write     (tbl_write),
    .tbl_addr      (tbl_addr),
    .tbl_wdata     (tbl_wdata),
    .rq_tbl_done   (rq_tbl_done),
    .rq_tbl_error  (rq_tbl_error),
    .rq_tbl_rdata  (rq_tbl_rdata),
    .rs_tbl_done   (rs_tbl_done),
    .rs_tbl_error  (rs_tbl_error),
    .rs_tbl_rdata  (rs_tbl_rdata),
    .words0        (rq_words[0]),
    .words1        (rq_words[1]),
    .words2        (rs_words[0]),
    .words3        (rs_words[1]),
    .seq_err0      (rq_seq_err[0]),
    .seq_err1      (rq_seq_err[1]),
    .seq_err2      (rs_seq_err[0]),
    .seq_err3      (rs_seq_err[1]),
    .drops0        (rq_drops[0]),
    .drops1        (rq_drops[1]),
    .drops2        (rs_drops[0]),
    .drops3        (rs_drops[1]),
    .overflow0     (rq_overflow[1:0]),
    .overflow1     (rq_overflow[3:2]),
    .overflow2     (rs_overflow[1:0]),
    .overflow3     (rs_overflow[3:2]),
    .rq_pair_err   (rq_pair_err),
    .rs_pair_err   (rs_pair_err),
    .rq_miss       (rq_miss),
    .rs_miss       (rs_miss),
    .rq_other      (rq_other),
    .rs_other      (rs_other),
    .messages      (messages),
    .gaps          (gaps),
    .retrans       (retrans),
    .ignored       (ignored),
    .abandoned     (abandoned),
    .qfull         (qfull),
    .acks          (acks),
    .naks          (naks),
    .stale         (stale),
    .msn_err       (msn_err),
    .records       (records),
    .stall         (stall)
  );

endmodule
