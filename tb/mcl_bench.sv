`timescale 1ns/1ps

package mcl_bench;

  // counter numbers (register 0x040 + 4n)
  localparam int WORDS = 0;
  localparam int SEQ_ERR = 4;
  localparam int DROPS = 8;
  localparam int OVERFLOW = 12;
  localparam int RQ_PAIR_ERR = 16;
  localparam int RS_PAIR_ERR = 17;
  localparam int RQ_MISS = 18;
  localparam int RS_MISS = 19;
  localparam int RQ_OTHER = 20;
  localparam int RS_OTHER = 21;
  localparam int MESSAGES = 22;
  localparam int GAPS = 23;
  localparam int RETRANS = 24;
  localparam int IGNORED = 25;
  localparam int ABANDONED = 26;
  localparam int QFULL = 27;
  localparam int ACKS = 28;
  localparam int NAKS = 29;
  localparam int STALE = 30;
  localparam int MSN_ERR = 31;
  localparam int RECORDS = 32;
  localparam int STALL = 33;
  localparam int COUNTERS = 34;

  localparam bit [31:0] ID_VALUE = 32'h4D43_4C31;

  // request kinds
  localparam int FIRST = 0;
  localparam int MIDDLE = 1;
  localparam int LAST = 2;
  localparam int ONLY = 3;

  // acknowledgement kinds, as in the record
  localparam int ACK = 1;
  localparam int NAK = 2;
  localparam int RNR_NAK = 3;

  function automatic string counter_name(int n);
    string lanes[4] = '{"fa0", "fa1", "fb0", "fb1"};
    if (n < 4) return {"WORDS.", lanes[n]};
    if (n < 8) return {"SEQ_ERR.", lanes[n - 4]};
    if (n < 12) return {"DROPS.", lanes[n - 8]};
    if (n < 16) return {"OVERFLOW.", lanes[n - 12]};
    case (n)
      RQ_PAIR_ERR: return "RQ_PAIR_ERR";
      RS_PAIR_ERR: return "RS_PAIR_ERR";
      RQ_MISS: return "RQ_MISS";
      RS_MISS: return "RS_MISS";
      RQ_OTHER: return "RQ_OTHER";
      RS_OTHER: return "RS_OTHER";
      MESSAGES: return "MESSAGES";
      GAPS: return "GAPS";
      RETRANS: return "RETRANS";
      IGNORED: return "IGNORED";
      ABANDONED: return "ABANDONED";
      QFULL: return "QFULL";
      ACKS: return "ACKS";
      NAKS: return "NAKS";
      STALE: return "STALE";
      MSN_ERR: return "MSN_ERR";
      RECORDS: return "RECORDS";
      STALL: return "STALL";
      default: return $sformatf("counter%0d", n);
    endcase
  endfunction

  // 24-bit serial order
  function automatic bit behind(bit [23:0] a, bit [23:0] b);
    bit [23:0] distance;
    distance = b - a;
    return distance != 0 && distance < 24'h80_0000;
  endfunction

  function automatic bit at_or_behind(bit [23:0] a, bit [23:0] b);
    return a == b || behind(a, b);
  endfunction

  function automatic bit [6:0] prbs_step(bit [6:0] window);
    return {window[5:0], window[6] ^ window[5]};
  endfunction

  function automatic bit [5:0] bucket_of(bit [23:0] qp);
    return qp[13:8] ^ qp[19:14] ^ {2'b00, qp[23:20]};
  endfunction

  function automatic bit [7:0] plain_hash(bit [23:0] qp);
    return qp[7:0] ^ qp[15:8] ^ qp[23:16];
  endfunction

  function automatic bit [6:0] saturate(int count);
    return count > 127 ? 7'd127 : 7'(count);
  endfunction

  // the records of one retirement cycle
  class transfer;
    int records;
    bit [63:0] data [4];
    int ack;
    bit first;
    bit optional;
  endclass

  // BTH opcodes
  localparam bit [7:0] SEND_FIRST = 8'h00;
  localparam bit [7:0] SEND_MIDDLE = 8'h01;
  localparam bit [7:0] SEND_LAST = 8'h02;
  localparam bit [7:0] SEND_LAST_IMM = 8'h03;
  localparam bit [7:0] SEND_ONLY = 8'h04;
  localparam bit [7:0] SEND_ONLY_IMM = 8'h05;
  localparam bit [7:0] WRITE_FIRST = 8'h06;
  localparam bit [7:0] WRITE_MIDDLE = 8'h07;
  localparam bit [7:0] WRITE_LAST = 8'h08;
  localparam bit [7:0] WRITE_LAST_IMM = 8'h09;
  localparam bit [7:0] WRITE_ONLY = 8'h0A;
  localparam bit [7:0] WRITE_ONLY_IMM = 8'h0B;
  localparam bit [7:0] ACKNOWLEDGE = 8'h11;

  // AETH syndromes (bits 6:5 select the kind)
  localparam bit [7:0] SYNDROME_ACK = 8'h1F;
  localparam bit [7:0] SYNDROME_RNR = 8'h2C;
  localparam bit [7:0] SYNDROME_NAK = 8'h60;

  function automatic bit [127:0] make_descriptor(bit [31:0] timestamp, bit [23:0] qp, bit [23:0] psn,
                                                 bit [7:0] opcode, bit ack_request, bit [7:0] syndrome,
                                                 bit [23:0] msn);
    bit [6:0] reserved = 7'($urandom);
    return {timestamp, qp, psn, opcode, ack_request, syndrome, msn, reserved};
  endfunction

  function automatic bit [7:0] request_opcode(int kind, bit write, bit immediate);
    case (kind)
      FIRST: return write ? WRITE_FIRST : SEND_FIRST;
      MIDDLE: return write ? WRITE_MIDDLE : SEND_MIDDLE;
      LAST: return write ? (immediate ? WRITE_LAST_IMM : WRITE_LAST) : (immediate ? SEND_LAST_IMM : SEND_LAST);
      default: return write ? (immediate ? WRITE_ONLY_IMM : WRITE_ONLY) : (immediate ? SEND_ONLY_IMM : SEND_ONLY);
    endcase
  endfunction

  function automatic bit [7:0] ack_syndrome(int kind);
    case (kind)
      NAK: return SYNDROME_NAK | 8'(2 * $urandom_range(0, 2));
      RNR_NAK: return SYNDROME_RNR;
      default: return SYNDROME_ACK;
    endcase
  endfunction

  // table addresses of a set of QPs under a set of seeds
  function automatic bit [7:0] table_address(bit [23:0] qp, bit [7:0] seeds [64]);
    return plain_hash(qp) ^ seeds[bucket_of(qp)];
  endfunction

  // Seeds are chosen bucket by bucket, largest bucket first, so that every QP of the
  // set lands on its own address. Two QPs with equal bucket and equal plain hash can't
  // be separated, and the search then fails.
  function automatic bit seed_search(bit [23:0] qps [$], output bit [7:0] seeds [64]);
    int members [64][$];
    int order [$];
    bit used [256];
    foreach (seeds[b]) seeds[b] = 0;
    foreach (used[a]) used[a] = 0;
    foreach (qps[i]) members[bucket_of(qps[i])].push_back(i);
    for (int b = 0; b < 64; b++) if (members[b].size() > 0) order.push_back(b);
    order.sort() with (-members[item].size());
    foreach (order[k]) begin
      int b = order[k];
      int start = $urandom_range(0, 255);
      bit found = 0;
      for (int n = 0; n < 256 && !found; n++) begin
        bit [7:0] s = 8'(start + n);
        bit clash = 0;
        bit taken [256];
        foreach (taken[a]) taken[a] = 0;
        foreach (members[b][m]) begin
          bit [7:0] a = plain_hash(qps[members[b][m]]) ^ s;
          if (used[a] || taken[a]) clash = 1;
          taken[a] = 1;
        end
        if (!clash) begin
          found = 1;
          seeds[b] = s;
          foreach (members[b][m]) used[plain_hash(qps[members[b][m]]) ^ s] = 1;
        end
      end
      if (!found) return 0;
    end
    return 1;
  endfunction

  // a QP with the bucket and plain hash of another, so both take one table entry under any seeds
  function automatic bit [23:0] same_address_qp(bit [23:0] qp);
    bit [23:0] delta;
    do begin
      delta = 24'($urandom);
      delta[13:8] = delta[19:14] ^ {2'b00, delta[23:20]};
      delta[7:0] = delta[15:8] ^ delta[23:16];
    end while (delta == 0 || (qp ^ delta) == 24'hFFFFFF);
    return qp ^ delta;
  endfunction

  // QPs with distinct (bucket, plain hash) pairs, away from existing ones
  function automatic bit [23:0] fresh_qp(bit [23:0] taken [$]);
    bit [23:0] qp;
    bit clash;
    do begin
      qp = 24'($urandom);
      clash = qp == 24'hFFFFFF;
      foreach (taken[i])
        if (bucket_of(taken[i]) == bucket_of(qp) && plain_hash(taken[i]) == plain_hash(qp)) clash = 1;
    end while (clash);
    return qp;
  endfunction

  // groups of four QPs with one plain hash in four buckets: without seeds they share an address
  function automatic void colliding_qps(int count, output bit [23:0] qps [$]);
    qps.delete();
    while (qps.size() < count) begin
      bit [23:0] base = fresh_qp(qps);
      bit [23:0] group [$];
      group.push_back(base);
      for (int tries = 0; tries < 200 && group.size() < 4; tries++) begin
        bit [7:0] mask = 8'($urandom_range(1, 255));
        bit [23:0] qp = base ^ {mask, mask, 8'h00};
        bit clash = 0;
        foreach (group[g]) if (bucket_of(group[g]) == bucket_of(qp)) clash = 1;
        foreach (qps[i]) if (bucket_of(qps[i]) == bucket_of(qp) && plain_hash(qps[i]) == plain_hash(qp)) clash = 1;
        if (!clash) group.push_back(qp);
      end
      foreach (group[g]) if (qps.size() < count) qps.push_back(group[g]);
    end
  endfunction

  // one descriptor for the lanes of a direction, with the faults to inject on them
  class send_item;
    bit [127:0] descriptor;
    bit idle;
    bit stamp = 1;
    bit droppable;
    int lose_lane = -1;
    int extra_lane = -1;
    int flip_lane = -1;
    bit unmodeled;
    int extra_cycles;
    int tag;
  endclass

  class apb_request;
    bit write;
    bit [11:0] address;
    bit [31:0] wdata;
    bit check;
    bit [31:0] rdata;
    bit error;
    bit abandoned;
    real duration_ns;
    bit done;
  endclass

  class request_packet;
    bit [23:0] psn;
    bit [7:0] opcode;
  endclass

  // One watched connection seen from both ends: the requester sends messages and resends
  // from a PSN after a NAK or a timeout, the responder acknowledges completed messages.
  // The sequence tracks what has been launched on the lanes.
  class flow_agent;
    int flow;
    bit [23:0] request_qp;
    bit [23:0] response_qp;

    bit [23:0] next_psn;
    int left;
    int length;
    bit write;
    request_packet history [$];
    bit resending;
    bit [23:0] resend_psn;

    // completed messages not yet acknowledged
    bit [23:0] done_psn [$];
    real done_ns [$];
    real last_launch_ns;

    bit acked_valid;
    bit [23:0] acked;
    bit [23:0] msn;

    // queue entries certainly present at the engine: completed messages less those retired by
    // acknowledgements launched longer ago than the response path can take
    int queued;
    int retired;
    real ack_ns [$];
    int ack_messages [$];
    int coalesce;

    // a flow that scripted traffic owns for a while takes no generated traffic
    bit parked;

    function new(int f, bit [23:0] rq, bit [23:0] rs);
      flow = f;
      request_qp = rq;
      response_qp = rs;
      next_psn = 24'($urandom);
      if ($urandom_range(0, 3) == 0) next_psn = 24'hFFFFFF - 24'($urandom_range(0, 40));
      coalesce = $urandom_range(1, 6);
      last_launch_ns = -1000;
    endfunction

    function int occupancy(real now, real settle_ns);
      while (ack_ns.size() > 0 && ack_ns[0] + settle_ns < now) begin
        retired += ack_messages[0];
        void'(ack_ns.pop_front());
        void'(ack_messages.pop_front());
      end
      return queued - retired;
    endfunction

    function bit can_send(real now, real settle_ns);
      if (parked) return 0;
      if (resending) return 1;
      if (left > 1) return 1;
      return occupancy(now, settle_ns) < 15;
    endfunction

    // the next request packet: a resend, or the next packet of the open or a new message
    function request_packet next_request(real now, int max_length);
      request_packet p = new;
      last_launch_ns = now;
      if (resending) begin
        foreach (history[i]) if (history[i].psn == resend_psn) p.opcode = history[i].opcode;
        p.psn = resend_psn;
        resend_psn++;
        if (resend_psn == next_psn) resending = 0;
        return p;
      end
      if (left == 0) begin
        int pick = $urandom_range(0, 99);
        if (pick < 45 || max_length == 1) length = 1;
        else if (pick < 80) length = $urandom_range(2, 4);
        else if (pick < 97) length = $urandom_range(5, 16);
        else length = $urandom_range(17, 40);
        if (length > max_length) length = max_length;
        left = length;
        write = $urandom_range(0, 1);
      end
      if (length == 1) p.opcode = request_opcode(ONLY, write, $urandom_range(0, 3) == 0);
      else if (left == length) p.opcode = request_opcode(FIRST, write, 0);
      else if (left == 1) p.opcode = request_opcode(LAST, write, $urandom_range(0, 3) == 0);
      else p.opcode = request_opcode(MIDDLE, write, 0);
      p.psn = next_psn;
      next_psn++;
      left--;
      history.push_back(p);
      if (left == 0) begin
        done_psn.push_back(p.psn);
        done_ns.push_back(now);
        queued++;
      end
      return p;
    endfunction

    function int ackable(real now, real margin_ns);
      int k = 0;
      if (parked) return 0;
      foreach (done_ns[i]) if (done_ns[i] + margin_ns < now) k++;
      return k;
    endfunction

    // acknowledge the k oldest completed messages; a NAK kind sends the requester back
    // to the PSN after them
    function void acknowledge(real now, int k, int kind, output bit [23:0] psn, output bit [23:0] msn_out);
      bit [23:0] covered = done_psn[k - 1];
      for (int i = 0; i < k; i++) begin
        void'(done_psn.pop_front());
        void'(done_ns.pop_front());
      end
      msn += 24'(k);
      msn_out = msn;
      acked = covered;
      acked_valid = 1;
      ack_ns.push_back(now);
      ack_messages.push_back(k);
      while (history.size() > 0 && at_or_behind(history[0].psn, covered)) void'(history.pop_front());
      psn = kind == ACK ? covered : covered + 1;
      if (kind != ACK && history.size() > 0) begin
        resending = 1;
        resend_psn = covered + 1;
      end
    endfunction

    // requester timeout: resend everything not yet acknowledged
    function void timeout();
      if (history.size() == 0) return;
      resending = 1;
      resend_psn = history[0].psn;
    endfunction
  endclass


  localparam int SCRIPT = 0;
  localparam int WORKLOAD = 1;
  localparam int RATE = 2;

  // the sources of both directions: scripted descriptors, fillers, and the generated workload
  class lane_traffic;
    send_item script [2][$];
    int mode [2];
    bit fillers [2];
    bit [23:0] filler_qp [2][$];

    function send_item next(int d);
      send_item item = null;
      if (script[d].size() > 0) begin
        item = script[d].pop_front();
        if (item.idle) return null;
      end else if (mode[d] == WORKLOAD) item = d ? workload_response() : workload_request();
      else if (mode[d] == RATE) item = d ? rate_response() : rate_request();
      else if (fillers[d]) item = filler(d);
      return item;
    endfunction

    function bit busy(int d);
      return script[d].size() > 0;
    endfunction

    function send_item filler(int d);
      send_item item = new;
      bit [7:0] opcode = d ? ACKNOWLEDGE : 8'($urandom_range(0, 11));
      item.descriptor = make_descriptor(0, filler_qp[d][$urandom_range(0, filler_qp[d].size() - 1)], 24'($urandom),
                                        opcode, 1'($urandom), 8'($urandom), 24'($urandom));
      item.extra_cycles = -1;
      return item;
    endfunction

    // traffic

    flow_agent agent [$];
    real ack_margin_ns = 30;
    real settle_ns = 200;
    real response_budget;
    int max_ack_messages = 12;
    int max_message_length = 40;
    int request_load_percent = 90;
    int nak_percent = 5;
    int rnr_percent = 3;
    int odd_ack_percent = 4;
    int timeout_permille = 2;
    int chain_flow = -1;
    int timed_acks;

    function send_item request_item(flow_agent a, bit [7:0] opcode, bit [23:0] psn);
      send_item item = new;
      item.descriptor = make_descriptor(0, a.request_qp, psn, opcode, 1'($urandom), 8'($urandom), 24'($urandom));
      item.extra_cycles = -1;
      return item;
    endfunction

    function send_item ack_item(flow_agent a, int kind, bit [23:0] psn, bit [23:0] msn);
      send_item item = new;
      item.descriptor = make_descriptor(0, a.response_qp, psn, ACKNOWLEDGE, 0, ack_syndrome(kind), msn);
      item.extra_cycles = -1;
      return item;
    endfunction

    function send_item workload_request();
      int pick [$];
      flow_agent a;
      request_packet p;
      real now = $realtime;
      if ($urandom_range(0, 99) >= request_load_percent) return null;
      if ($urandom_range(0, 999) < timeout_permille) agent[$urandom_range(0, agent.size() - 1)].timeout();
      foreach (agent[i]) if (agent[i].can_send(now, settle_ns)) pick.push_back(i);
      if (pick.size() == 0) return null;
      a = agent[pick[$urandom_range(0, pick.size() - 1)]];
      p = a.next_request(now, max_message_length);
      return request_item(a, p.opcode, p.psn);
    endfunction

    // an acknowledgement that retires nothing: a duplicate of the last one, or a stale one
    function send_item odd_ack();
      int pick [$];
      flow_agent a;
      foreach (agent[i]) if (agent[i].acked_valid && !agent[i].parked) pick.push_back(i);
      if (pick.size() == 0) return null;
      a = agent[pick[$urandom_range(0, pick.size() - 1)]];
      if ($urandom_range(0, 1)) return ack_item(a, ACK, a.acked, a.msn);
      return ack_item(a, $urandom_range(0, 3) == 0 ? NAK : ACK, a.acked - 24'($urandom_range(2, 9)), a.msn);
    endfunction

    function send_item workload_response();
      int pick [$];
      flow_agent a;
      int k;
      int kind;
      int cost;
      bit [23:0] psn;
      bit [23:0] msn;
      real now = $realtime;
      response_budget += 0.75;
      if (response_budget > 6) response_budget = 6;
      foreach (agent[i]) begin
        int ready = agent[i].ackable(now, ack_margin_ns);
        if (ready > 0 && (ready >= agent[i].coalesce || agent[i].done_ns[0] + 300 < now)) pick.push_back(i);
      end
      if (pick.size() == 0 || $urandom_range(0, 99) < odd_ack_percent) begin
        if (response_budget < 1 || $urandom_range(0, 99) >= odd_ack_percent) return null;
        response_budget -= 1;
        return odd_ack();
      end
      a = agent[pick[$urandom_range(0, pick.size() - 1)]];
      k = a.ackable(now, ack_margin_ns);
      if (k > max_ack_messages) k = max_ack_messages;
      cost = (k + 3) / 4;
      if (response_budget < cost) return null;
      response_budget -= cost;
      kind = ACK;
      if ($urandom_range(0, 99) < nak_percent) kind = NAK;
      else if ($urandom_range(0, 99) < rnr_percent) kind = RNR_NAK;
      a.acknowledge(now, k, kind, psn, msn);
      a.coalesce = $urandom_range(1, 6);
      return ack_item(a, kind, psn, msn);
    endfunction

    function send_item rate_request();
      int pick [$];
      flow_agent a;
      request_packet p;
      real now = $realtime;
      foreach (agent[i]) if (agent[i].can_send(now, settle_ns)) pick.push_back(i);
      if (pick.size() == 0) return filler(0);
      a = agent[pick[$urandom_range(0, pick.size() - 1)]];
      p = a.next_request(now, 3);
      return request_item(a, p.opcode, p.psn);
    endfunction

    // every slot carries an acknowledgement of at most four messages; a flow with more than
    // four ready gets a second one in the next slot
    function send_item rate_response();
      int pick [$];
      flow_agent a;
      int k;
      int ready;
      int kind = ACK;
      bit [23:0] psn;
      bit [23:0] msn;
      send_item item;
      real now = $realtime;
      if (chain_flow >= 0 && agent[chain_flow].ackable(now, ack_margin_ns) > 0) a = agent[chain_flow];
      else begin
        foreach (agent[i]) if (agent[i].ackable(now, ack_margin_ns) > 0) pick.push_back(i);
        if (pick.size() == 0) begin
          item = odd_ack();
          return item == null ? filler(1) : item;
        end
        a = agent[pick[$urandom_range(0, pick.size() - 1)]];
      end
      chain_flow = -1;
      ready = a.ackable(now, ack_margin_ns);
      k = $urandom_range(1, ready < 4 ? ready : 4);
      if (ready > 4 && $urandom_range(0, 1)) begin
        k = 4;
        chain_flow = a.flow;
      end
      if ($urandom_range(0, 99) < 3) kind = NAK;
      else if ($urandom_range(0, 99) < 2) kind = RNR_NAK;
      a.acknowledge(now, k, kind, psn, msn);
      item = ack_item(a, kind, psn, msn);
      item.extra_cycles = 0;
      timed_acks++;
      return item;
    endfunction

    // scripted traffic

    function void rq(int f, int kind, bit [23:0] psn);
      script[0].push_back(request_item(agent[f], request_opcode(kind, 1'($urandom), 1'($urandom)), psn));
    endfunction

    function void rs(int f, int kind, bit [23:0] psn, bit [23:0] msn, int extra = -1);
      send_item item = ack_item(agent[f], kind, psn, msn);
      item.extra_cycles = extra;
      script[1].push_back(item);
    endfunction

    function void pause(int d, int slots);
      for (int i = 0; i < slots; i++) begin
        send_item item = new;
        item.idle = 1;
        script[d].push_back(item);
      end
    endfunction

    function void send_raw(int d, bit [127:0] descriptor);
      send_item item = new;
      item.descriptor = descriptor;
      item.extra_cycles = -1;
      script[d].push_back(item);
    endfunction

    function void renew_agents();
      flow_agent fresh [$];
      foreach (agent[f]) begin
        flow_agent a = new(f, agent[f].request_qp, agent[f].response_qp);
        fresh.push_back(a);
      end
      agent = fresh;
      chain_flow = -1;
    endfunction

    function void fillers_then(int d, int count);
      for (int i = 0; i < count; i++) script[d].push_back(filler(d));
    endfunction

    // fillers with idle lane periods between them, for a core slower than the lanes
    function void sparse_fillers(int d, int count, int gap);
      for (int i = 0; i < count; i++) begin
        script[d].push_back(filler(d));
        pause(d, gap);
      end
    endfunction

    function void fault_item(int d, int lane, int kind);
      send_item item = filler(d);
      case (kind)
        0: item.lose_lane = lane;
        1: item.extra_lane = lane;
        default: item.flip_lane = lane;
      endcase
      script[d].push_back(item);
    endfunction
  endclass

endpackage
