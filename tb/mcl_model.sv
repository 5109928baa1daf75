`timescale 1ns/1ps

module mcl_model;

  import mcl_bench::*;

  class queue_entry;
    bit marker;
    bit [23:0] psn;
    bit [31:0] timestamp;
    bit [6:0] count;
    bit gap;
    bit [1:0] epoch;
  endclass

  class flow_state;
    bit active;
    bit [23:0] expected;
    bit open;
    bit [31:0] open_timestamp;
    bit [6:0] open_count;
    bit open_gap;
    bit next_gap;
    bit held;
    bit resync;
    bit unconfirmed;
    int start_count;
    bit [23:0] last_counted;
    bit [1:0] epoch;
    queue_entry entries [$];
    bit context_valid;
    bit [23:0] context_psn;
    bit [23:0] context_msn;

    function void clear_request_side();
      active = 0;
      open = 0;
      open_gap = 0;
      next_gap = 0;
      held = 0;
      resync = 0;
      unconfirmed = 0;
      start_count = 0;
    endfunction

    // the queue goes with its markers, so a hold or a resynchronization ends too
    function void clear_response_side();
      context_valid = 0;
      entries.delete();
      held = 0;
      resync = 0;
    endfunction
  endclass

  // words delivered by one lane and waiting for pairing
  class lane_state;
    int delivered;
    bit [6:0] window;
    bit [63:0] half [$];
    bit [6:0] half_window [$];
    int tag [$];
    bit droppable [$];
  endclass

  int flows = 128;
  bit aligned [2] = '{default: 0};
  bit [3:0] control = 0;
  bit [7:0] seed [2][64];
  bit [31:0] table_entry [2][256];
  bit table_written [2][256];
  flow_state flow [];
  lane_state lane [4];
  longint count_low [COUNTERS] = '{default: 0};
  longint count_high [COUNTERS] = '{default: 0};
  transfer expected [$];
  bit uncertain = 0;

  // overload thresholds, and a direction whose descriptor register can't take a pair
  bit [4:0] threshold [2] = '{default: 10};
  bit held [2] = '{default: 0};

  // high-water marks as a range per lane
  int mark_low [4] = '{default: 0};
  int mark_high [4] = '{default: 0};
  bit trace = 0;

  // around lane faults the pairs are only counted, since the fillers there carry nothing to check
  bit pairing_off [2] = '{default: 0};
  int window_discards [2] = '{default: 0};
  int window_joins [2] = '{default: 0};
  int window_words [2] = '{default: 0};
  int current_tag = 0;
  string problems [$];

  // descriptors joined from the halves of two packets
  bit [127:0] mixed_joins [2][$];

  function automatic void build();
    foreach (table_written[d, a]) begin
      table_written[d][a] = 0;
      table_entry[d][a] = 0;
    end
    flow = new [128];
    foreach (flow[f]) flow[f] = new;
    foreach (lane[l]) lane[l] = new;
    reset();
  endfunction

  // rst_n: everything but the index tables
  function automatic void reset();
    control = 0;
    threshold = '{default: 10};
    held = '{default: 0};
    foreach (seed[d, i]) seed[d][i] = 0;
    foreach (flow[f]) begin
      flow[f].clear_request_side();
      flow[f].clear_response_side();
      flow[f].epoch = 0;
    end
    foreach (lane[l]) lane_restart(l);
    clear_counters();
  endfunction

  // a level that stays after the clear is taken again two cycles later
  function automatic void clear_counters();
    foreach (count_low[n]) begin
      count_low[n] = 0;
      count_high[n] = 0;
    end
    foreach (lane[l]) begin
      mark_low[l] = lane[l].half.size();
      mark_high[l] = lane[l].half.size();
    end
  endfunction

  function automatic void level_seen(int l, int level);
    if (level > mark_low[l]) mark_low[l] = level;
    if (level > mark_high[l]) mark_high[l] = level;
  endfunction

  // the bench lost track of a lane's level
  function automatic void marks_unknown(int l);
    mark_high[l] = 16;
  endfunction

  function automatic void count(int n, int amount = 1);
    if (!uncertain) count_low[n] += amount;
    count_high[n] += amount;
  endfunction

  function automatic void allow(int n, int amount = 1);
    count_high[n] += amount;
  endfunction

  function automatic bit counter_matches(int n, longint value);
    return value >= count_low[n] && value <= count_high[n];
  endfunction

  // lanes and pairing

  // the marks stay, and the flushed words never raise them
  function automatic void lane_restart(int l);
    aligned[l / 2] = 0;
    lane[l].delivered = 0;
    lane[l].half.delete();
    lane[l].half_window.delete();
    lane[l].tag.delete();
    lane[l].droppable.delete();
  endfunction

  // both lanes of a direction delivered their first words earlier, and their
  // windows stand at the sender's state
  function automatic void lanes_aligned(int direction, bit [6:0] window);
    for (int l = 2 * direction; l < 2 * direction + 2; l++) begin
      lane_restart(l);
      lane[l].delivered = 1000;
      lane[l].window = window;
    end
    aligned[direction] = 1;
  endfunction

  // a lane above the threshold with its partner empty loses its oldest words until it is below
  function automatic void lone_lane_drops(int l);
    while (lane[l].half.size() > 0 && lane[l].half.size() >= int'(threshold[l / 2])) begin
      drop_head(lane[l]);
      count(DROPS + l);
    end
  endfunction

  // The discards above the threshold, once the words of one descriptor have arrived. A held
  // direction sheds pairs, and a lane whose partner has no word sheds its head. The bench
  // spaces the words so that every level has settled before the next word.
  function automatic void overload(int direction);
    lane_state zero = lane[2 * direction];
    lane_state one = lane[2 * direction + 1];
    int limit = int'(threshold[direction]);
    forever begin
      int size0 = zero.half.size();
      int size1 = one.half.size();
      if (size0 > 0 && size1 > 0) begin
        if (!held[direction] || zero.half_window[0] != one.half_window[0]) break;
        if (size0 < limit && size1 < limit) break;
        drop_head(zero);
        drop_head(one);
        count(DROPS + 2 * direction);
        count(DROPS + 2 * direction + 1);
      end else if (size0 > 0 && size0 >= limit) begin
        drop_head(zero);
        count(DROPS + 2 * direction);
      end else if (size1 > 0 && size1 >= limit) begin
        drop_head(one);
        count(DROPS + 2 * direction + 1);
      end else break;
    end
  endfunction

  // the held pairs go on in order once the descriptor register takes them again
  function automatic void take_held(int direction);
    held[direction] = 0;
    pair(direction);
  endfunction

  function automatic void set_threshold(int direction, bit [4:0] value);
    threshold[direction] = value;
    overload(direction);
  endfunction

  function automatic void lane_word(int l, bit [63:0] half, bit prbs, int tag, bit droppable);
    lane_state s = lane[l];
    bit predicted;

    // a full FIFO loses the word, and OVERFLOW counts it
    if (s.half.size() >= 16) begin
      count(OVERFLOW + l);
      return;
    end
    count(WORDS + l);
    s.delivered++;
    predicted = s.window[6] ^ s.window[5];
    s.window = {s.window[5:0], prbs};
    if (s.delivered > 7 && predicted != prbs) count(SEQ_ERR + l);
    // the check of the seventh word rests on a window bit from before the reset
    if (s.delivered == 7) allow(SEQ_ERR + l);
    if (trace) $display("word %0d %0d", l, s.window);
    if (s.delivered >= 7) begin
      s.half.push_back(half);
      s.half_window.push_back(s.window);
      s.tag.push_back(tag);
      s.droppable.push_back(droppable);
      level_seen(l, s.half.size());
    end else level_seen(l, 1);
    pair(l / 2);
  endfunction

  function automatic void drop_head(lane_state s);
    void'(s.half.pop_front());
    void'(s.half_window.pop_front());
    void'(s.tag.pop_front());
    void'(s.droppable.pop_front());
  endfunction

  // Equal windows join the heads. Otherwise the lane found behind loses its head, or both
  // lose theirs when neither window reaches the other within 15 words, and the cycle counts
  // one pairing error.
  function automatic void pair(int direction);
    lane_state zero = lane[2 * direction];
    lane_state one = lane[2 * direction + 1];
    while (zero.half.size() > 0 && one.half.size() > 0) begin
      bit [6:0] w0 = zero.half_window[0];
      bit [6:0] w1 = one.half_window[0];
      if (w0 == w1 && held[direction]) break;
      if (w0 == w1) begin
        bit [127:0] d = {one.half[0], zero.half[0]};
        int tag = one.tag[0];
        bit mixed = one.tag[0] != zero.tag[0];
        bit droppable = one.droppable[0] | zero.droppable[0];
        drop_head(zero);
        drop_head(one);
        aligned[direction] = 1;
        if (pairing_off[direction]) window_joins[direction]++;
        else begin
          if (mixed) mixed_joins[direction].push_back(d);
          descriptor(direction, d, tag, droppable);
        end
      end else begin
        bit zero_behind = 0;
        bit one_behind = 0;
        bit [6:0] x;
        x = w0;
        for (int d = 1; d <= 15; d++) begin
          x = prbs_step(x);
          if (x == w1) zero_behind = 1;
        end
        x = w1;
        for (int d = 1; d <= 15; d++) begin
          x = prbs_step(x);
          if (x == w0) one_behind = 1;
        end
        if (zero_behind || !one_behind) begin
          drop_head(zero);
          window_words[direction]++;
        end
        if (!zero_behind) begin
          drop_head(one);
          window_words[direction]++;
        end
        aligned[direction] = 0;
        if (pairing_off[direction]) window_discards[direction]++;
        else count(RQ_PAIR_ERR + direction);
      end
    end
  endfunction

  // classification

  function automatic int lookup(int direction, bit [23:0] qp);
    bit [7:0] address;
    bit [31:0] entry;
    address = plain_hash(qp) ^ seed[direction][bucket_of(qp)];
    if (!control[direction]) return -1;
    if (!table_written[direction][address]) begin
      problems.push_back($sformatf("bench: lookup of unwritten %s table entry 0x%02x (QP 0x%06x)",
                                   direction ? "response" : "request", address, qp));
      return -1;
    end
    entry = table_entry[direction][address];
    if (entry[31] && entry[23:0] == qp && int'(entry[30:24]) < flows) return int'(entry[30:24]);
    return -1;
  endfunction

  function automatic void descriptor(int direction, bit [127:0] d, int tag, bit droppable);
    int f;
    bit [7:0] opcode = d[47:40];
    uncertain = droppable;
    current_tag = tag;
    f = lookup(direction, d[95:72]);
    if (trace)
      $display("model %0.3f ns: %s flow %0d opcode 0x%02x psn 0x%06x syndrome 0x%02x msn %0d", $realtime,
               direction ? "response" : "request", f, opcode, d[71:48], d[38:31], d[30:7]);
    if (f < 0) count(RQ_MISS + direction);
    else if (direction == 0) begin
      int kind = -1;
      if (opcode[7:5] == 0) begin
        case (opcode[4:0])
          5'h00, 5'h06: kind = FIRST;
          5'h01, 5'h07: kind = MIDDLE;
          5'h02, 5'h03, 5'h08, 5'h09: kind = LAST;
          5'h04, 5'h05, 5'h0A, 5'h0B: kind = ONLY;
          default: kind = -1;
        endcase
      end
      if (kind < 0) count(RQ_OTHER);
      else request(f, kind, d[71:48], d[127:96]);
    end else begin
      int kind = -1;
      if (opcode == 8'h11) begin
        case (d[37:36])
          2'b00: kind = ACK;
          2'b01: kind = RNR_NAK;
          2'b11: kind = NAK;
          default: kind = -1;
        endcase
      end
      if (kind < 0) count(RS_OTHER);
      else acknowledge(f, kind, d[71:48], d[30:7], d[127:96]);
    end
    uncertain = 0;
  endfunction

  // message assembly

  function automatic bit enqueue(flow_state s, queue_entry e);
    if (s.entries.size() >= 16) begin
      count(QFULL);
      return 0;
    end
    s.entries.push_back(e);
    if (!e.marker) count(MESSAGES);
    return 1;
  endfunction

  function automatic queue_entry message(bit [23:0] psn, bit [31:0] timestamp, bit [6:0] count, bit gap);
    queue_entry e = new;
    e.marker = 0;
    e.psn = psn;
    e.timestamp = timestamp;
    e.count = count;
    e.gap = gap;
    return e;
  endfunction

  function automatic void request(int f, int kind, bit [23:0] psn, bit [31:0] timestamp);
    flow_state s = flow[f];
    bit [23:0] distance = s.expected - psn;
    if (!s.active) begin
      if (kind == FIRST || kind == ONLY) start_message(s, kind, psn, timestamp, 0);
      else count(IGNORED);
      return;
    end

    // Once an unconfirmed flow has counted 16 starts behind E, a First or Only anywhere but at E
    // and E - 1, which repeats the packet that set E, starts it again as if it were empty. It
    // counts as a retransmission or a gap, and starts no hold.
    if (s.unconfirmed && s.start_count == 16 && distance != 0 && distance != 1 && (kind == FIRST || kind == ONLY)) begin
      if (distance <= 24'h80_0000) count(RETRANS);
      else count(GAPS);
      start_message(s, kind, psn, timestamp, 0);
      return;
    end

    // A PSN half the serial space away counts as behind. A start at E - 1 repeats the packet that
    // set E, so it confirms an unconfirmed flow. Any other start behind E is counted when it is the
    // first or lies ahead of the last start counted, and leaves the open message as it is.
    if (distance != 0 && distance <= 24'h80_0000) begin
      count(RETRANS);
      if (s.unconfirmed && (kind == FIRST || kind == ONLY)) begin
        if (distance == 1) begin
          s.unconfirmed = 0;
          s.start_count = 0;
        end else if (s.start_count == 0 || behind(s.last_counted, psn)) begin
          s.start_count++;
          s.last_counted = psn;
        end
      end
      return;
    end

    // a resynchronizing flow starts over at the next First or Only at or ahead of E, with its gap flag
    if (s.resync) begin
      if (kind == FIRST || kind == ONLY) start_message(s, kind, psn, timestamp, 1);
      else count(IGNORED);
      return;
    end

    if (psn != s.expected) begin
      if (!s.held) begin
        queue_entry e = new;
        s.held = 1;
        s.unconfirmed = 0;
        s.start_count = 0;
        s.epoch++;
        count(GAPS);
        if (s.open) s.open_gap = 1;
        else s.next_gap = 1;
        e.marker = 1;
        e.psn = s.expected;
        e.epoch = s.epoch;
        if (!enqueue(s, e)) resynchronize(s);
      end else count(IGNORED);
      return;
    end

    s.held = 0;
    s.unconfirmed = 0;
    s.start_count = 0;
    s.expected = psn + 1;
    case (kind)
      FIRST: begin
        if (s.open) count(ABANDONED);
        s.open = 1;
        s.open_timestamp = timestamp;
        s.open_count = 1;
        s.open_gap = s.next_gap;
        s.next_gap = 0;
      end
      MIDDLE: begin
        if (s.open) s.open_count = saturate(int'(s.open_count) + 1);
        else count(IGNORED);
      end
      LAST: begin
        if (s.open) begin
          void'(enqueue(s, message(psn, s.open_timestamp, saturate(int'(s.open_count) + 1), s.open_gap)));
          s.open = 0;
        end else count(IGNORED);
      end
      default: begin
        if (s.open) begin
          count(ABANDONED);
          s.open = 0;
        end
        void'(enqueue(s, message(psn, timestamp, 1, s.next_gap)));
        s.next_gap = 0;
      end
    endcase
  endfunction

  // a First or Only that an empty, resynchronizing or unconfirmed flow starts from
  function automatic void start_message(flow_state s, int kind, bit [23:0] psn, bit [31:0] timestamp, bit gap);
    if (s.open) count(ABANDONED);
    s.open = 0;
    s.active = 1;
    s.held = 0;
    s.resync = 0;
    s.unconfirmed = 1;
    s.start_count = 0;
    s.next_gap = 0;
    s.expected = psn + 1;
    if (kind == FIRST) begin
      s.open = 1;
      s.open_timestamp = timestamp;
      s.open_count = 1;
      s.open_gap = gap;
    end else void'(enqueue(s, message(psn, timestamp, 1, gap)));
  endfunction

  // retirement

  function automatic void acknowledge(int f, int kind, bit [23:0] psn, bit [23:0] msn, bit [31:0] timestamp);
    flow_state s = flow[f];
    bit [23:0] covered = kind == ACK ? psn : psn - 1;
    int retired = 0;
    int messages = 0;
    bit first = 1;
    transfer t = null;
    bit context_wrong = 0;
    count(kind == ACK ? ACKS : NAKS);

    // a stale acknowledgement that reaches the head entry shows that the context is wrong
    if (s.context_valid && behind(covered, s.context_psn)) begin
      if (!retires_head(s, covered)) begin
        count(STALE);
        return;
      end
      context_wrong = 1;
    end
    while (retires_head(s, covered)) begin
      queue_entry e = s.entries.pop_front();
      if (retired % 4 == 0) begin
        if (t != null) offer(t, first);
        t = new;
        t.ack = current_tag;
      end
      retired++;
      if (e.marker) begin
        if (s.held && s.epoch == e.epoch) resynchronize(s);
      end else if (at_or_behind(e.psn, covered)) begin
        t.data[t.records] = {timestamp - e.timestamp, 7'(f), e.count, e.gap, 2'(kind), e.psn[14:0]};
        t.records++;
        messages++;
        count(RECORDS);
      end
    end
    if (t != null) offer(t, first);
    if (s.context_valid && !context_wrong && msn - s.context_msn != 24'(messages)) count(MSN_ERR);
    s.context_valid = 1;
    s.context_psn = covered;
    s.context_msn = msn;
  endfunction

  // The head entry is covered, or passed over because the entry queued right after it is. A
  // message passed over gives no record.
  function automatic bit retires_head(flow_state s, bit [23:0] covered);
    if (s.entries.size() == 0) return 0;
    if (at_or_behind(s.entries[0].psn, covered)) return 1;
    return s.entries.size() > 1 && at_or_behind(s.entries[1].psn, covered);
  endfunction

  // a retirement cycle that gave no record makes no transfer
  function automatic void offer(transfer t, inout bit first);
    if (t.records == 0) return;
    t.first = first;
    first = 0;
    expected.push_back(t);
  endfunction

  // The gap flag of the hold stays for the next message, which a response-table write can let the
  // flow take at E.
  function automatic void resynchronize(flow_state s);
    s.resync = 1;
    s.held = 0;
  endfunction

  // registers

  function automatic bit mapped(bit [11:0] address);
    bit [11:0] a = {address[11:2], 2'b00};
    if (a <= 12'h018) return 1;
    if (a >= 12'h040 && a < 12'h040 + 4 * COUNTERS) return 1;
    if (a >= 12'h100 && a < 12'h300) return 1;
    if (a >= 12'h400) return a < 12'hC00;
    return 0;
  endfunction

  // a write that completed without error
  function automatic void register_write(bit [11:0] address, bit [31:0] value);
    bit [11:0] a = {address[11:2], 2'b00};
    if (a == 12'h004) begin
      control = value[3:0];
      if (value[8]) clear_counters();
    end else if (a == 12'h010) set_threshold(0, value[4:0]);
    else if (a == 12'h014) set_threshold(1, value[4:0]);
    else if (a >= 12'h100 && a < 12'h200) seed[0][(a - 12'h100) >> 2] = value[7:0];
    else if (a >= 12'h200 && a < 12'h300) seed[1][(a - 12'h200) >> 2] = value[7:0];
    else if (a >= 12'h400 && a < 12'h800) table_write(0, (a - 12'h400) >> 2, value);
    else if (a >= 12'h800 && a < 12'hC00) table_write(1, (a - 12'h800) >> 2, value);
  endfunction

  function automatic void table_write(int direction, int index, bit [31:0] value);
    int f = int'(value[30:24]);
    table_entry[direction][index] = value;
    table_written[direction][index] = 1;
    if (f < flows) begin
      if (direction == 0) flow[f].clear_request_side();
      else flow[f].clear_response_side();
    end
  endfunction

  // the value a read must return, where the model knows it
  function automatic bit read_value(bit [11:0] address, output bit [31:0] value);
    bit [11:0] a = {address[11:2], 2'b00};
    value = 0;
    if (a == 12'h000) value = ID_VALUE;
    else if (a == 12'h004) value = {28'd0, control};
    else if (a == 12'h00C) value = 32'(flows);
    else if (a == 12'h010) value = {27'd0, threshold[0]};
    else if (a == 12'h014) value = {27'd0, threshold[1]};
    else if (a >= 12'h100 && a < 12'h200) value = {24'd0, seed[0][(a - 12'h100) >> 2]};
    else if (a >= 12'h200 && a < 12'h300) value = {24'd0, seed[1][(a - 12'h200) >> 2]};
    else if (a >= 12'h400 && a < 12'h800) begin
      value = table_entry[0][(a - 12'h400) >> 2];
      return table_written[0][(a - 12'h400) >> 2];
    end else if (a >= 12'h800 && a < 12'hC00) begin
      value = table_entry[1][(a - 12'h800) >> 2];
      return table_written[1][(a - 12'h800) >> 2];
    end else return 0;
    return 1;
  endfunction

endmodule
