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

  input             dropped_valid,
  input      [6:0]  dropped_flow,
  input      [1:0]  dropped_epoch,

  input             release_valid,
  input      [6:0]  release_flow,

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

  // Held with resync waits for a First or Only at or ahead of E. Resync without held is a hold that a
  // response-table write ended, whose gap flag still goes to the open or next message.
  reg [FLOWS-1:0]   asm_valid;
  reg [FLOWS-1:0]   held;
  reg [2*FLOWS-1:0] epoch;
  reg [FLOWS-1:0]   resync;

  // A flow that took E from an empty or resynchronizing state is unconfirmed until a packet arrives at E,
  // a hold starts or a First or Only repeats E - 1. Until then it counts the First and Only packets behind E,
  // other than at E - 1, that lie beyond the last one counted, which is kept here rather than in the word so
  // that the open message stays whole. 16 counted starts show that E came from a descriptor joined from two
  // packets, and from then on a First or Only at any PSN but E or E - 1 starts the flow again.
  reg [FLOWS-1:0]    unconfirmed;
  reg [24*FLOWS-1:0] counted;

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
  reg        r_unconfirmed;
  reg [23:0] r_counted;
  reg        r_bypass;
  reg        r_word_bypass;
  reg        r_bypass_in_order;
  reg        r_bypass_behind;
  reg        r_bypass_resend;
  reg        r_bypass_beyond;

  // W register, which writes the flow state one cycle after A
  reg        w_update;
  reg [6:0]  w_flow;
  reg        w_valid;
  reg        w_held;
  reg [1:0]  w_epoch;
  reg        w_resync;
  reg        w_unconfirmed;
  reg        w_count;
  reg [23:0] w_counted;

  // A stage results
  wire        advance;
  wire        update;
  wire        new_valid;
  wire        new_held;
  wire [1:0]  new_epoch;
  wire        new_resync;
  wire        new_unconfirmed;
  wire        word_write;
  wire [63:0] new_word;

  // assembler word macro
  wire [63:0] read_word;

  mcl_sram_2p_128x64 u_word (
    .clk     (clk),
    .rd_en   (t_valid),
    .rd_addr (t_flow),
    .rd_data (read_word),
    .wr_en   (word_write),
    .wr_addr (r_flow),
    .wr_data (new_word)
  );

  // flow state as this edge leaves it, which the T flow reads
  wire match_write = w_update & (w_flow == t_flow);

  wire [FLOWS-1:0] held_reported;
  wire [FLOWS-1:0] resync_reported;
  wire             w_held_reported;
  wire             w_resync_reported;

  wire       flow_valid  = match_write ? w_valid : asm_valid[t_flow];
  wire       flow_held   = match_write ? w_held_reported : held_reported[t_flow];
  wire [1:0] flow_epoch  = match_write ? w_epoch : epoch[{t_flow, 1'b0} +: 2];
  wire       flow_resync = match_write ? w_resync_reported : resync_reported[t_flow];
  wire       flow_unconfirmed = match_write ? w_unconfirmed : unconfirmed[t_flow];
  wire [23:0] flow_counted    = (w_count & (w_flow == t_flow)) ? w_counted : counted[24*t_flow +: 24];

  // bypass of the A stage at the same edge
  wire same_flow    = r_flow == t_flow;
  wire match_update = update & same_flow;

  // A marker reported at this edge acts before the packet leaving A, and a release after it, as on
  // the flops below.
  wire marker_retired = marker_valid & (marker_flow == r_flow) & (marker_epoch == r_epoch);
  wire marker_dropped = dropped_valid & (dropped_flow == r_flow) & (dropped_epoch == r_epoch);
  wire resync_here    = r_resync | r_held & (marker_retired | marker_dropped);
  wire release_here   = release_valid & (release_flow == r_flow);

  // compare against the expected PSN that a write at this edge leaves
  wire bypass_in_order = t_psn == r_psn_next;
  wire bypass_borrow   = t_psn[22:0] < r_psn_next[22:0];
  wire bypass_behind   = t_psn[23] ^ r_psn_next[23] ^ bypass_borrow;

  // A start counted in A at this edge reaches neither the flops nor the W bypass in time for the next packet
  // of the flow, so the two PSNs are compared here. Beyond means that the counted start is behind the packet.
  wire bypass_beyond   = r_psn[23] ^ t_psn[23] ^ (r_psn[22:0] < t_psn[22:0]);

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
    r_unconfirmed     <= match_update ? new_unconfirmed : flow_unconfirmed;
    r_counted         <= flow_counted;
    r_bypass          <= advance & same_flow;
    r_word_bypass     <= word_write & same_flow;
    r_bypass_in_order <= bypass_in_order;
    r_bypass_behind   <= bypass_behind;
    r_bypass_resend   <= t_psn == r_psn;
    r_bypass_beyond   <= bypass_beyond;
  end

  // Word with bypass, because the macro returns the old word when read and written on one edge. A write
  // that keeps E bypasses the word but not the compares, which the old word still answers.
  reg  [63:0] last_word;
  wire [63:0] word     = r_word_bypass ? last_word : read_word;
  wire [23:0] expected = word[63:40];
  wire [31:0] first_ts = word[39:8];
  wire [6:0]  count    = word[7:1];
  wire        gap      = word[0];

  // serial compare straight from the macro, where behind is bit 23 of r_psn less the expected PSN
  wire [23:0] read_expected = read_word[63:40];
  wire        read_in_order = r_psn == read_expected;
  wire        read_borrow   = r_psn[22:0] < read_expected[22:0];
  wire        read_behind   = r_psn[23] ^ read_expected[23] ^ read_borrow;

  wire read_resend   = r_psn_next == read_expected;

  // last counted start of an unconfirmed flow
  wire read_beyond = r_counted[23] ^ r_psn[23] ^ (r_counted[22:0] < r_psn[22:0]);

  wire in_order = r_bypass ? r_bypass_in_order : read_in_order;
  wire resend   = r_bypass ? r_bypass_resend : read_resend;
  wire behind   = r_bypass ? r_bypass_behind : read_behind;
  wire beyond   = r_word_bypass ? r_bypass_beyond : read_beyond;
  wire ahead    = ~behind & ~in_order;

  // word fields are meaningless while the flow is empty
  wire start     = r_first | r_only;
  wire resyncing = r_held & resync_here;
  wire empty     = r_packet & ~r_valid;
  wire resume    = r_packet & r_valid & resyncing;
  wire normal    = r_packet & r_valid & ~resyncing;
  // an unconfirmed flow counts starts in bits 6:2 and keeps the open bit in bit 0
  wire [6:0] message_count = r_unconfirmed ? {6'd0, count[0]} : count;
  wire       is_open       = r_valid & (message_count != 7'd0);

  // next state, where a start one PSN behind E repeats the packet that set E and stays a retransmission
  wire joined_e       = r_unconfirmed & count[6];
  wire restart        = normal & joined_e & start & ~in_order & ~resend;
  wire start_behind   = normal & r_unconfirmed & ~joined_e & start & behind & ~resend;
  wire start_counted  = start_behind & ((count[6:2] == 5'd0) | beyond);
  wire confirm_resend = normal & r_unconfirmed & start & resend;
  wire taken   = empty & start | resume & start & ~behind | restart;

  assign advance = taken | normal & in_order;

  wire enter_hold = normal & ahead & ~r_held & ~restart;

  // The queue entry is chosen without the serial compare, which is too late for 64 selects. The
  // choice differs from enter_hold only for packets behind E, which enqueue nothing.
  wire choose_marker = normal & ~r_held & ~in_order & ~restart;

  // the gap flag of a hold joins the word when the hold ends
  wire       gap_carried = normal & (gap | r_held | r_resync);
  wire [1:0] hold_epoch  = r_epoch + 2'd1;
  wire [6:0] count_next  = (message_count == 7'd127) ? message_count : message_count + 7'd1;

  wire [31:0] word_ts    = start ? r_ts : first_ts;
  wire [6:0]  word_count = {6'd0, r_first} | ((r_middle & is_open) ? count_next : 7'd0);
  wire        word_gap   = ~r_only & (resume | gap_carried & (r_middle | ~is_open));

  // Writes that keep E count a start behind it or clear the count when the flow is confirmed, and leave
  // the open message as it is. They are told from advances by the equality compares alone, as the queue
  // entry is. A start behind E that is not counted writes nothing.
  wire        keep_write = start_counted | enter_hold & r_unconfirmed | confirm_resend;
  wire        keep_e     = normal & r_unconfirmed & ~in_order & ~(joined_e & start & ~resend);
  wire [6:0]  keep_count = start_behind ? {count[6:2] + 5'd1, 1'b0, count[0]} : {6'd0, count[0]};

  assign word_write = advance | keep_write;
  assign new_word   = keep_e ? {expected, first_ts, keep_count, gap} : {r_psn_next, word_ts, word_count, word_gap};

  assign update     = r_packet | r_clear;
  assign new_valid  = ~r_clear & (r_valid | advance);
  assign new_held   = ~r_clear & ~release_here & (enter_hold | r_held & ~advance);
  assign new_epoch  = enter_hold ? hold_epoch : r_epoch;
  assign new_resync = ~r_clear & ~advance & (release_here ? enter_hold | r_held | r_resync : ~enter_hold & resync_here);
  assign new_unconfirmed = ~r_clear & (taken | r_unconfirmed & ~(normal & in_order) & ~enter_hold & ~confirm_resend);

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
    w_unconfirmed <= new_unconfirmed;
    w_count       <= start_counted;
    w_counted     <= r_psn;
  end

  wire [FLOWS-1:0] write_select   = {{(FLOWS-1){1'b0}}, w_update} << w_flow;
  wire [FLOWS-1:0] retired_select = {{(FLOWS-1){1'b0}}, marker_valid} << marker_flow;
  wire [FLOWS-1:0] dropped_select = {{(FLOWS-1){1'b0}}, dropped_valid} << dropped_flow;
  wire [FLOWS-1:0] release_select = {{(FLOWS-1){1'b0}}, release_valid} << release_flow;
  wire [FLOWS-1:0] count_select   = {{(FLOWS-1){1'b0}}, w_count} << w_flow;

  // Markers, then releases, act on the state that this edge leaves, so they are applied both to the
  // flops and to the W register that overwrites them. Neither copy waits for the W decode.
  wire w_marker  = w_held & (marker_valid & (marker_flow == w_flow) & (marker_epoch == w_epoch) |
                             dropped_valid & (dropped_flow == w_flow) & (dropped_epoch == w_epoch));
  wire w_release = release_valid & (release_flow == w_flow);

  assign w_held_reported   = w_held & ~w_release;
  assign w_resync_reported = w_release ? w_held | w_resync : w_resync | w_marker;

  genvar j;

  generate
    for (j = 0; j < FLOWS; j = j + 1) begin : g_flow
      wire marker_hit = held[j] & (retired_select[j] & (epoch[2*j +: 2] == marker_epoch) |
                                   dropped_select[j] & (epoch[2*j +: 2] == dropped_epoch));

      assign held_reported[j]   = held[j] & ~release_select[j];
      assign resync_reported[j] = release_select[j] ? held[j] | resync[j] : resync[j] | marker_hit;
    end
  endgenerate

  integer i;

  always @(posedge clk) begin
    for (i = 0; i < FLOWS; i = i + 1) begin
      if (reset) begin
        asm_valid[i]    <= 1'b0;
        held[i]         <= 1'b0;
        epoch[2*i +: 2] <= 2'd0;
        resync[i]       <= 1'b0;
        unconfirmed[i]  <= 1'b0;
      end else if (write_select[i]) begin
        asm_valid[i]    <= w_valid;
        held[i]         <= w_held_reported;
        epoch[2*i +: 2] <= w_epoch;
        resync[i]       <= w_resync_reported;
        unconfirmed[i]  <= w_unconfirmed;
      end else begin
        held[i]   <= held_reported[i];
        resync[i] <= resync_reported[i];
      end
    end
  end

  // No reset, because a flow's start count is zero until its first counted start is written here.
  generate
    for (j = 0; j < FLOWS; j = j + 1) begin : g_counted
      always @(posedge clk) begin
        if (count_select[j])
          counted[24*j +: 24] <= w_counted;
      end
    end
  endgenerate

  // enqueue register
  wire enqueue_message = advance & (r_only | r_last & is_open);

  wire [63:0] message_entry = r_only ? {r_psn, r_ts, 7'd1, resume | gap_carried & ~is_open} : {r_psn, first_ts, count_next, gap_carried};
  wire [63:0] marker_entry  = {expected, 30'd0, hold_epoch, 8'd0};

  always @(posedge clk) begin
    if (reset)
      enq_valid <= 1'b0;
    else
      enq_valid <= enqueue_message | enter_hold;
    w_flow    <= r_flow;
    enq_entry <= choose_marker ? marker_entry : message_entry;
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
      gaps      <= normal & ahead & ~r_held;
      retrans   <= r_packet & r_valid & behind;
      ignored   <= empty & ~start | normal & ahead & r_held | advance & ~start & ~is_open | resume & ~start & ~behind;
      abandoned <= advance & start & is_open;
    end
  end

endmodule
