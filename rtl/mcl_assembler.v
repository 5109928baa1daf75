module mcl_assembler #(
  parameter FLOWS = 128
) (
  input             clk,
  input             reset,

  input             t_valid,
  input      [1:0]  t_kind,
  input      [6:0]  t_flow,
  input      [23:0] t_psn,
  input      [31:0] t_ts,
  input             t_clear,

  input             marker_valid,
  input      [6:0]  marker_flow,
  input      [1:0]  marker_epoch,

  output reg        enq_valid,
  output     [6:0]  enq_flow,
  output reg [63:0] enq_entry,

  output reg        gaps,
  output reg        retrans,
  output reg        ignored,
  output reg        abandoned
);

  localparam [1:0] FIRST  = 2'd0;
  localparam [1:0] MIDDLE = 2'd1;
  localparam [1:0] LAST   = 2'd2;
  localparam [1:0] ONLY   = 2'd3;

  // per-flow state
  reg [FLOWS-1:0]   asm_valid;
  reg [FLOWS-1:0]   held;
  reg [2*FLOWS-1:0] epoch;
  reg [FLOWS-1:0]   resync;

  // R register
  reg        r_packet;
  reg        r_clear;
  reg [6:0]  r_flow;
  reg        r_first;
  reg        r_middle;
  reg        r_last;
  reg        r_only;
  reg [23:0] r_psn;
  reg [23:0] r_psn_next;
  reg [31:0] r_ts;
  reg        r_valid;
  reg        r_held;
  reg [1:0]  r_epoch;
  reg        r_resync;
  reg        r_bypass;
  reg        r_bypass_in_order;
  reg        r_bypass_behind;

  // W register, which writes the flow state one cycle after A
  reg        w_update;
  reg [6:0]  w_flow;
  reg        w_valid;
  reg        w_held;
  reg [1:0]  w_epoch;
  reg        w_resync;

  // A stage results
  wire        advance;
  wire        update;
  wire        new_valid;
  wire        new_held;
  wire [1:0]  new_epoch;
  wire        new_resync;
  wire [63:0] new_word;

  // assembler word macro
  wire [63:0] read_word;

  mcl_sram_2p_128x64 u_word (
    .clk     (clk),
    .rd_en   (t_valid),
    .rd_addr (t_flow),
    .rd_data (read_word),
    .wr_en   (advance),
    .wr_addr (r_flow),
    .wr_data (new_word)
  );

  // flow state reads at the T flow
  wire match_write = w_update & (w_flow == t_flow);

  wire       flow_valid  = match_write ? w_valid : asm_valid[t_flow];
  wire       flow_held   = match_write ? w_held : held[t_flow];
  wire [1:0] flow_epoch  = match_write ? w_epoch : epoch[{t_flow, 1'b0} +: 2];
  wire       flow_resync;

  // bypass of the A stage at the same edge
  wire same_flow    = r_flow == t_flow;
  wire match_update = update & same_flow;

  // a marker retired at this edge, seen by the packet leaving A
  wire marker_update = marker_valid & (marker_flow == r_flow) & r_held & (r_epoch == marker_epoch);

  // compare against the expected PSN that a write at this edge leaves
  wire bypass_in_order = t_psn == r_psn_next;
  wire bypass_borrow   = t_psn[22:0] < r_psn_next[22:0];
  wire bypass_behind   = t_psn[23] ^ r_psn_next[23] ^ bypass_borrow;

  always @(posedge clk) begin
    if (reset) begin
      r_packet <= 1'b0;
      r_clear  <= 1'b0;
    end else begin
      r_packet <= t_valid;
      r_clear  <= t_clear;
    end
  end

  always @(posedge clk) begin
    r_flow            <= t_flow;
    r_first           <= t_kind == FIRST;
    r_middle          <= t_kind == MIDDLE;
    r_last            <= t_kind == LAST;
    r_only            <= t_kind == ONLY;
    r_psn             <= t_psn;
    r_psn_next        <= t_psn + 24'd1;
    r_ts              <= t_ts;
    r_valid           <= match_update ? new_valid : flow_valid;
    r_held            <= match_update ? new_held : flow_held;
    r_epoch           <= match_update ? new_epoch : flow_epoch;
    r_resync          <= match_update ? new_resync : flow_resync;
    r_bypass          <= advance & same_flow;
    r_bypass_in_order <= bypass_in_order;
    r_bypass_behind   <= bypass_behind;
  end

  // word with bypass, because the macro returns the old word when read and written on one edge
  reg  [63:0] last_word;
  wire [63:0] word     = r_bypass ? last_word : read_word;
  wire [23:0] expected = word[63:40];
  wire [31:0] first_ts = word[39:8];
  wire [6:0]  count    = word[7:1];
  wire        gap      = word[0];

  // serial compare straight from the macro, where behind is bit 23 of r_psn less the expected PSN
  wire [23:0] read_expected = read_word[63:40];
  wire        read_in_order = r_psn == read_expected;
  wire        read_borrow   = r_psn[22:0] < read_expected[22:0];
  wire        read_behind   = r_psn[23] ^ read_expected[23] ^ read_borrow;

  wire in_order = r_bypass ? r_bypass_in_order : read_in_order;
  wire behind   = r_bypass ? r_bypass_behind : read_behind;
  wire ahead    = ~behind & ~in_order;

  // word fields are meaningless while the flow is empty
  wire start   = r_first | r_only;
  wire fresh   = r_packet & (~r_valid | r_resync);
  wire normal  = r_packet & r_valid & ~r_resync;
  wire is_open = r_valid & (count != 7'd0);

  // next state
  assign advance = fresh & start | normal & in_order;

  wire enter_hold = normal & ahead & ~r_held;

  // the gap flag of a hold joins the word when the hold ends, so the word is written only on advance
  wire       gap_carried = normal & (gap | r_held);
  wire [1:0] hold_epoch  = r_epoch + 2'd1;
  wire [6:0] count_next  = (count == 7'd127) ? count : count + 7'd1;

  wire [31:0] word_ts    = start ? r_ts : first_ts;
  wire [6:0]  word_count = {6'd0, r_first} | ((r_middle & is_open) ? count_next : 7'd0);
  wire        word_gap   = ~r_only & gap_carried & (r_middle | ~is_open);

  assign new_word = {r_psn_next, word_ts, word_count, word_gap};

  assign update     = r_packet | r_clear;
  assign new_valid  = ~r_clear & (r_valid | advance);
  assign new_held   = ~r_clear & (enter_hold | r_held & ~advance);
  assign new_epoch  = enter_hold ? hold_epoch : r_epoch;
  assign new_resync = ~r_clear & r_resync & ~advance | marker_update;

  always @(posedge clk) begin
    last_word <= new_word;
  end

  // flow state update
  always @(posedge clk) begin
    if (reset)
      w_update <= 1'b0;
    else
      w_update <= update;
    w_valid  <= new_valid;
    w_held   <= new_held;
    w_epoch  <= new_epoch;
    w_resync <= new_resync;
  end

  wire [FLOWS-1:0] write_select  = {{(FLOWS-1){1'b0}}, w_update} << w_flow;
  wire [FLOWS-1:0] marker_select = {{(FLOWS-1){1'b0}}, marker_valid} << marker_flow;

  // a marker tests held and epoch as they stand before this edge's A update
  wire             marker_write = w_held & (w_epoch == marker_epoch);
  wire [FLOWS-1:0] marker_match;
  wire [FLOWS-1:0] marker_hit;

  genvar j;

  generate
    for (j = 0; j < FLOWS; j = j + 1) begin : g_marker
      assign marker_match[j] = held[j] & (epoch[2*j +: 2] == marker_epoch);
      assign marker_hit[j]   = marker_select[j] & (write_select[j] ? marker_write : marker_match[j]);
    end
  endgenerate

  // the packet entering A reads the resync bit as this edge writes it
  wire marker_at_flow = marker_valid & (marker_flow == t_flow) & (match_write ? marker_write : marker_match[t_flow]);

  assign flow_resync = (match_write ? w_resync : resync[t_flow]) | marker_at_flow;

  integer i;

  always @(posedge clk) begin
    for (i = 0; i < FLOWS; i = i + 1) begin
      if (reset) begin
        asm_valid[i]    <= 1'b0;
        held[i]         <= 1'b0;
        epoch[2*i +: 2] <= 2'd0;
        resync[i]       <= 1'b0;
      end else begin
        resync[i] <= (write_select[i] ? w_resync : resync[i]) | marker_hit[i];
        if (write_select[i]) begin
          asm_valid[i]    <= w_valid;
          held[i]         <= w_held;
          epoch[2*i +: 2] <= w_epoch;
        end
      end
    end
  end

  // enqueue register
  wire enqueue_message = advance & (r_only | r_last & is_open);

  wire [63:0] message_entry = r_only ? {r_psn, r_ts, 7'd1, gap_carried & ~is_open} : {r_psn, first_ts, count_next, gap_carried};
  wire [63:0] marker_entry  = {expected, 30'd0, hold_epoch, 8'd0};

  always @(posedge clk) begin
    if (reset)
      enq_valid <= 1'b0;
    else
      enq_valid <= enqueue_message | enter_hold;
    w_flow    <= r_flow;
    enq_entry <= advance ? message_entry : marker_entry;
  end

  assign enq_flow = w_flow;

  // events
  always @(posedge clk) begin
    if (reset) begin
      gaps      <= 1'b0;
      retrans   <= 1'b0;
      ignored   <= 1'b0;
      abandoned <= 1'b0;
    end else begin
      gaps      <= enter_hold;
      retrans   <= normal & behind;
      ignored   <= fresh & ~start | normal & ahead & r_held | advance & ~start & ~is_open;
      abandoned <= advance & start & is_open;
    end
  end

endmodule
