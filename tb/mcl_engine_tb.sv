`timescale 1ns/1ps

module mcl_engine_tb;

  import mcl_bench::*;

  logic core_clk;
  logic rst_n;
  wire fa0_clk;
  wire fa1_clk;
  wire fb0_clk;
  wire fb1_clk;
  wire [31:0] fa0_data;
  wire [31:0] fa1_data;
  wire [31:0] fb0_data;
  wire [31:0] fb1_data;
  wire fa0_frame;
  wire fa1_frame;
  wire fb0_frame;
  wire fb1_frame;
  wire rec_valid;
  logic rec_ready;
  wire [3:0] rec_mask;
  wire [255:0] rec_data;
  logic apb_clk;
  logic apb_rst_n;
  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  logic scan_en;
  logic test_mode;
  logic [12:0] scan_in;
  wire [12:0] scan_out;

  mcl_lane_driver u_fa0 (.clk(fa0_clk), .data(fa0_data), .frame(fa0_frame));
  mcl_lane_driver u_fa1 (.clk(fa1_clk), .data(fa1_data), .frame(fa1_frame));
  mcl_lane_driver u_fb0 (.clk(fb0_clk), .data(fb0_data), .frame(fb0_frame));
  mcl_lane_driver u_fb1 (.clk(fb1_clk), .data(fb1_data), .frame(fb1_frame));

  mcl_model u_model ();

  mcl_engine dut (
    .core_clk(core_clk),
    .rst_n(rst_n),
    .fa0_clk(fa0_clk),
    .fa0_data(fa0_data),
    .fa0_frame(fa0_frame),
    .fa1_clk(fa1_clk),
    .fa1_data(fa1_data),
    .fa1_frame(fa1_frame),
    .fb0_clk(fb0_clk),
    .fb0_data(fb0_data),
    .fb0_frame(fb0_frame),
    .fb1_clk(fb1_clk),
    .fb1_data(fb1_data),
    .fb1_frame(fb1_frame),
    .rec_valid(rec_valid),
    .rec_ready(rec_ready),
    .rec_mask(rec_mask),
    .rec_data(rec_data),
    .apb_clk(apb_clk),
    .apb_rst_n(apb_rst_n),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  string test = "workload";
  int seed = 1;
  int core_period_ps = 941;
  int lane_period_ps = 1250;
  int errors = 0;

  function automatic void fail(string reason);
    errors++;
    if (errors <= 40) $display("BENCH FAIL %0.3f ns: %s", $realtime, reason);
  endfunction

  function automatic real core_ns();
    return core_period_ps / 1000.0;
  endfunction

  function automatic real lane_ns();
    return lane_period_ps / 1000.0;
  endfunction

  // clocks

  bit core_clock_on = 0;
  longint cycle = 0;
  longint start_cycle = 0;

  initial begin
    core_clk = 0;
    apb_clk = 0;
  end

  always begin
    wait (core_clock_on);
    #((core_period_ps / 2) / 1000.0);
    core_clk = 1;
    #((core_period_ps - core_period_ps / 2) / 1000.0);
    core_clk = 0;
  end

  always #5 apb_clk = ~apb_clk;

  always @(posedge core_clk) cycle++;

  // lanes of one direction in phase deliver each descriptor's two words in one core cycle
  bit lanes_in_phase = 0;

  task automatic start_lanes(int period_ps);
    int phase_a = $urandom_range(0, period_ps - 1);
    int phase_b = $urandom_range(0, period_ps - 1);
    lane_period_ps = period_ps;
    // mesochronous pairs: one period, a fixed offset between the two lanes
    fork
      u_fa0.start(period_ps, phase_a);
      u_fa1.start(period_ps, phase_a + (lanes_in_phase ? 0 : $urandom_range(100, period_ps - 100)));
      u_fb0.start(period_ps, phase_b);
      u_fb1.start(period_ps, phase_b + (lanes_in_phase ? 0 : $urandom_range(100, period_ps - 100)));
    join_none
  endtask

  // record sink

  int ready_low_percent = 0;
  int ready_burst_max = 16;
  bit ready_hold_low = 0;
  int burst_left = 0;

  always @(posedge core_clk) begin
    #0.2;
    if (ready_hold_low) rec_ready = 0;
    else if (burst_left > 0) begin
      burst_left--;
      rec_ready = 0;
    end else if (ready_low_percent > 0 && $urandom_range(0, 99) < ready_low_percent) begin
      burst_left = $urandom_range(0, ready_burst_max - 1);
      rec_ready = 0;
    end else rec_ready = 1;
  end

  bit monitor_on = 0;
  bit held_pending = 0;
  logic [3:0] held_mask = 0;
  logic [255:0] held_data = 0;
  bit offered = 0;
  real offer_ns = 0.0;
  real last_sample_ns = 0.0;
  int reset_edges = 0;
  int stall_count = 0;
  int taken_records = 0;
  int taken_transfers = 0;
  int extra_of [int];
  real latency_worst_cycles = 0.0;
  int latency_checked = 0;
  bit logging_transfers = 0;
  longint transfer_cycles [$];
  bit logging_records = 0;
  bit [63:0] record_log [$];
  int valid_at_reset = 0;

  function automatic string record_text(bit [63:0] r);
    return $sformatf("{latency %0d flow %0d count %0d gap %0d kind %0d psn 0x%04x}", r[63:32], r[31:25],
                     r[24:18], r[17], r[16:15], r[14:0]);
  endfunction

  function automatic string transfer_text(transfer t);
    string s = "";
    if (t == null) return "none";
    for (int i = 0; i < t.records; i++) s = {s, " ", record_text(t.data[i])};
    return s;
  endfunction

  function automatic bit same(transfer t, bit [63:0] got [$]);
    if (got.size() != t.records) return 0;
    foreach (got[i]) if (got[i] != t.data[i]) return 0;
    return 1;
  endfunction

  // the later of the two rising lane edges that sample beat B of an acknowledgement's words
  function automatic real ack_edge_ns(int tag);
    real first = u_fb0.launch_time(tag);
    real second = u_fb1.launch_time(tag);
    return (first > second ? first : second) + lane_ns();
  endfunction

  function automatic void take_transfer();
    bit [63:0] got [$];
    transfer t;
    string text = "";
    for (int i = 0; i < 4; i++) begin
      if (rec_mask[i]) begin
        got.push_back(rec_data[64 * i +: 64]);
        text = {text, " ", record_text(rec_data[64 * i +: 64])};
      end else if (rec_data[64 * i +: 64] != 0) fail($sformatf("record slot %0d outside rec_mask 0x%x is not zero", i, rec_mask));
    end
    taken_transfers++;
    taken_records += got.size();
    if (logging_transfers) transfer_cycles.push_back(cycle);
    if (logging_records) foreach (got[i]) record_log.push_back(got[i]);
    if (got.size() == 0) fail("transfer offered with an empty rec_mask");
    else if (rec_mask != 4'(15 >> (4 - got.size()))) fail($sformatf("rec_mask 0x%x is not packed from record 0", rec_mask));
    while (u_model.expected.size() > 1 && u_model.expected[0].optional && !same(u_model.expected[0], got))
      void'(u_model.expected.pop_front());
    if (u_model.expected.size() == 0) begin
      fail($sformatf("unexpected transfer:%s", text));
      return;
    end
    t = u_model.expected.pop_front();
    if (!same(t, got)) begin
      fail($sformatf("transfer mismatch: seen%s, model expects%s", text, transfer_text(t)));
      return;
    end
    if (t.first && extra_of.exists(t.ack)) begin
      real latency = offer_ns - ack_edge_ns(t.ack);
      real bound = lane_ns() + (14 + extra_of[t.ack]) * core_ns();
      real cycles = latency / core_ns();
      latency_checked++;
      if (cycles > latency_worst_cycles) latency_worst_cycles = cycles;
      if (latency > bound + 0.001)
        fail($sformatf("acknowledgement offered %0.3f ns after its lane edge, bound %0.3f ns (one lane period and %0d core cycles)",
                       latency, bound, 14 + extra_of[t.ack]));
    end
  endfunction

  always @(posedge core_clk) begin : monitor
    if (!monitor_on) begin
    end else if (!rst_n) begin
      // rec_valid must be low from the third edge after rst_n falls, seen here at the fourth
      reset_edges++;
      if (reset_edges == 1 && rec_valid) valid_at_reset++;
      if (reset_edges >= 4 && rec_valid) fail("rec_valid high from the third core_clk edge after rst_n fell");
      held_pending = 0;
      offered = 0;
      stall_count = 0;
    end else begin
      reset_edges = 0;
      if (held_pending && !(rec_valid && rec_mask == held_mask && rec_data == held_data))
        fail("rec_valid, rec_mask or rec_data changed while rec_ready was low");
      if (rec_valid && !offered) offer_ns = last_sample_ns;
      if (rec_valid && rec_ready) begin
        take_transfer();
        offered = 0;
      end else offered = rec_valid;
      if (rec_valid && !rec_ready) stall_count++;
      held_pending = rec_valid && !rec_ready;
      held_mask = rec_mask;
      held_data = rec_data;
    end
    last_sample_ns = $realtime;
  end

  // lane senders

  lane_traffic traffic;
  bit exact [2] = '{default: 0};
  bit [6:0] prbs [2] = '{default: 0};
  int next_tag = 1;
  int launched [2] = '{default: 0};
  longint timestamp_base = 0;

  function automatic bit [31:0] timestamp_now();
    return 32'(timestamp_base + longint'($realtime * 10.0));
  endfunction

  function automatic void push_lane(int l, bit [63:0] half, bit prbs_bit, int tag);
    case (l)
      0: u_fa0.push(half, prbs_bit, tag);
      1: u_fa1.push(half, prbs_bit, tag);
      2: u_fb0.push(half, prbs_bit, tag);
      default: u_fb1.push(half, prbs_bit, tag);
    endcase
  endfunction

  function automatic int lane_words(int l);
    case (l)
      0: return u_fa0.words;
      1: return u_fa1.words;
      2: return u_fb0.words;
      default: return u_fb1.words;
    endcase
  endfunction

  function automatic void launch(int d, send_item item);
    bit b;
    item.tag = next_tag++;
    if (item.stamp) item.descriptor[127:96] = timestamp_now();
    b = prbs[d][6] ^ prbs[d][5];
    prbs[d] = {prbs[d][5:0], b};
    for (int l = 0; l < 2; l++) begin
      bit [63:0] half = l ? item.descriptor[127:64] : item.descriptor[63:0];
      bit lane_bit = b ^ (item.flip_lane == l || item.flip_lane == 2);
      int copies = item.lose_lane == l ? 0 : (item.extra_lane == l ? 2 : 1);
      for (int c = 0; c < copies; c++) begin
        push_lane(2 * d + l, half, lane_bit, item.tag);
        if (exact[d] && !item.unmodeled) u_model.lane_word(2 * d + l, half, lane_bit, item.tag, item.droppable);
      end
    end
    if (exact[d] && !item.unmodeled) u_model.overload(d);
    if (item.extra_cycles >= 0) extra_of[item.tag] = item.extra_cycles;
    launched[d]++;
  endfunction

  function automatic void tick(int d);
    send_item item = traffic.next(d);
    if (item != null) launch(d, item);
  endfunction

  // each direction's sender hands its words over at the rising edges of one of its lanes
  int pacing_lane [2] = '{default: 0};

  always @(posedge fa0_clk) if (pacing_lane[0] == 0) tick(0);
  always @(posedge fa1_clk) if (pacing_lane[0] == 1) tick(0);
  always @(posedge fb0_clk) if (pacing_lane[1] == 0) tick(1);
  always @(posedge fb1_clk) if (pacing_lane[1] == 1) tick(1);

  task automatic drain(int d);
    while (traffic.script[d].size() > 0) #1;
    #(2 * lane_ns());
  endtask

  // both directions sent, and enough time for every descriptor to pass the engine
  task automatic settle();
    drain(0);
    drain(1);
    #(traffic.ack_margin_ns + 10);
  endtask

  task automatic wait_records(int timeout_ns = 20000);
    real deadline = $realtime + timeout_ns;
    while (u_model.expected.size() > 0 && $realtime < deadline) #5;
    if (u_model.expected.size() > 0) begin
      fail($sformatf("%0d transfers never offered, the next:%s", u_model.expected.size(), transfer_text(u_model.expected[0])));
      u_model.expected.delete();
    end
  endtask

  task automatic quiesce();
    traffic.mode[0] = SCRIPT;
    traffic.mode[1] = SCRIPT;
    traffic.fillers[0] = 0;
    traffic.fillers[1] = 0;
    settle();
    wait_records();
    #20;
  endtask

  // APB master

  apb_request apb_queue [$];
  apb_request apb_last;

  // One master process serves every access in order. Accesses are posted to it, and their
  // standard checks run when they complete, so that loops of accesses stay small.
  initial begin : apb_master
    apb_request r;
    int waited;
    real start;
    forever begin
      @(posedge apb_clk);
      if (apb_queue.size() > 0) begin
        r = apb_queue.pop_front();
        #1;
        apb_psel = 1;
        apb_penable = 0;
        apb_pwrite = r.write;
        apb_paddr = r.address;
        apb_pwdata = r.wdata;
        start = $realtime;
        @(posedge apb_clk);
        #1;
        apb_penable = 1;
        waited = 0;
        forever begin
          @(posedge apb_clk);
          if (!apb_rst_n) begin
            r.abandoned = 1;
            break;
          end
          if (apb_pready) break;
          waited++;
          if (waited > 400) begin
            fail($sformatf("APB %s of 0x%03x not completed after 400 apb_clk cycles", r.write ? "write" : "read", r.address));
            r.abandoned = 1;
            break;
          end
        end
        r.rdata = apb_prdata;
        r.error = apb_pslverr;
        r.duration_ns = $realtime - start;
        #1;
        apb_psel = 0;
        apb_penable = 0;
        if (r.check) finish_access(r);
        r.done = 1;
      end
    end
  end

  // apb_pslverr only for unmapped addresses; writes update the model, reads are compared with it
  function automatic void finish_access(apb_request r);
    bit [31:0] expect_value;
    if (r.abandoned) return;
    if (r.error != !u_model.mapped(r.address))
      fail($sformatf("APB %s of 0x%03x: apb_pslverr %0d, expected %0d", r.write ? "write" : "read", r.address, r.error,
                     !u_model.mapped(r.address)));
    else if (!r.error && r.write) begin
      u_model.register_write(r.address, r.wdata);
      if (r.address[11:2] == 10'h001 && r.wdata[8]) stall_count = 0;
    end else if (!r.error && u_model.read_value(r.address, expect_value) && r.rdata != expect_value)
      fail($sformatf("APB read of 0x%03x returned 0x%08x, expected 0x%08x", r.address, r.rdata, expect_value));
  endfunction

  function automatic apb_request post(bit write, bit [11:0] address, bit [31:0] wdata, bit check);
    apb_request r = new;
    r.write = write;
    r.address = address;
    r.wdata = wdata;
    r.check = check;
    apb_queue.push_back(r);
    apb_last = r;
    return r;
  endfunction

  task automatic apb_wait(apb_request r);
    while (!r.done) @(posedge apb_clk);
  endtask

  task automatic apb_sync();
    if (apb_last != null) apb_wait(apb_last);
  endtask

  task automatic apb_transfer(bit write, bit [11:0] address, bit [31:0] wdata, output bit [31:0] rdata,
                              output bit error, output bit abandoned, output real duration_ns);
    apb_request r = post(write, address, wdata, 0);
    apb_wait(r);
    rdata = r.rdata;
    error = r.error;
    abandoned = r.abandoned;
    duration_ns = r.duration_ns;
  endtask

  function automatic void post_write(bit [11:0] address, bit [31:0] value);
    void'(post(1, address, value, 1));
  endfunction

  function automatic void check_register(bit [11:0] address);
    void'(post(0, address, 0, 1));
  endfunction

  task automatic write_register(bit [11:0] address, bit [31:0] value);
    apb_wait(post(1, address, value, 1));
  endtask

  task automatic read_register(bit [11:0] address, output bit [31:0] value);
    apb_request r = post(0, address, 0, 1);
    apb_wait(r);
    value = r.rdata;
  endtask

  task automatic check_status(bit [5:0] expect_value, bit [5:0] care, string where);
    bit [31:0] value;
    read_register(12'h008, value);
    if ((value[5:0] & care) != (expect_value & care) || value[31:6] != 0)
      fail($sformatf("%s: STATUS 0x%02x, expected 0x%02x in bits 0x%02x", where, value, expect_value, care));
  endtask

  longint counter_value [COUNTERS] = '{default: 0};
  bit counter_skip [COUNTERS] = '{default: 0};

  task automatic read_counters();
    apb_request r [COUNTERS];
    for (int n = 0; n < COUNTERS; n++) r[n] = post(0, 12'h040 + 12'(4 * n), 0, 1);
    apb_wait(r[COUNTERS - 1]);
    for (int n = 0; n < COUNTERS; n++) counter_value[n] = r[n].rdata;
  endtask

  string check_where;
  int checks_asked = 0;
  int checks_done = 0;

  // every counter read and compared with the model; one process does it for all callers
  initial begin : counter_check
    forever begin
      wait (checks_asked != checks_done);
      u_model.count_low[STALL] = stall_count;
      u_model.count_high[STALL] = stall_count;
      read_counters();
      for (int n = 0; n < COUNTERS; n++) begin
        if (!counter_skip[n] && !u_model.counter_matches(n, counter_value[n])) begin
          if (u_model.count_low[n] == u_model.count_high[n])
            fail($sformatf("%s: %s = %0d, model %0d", check_where, counter_name(n), counter_value[n], u_model.count_low[n]));
          else
            fail($sformatf("%s: %s = %0d, model %0d to %0d", check_where, counter_name(n), counter_value[n],
                           u_model.count_low[n], u_model.count_high[n]));
        end
        counter_skip[n] = 0;
      end
      while (u_model.problems.size() > 0) fail(u_model.problems.pop_front());
      checks_done++;
    end
  end

  task automatic check_counters(string where);
    check_where = where;
    checks_asked++;
    wait (checks_done == checks_asked);
  endtask

  task automatic clear_counters();
    write_register(12'h004, {23'd0, 1'b1, 4'd0, u_model.control});
  endtask

  // software setup

  bit [23:0] request_qps [$];
  bit [23:0] response_qps [$];
  bit [7:0] seeds [2][64];

  function automatic bit [7:0] address_of(int d, bit [23:0] qp);
    return plain_hash(qp) ^ u_model.seed[d][bucket_of(qp)];
  endfunction

  task automatic choose_qps(int count, bit colliding);
    for (int attempt = 0; attempt < 50; attempt++) begin
      bit [7:0] rq_seeds [64];
      bit [7:0] rs_seeds [64];
      if (colliding) begin
        colliding_qps(count, request_qps);
        colliding_qps(count, response_qps);
      end else begin
        request_qps.delete();
        response_qps.delete();
        for (int f = 0; f < count; f++) request_qps.push_back(fresh_qp(request_qps));
        for (int f = 0; f < count; f++) response_qps.push_back(fresh_qp(response_qps));
      end
      if (seed_search(request_qps, rq_seeds) && seed_search(response_qps, rs_seeds)) begin
        seeds[0] = rq_seeds;
        seeds[1] = rs_seeds;
        return;
      end
    end
    fail("bench: seed search found no seeds for the QP set");
  endtask

  // seeds, the entries of the watched QPs and of the filler QPs, then the enables
  task automatic setup(int count, bit colliding = 0, bit every_entry = 0);
    bit written [2][256];
    check_register(12'h000);
    check_register(12'h00C);
    choose_qps(count, colliding);
    traffic.agent.delete();
    for (int f = 0; f < count; f++) begin
      flow_agent a = new(f, request_qps[f], response_qps[f]);
      traffic.agent.push_back(a);
    end
    for (int d = 0; d < 2; d++) begin
      for (int b = 0; b < 64; b++)
        if (seeds[d][b] != 0) post_write((d ? 12'h200 : 12'h100) + 12'(4 * b), {24'd0, seeds[d][b]});
      for (int a = 0; a < 256; a++) written[d][a] = 0;
      for (int f = 0; f < count; f++) begin
        bit [23:0] qp = d ? response_qps[f] : request_qps[f];
        bit [7:0] a = table_address(qp, seeds[d]);
        post_write((d ? 12'h800 : 12'h400) + 12'(4 * a), {1'b1, 7'(f), qp});
        written[d][a] = 1;
      end
      traffic.filler_qp[d].delete();
      for (int i = 0; i < 4; i++) begin
        bit [23:0] taken [$];
        if (d) taken = response_qps;
        else taken = request_qps;
        foreach (traffic.filler_qp[d][j]) taken.push_back(traffic.filler_qp[d][j]);
        traffic.filler_qp[d].push_back(fresh_qp(taken));
      end
      for (int a = 0; a < 256; a++) begin
        bit needed = every_entry;
        foreach (traffic.filler_qp[d][i]) if (table_address(traffic.filler_qp[d][i], seeds[d]) == a) needed = 1;
        if (needed && !written[d][a]) begin
          post_write((d ? 12'h800 : 12'h400) + 12'(4 * a), {1'b0, 7'(count < 128 ? $urandom_range(count, 127) : $urandom), 24'($urandom)});
          written[d][a] = 1;
        end
      end
    end
    write_register(12'h004, 32'h3);
  endtask

  // the first six words of every lane only fill the windows
  task automatic warm_up();
    traffic.fillers[0] = 1;
    traffic.fillers[1] = 1;
    #(12 * lane_ns());
    traffic.fillers[0] = 0;
    traffic.fillers[1] = 0;
    settle();
    check_status(6'h3F, 6'h3F, "after the first words");
  endtask

  task automatic bring_up(int period_ps);
    start_lanes(period_ps);
    rst_n = 0;
    apb_rst_n = 0;
    #(40 + $urandom_range(0, 1000) / 1000.0);
    rst_n = 1;
    #(3.3);
    apb_rst_n = 1;
    monitor_on = 1;
    start_cycle = cycle;
    // accesses within four apb_clk cycles of the rise of rst_n may still be refused
    #50;
    check_status(6'h0F, 6'h0F, "after reset");
    read_flows();
  endtask

  // the number of watched flows comes from PARAM, and every use of all flows follows it
  task automatic read_flows();
    bit [31:0] value;
    bit error;
    bit abandoned;
    real duration;
    apb_transfer(0, 12'h00C, 0, value, error, abandoned, duration);
    if (error || value < 96 || value > 128) begin
      fail($sformatf("PARAM reads 0x%08x (apb_pslverr %0d), FLOWS must lie in 96 to 128", value, error));
      value = 128;
    end
    u_model.flows = int'(value);
    $display("%s: FLOWS %0d", test, u_model.flows);
  endtask

  // runs

  task automatic run_workload();
    bring_up(1250);
    setup(64);
    warm_up();
    ready_low_percent = 2;
    ready_burst_max = 24;
    traffic.mode[0] = WORKLOAD;
    traffic.mode[1] = WORKLOAD;
    $display("workload: traffic from %0.0f ns", $realtime);
    #5000;
    quiesce();
    $display("workload: traffic until %0.0f ns", $realtime);
    ready_low_percent = 0;
  endtask

  task automatic run_rate();
    int rate_lane_ps = core_period_ps * 101 / 100 < 950 ? 950 : core_period_ps * 101 / 100;
    int sent;
    longint lost;
    bring_up(rate_lane_ps);
    setup(64);
    warm_up();
    clear_counters();
    sent = -(launched[0] + launched[1]);
    traffic.timed_acks = 0;
    traffic.max_ack_messages = 4;
    traffic.mode[0] = RATE;
    traffic.mode[1] = RATE;
    #3000;
    traffic.mode[0] = SCRIPT;
    traffic.mode[1] = SCRIPT;
    sent += launched[0] + launched[1];
    quiesce();
    check_counters("rate");
    lost = 0;
    for (int d = 0; d < 2; d++) begin
      longint drops = counter_value[DROPS + 2 * d] > counter_value[DROPS + 2 * d + 1] ?
                      counter_value[DROPS + 2 * d] : counter_value[DROPS + 2 * d + 1];
      longint overflow = counter_value[OVERFLOW + 2 * d] > counter_value[OVERFLOW + 2 * d + 1] ?
                         counter_value[OVERFLOW + 2 * d] : counter_value[OVERFLOW + 2 * d + 1];
      lost += drops + overflow + counter_value[RQ_PAIR_ERR + d];
    end
    if (errors > 0 && lost == 0) lost = 1;
    $display("rate: %0d descriptors sent, %0d lost or unmatched, %0d timed acknowledgements, worst %0.2f core cycles",
             sent, lost, traffic.timed_acks, latency_worst_cycles);
    $display("FIGURE rate_pct %0d", sent > 0 ? (100 * (sent - lost)) / sent : 0);
    if (lost > 0) fail("descriptors lost at one descriptor per lane cycle");
    if (latency_checked < 100) fail("rate: too few acknowledgements timed");
  endtask

  task automatic run_latency();
    int f;
    int g;
    bring_up(1250);
    setup(16);
    warm_up();

    // an acknowledgement behind one that retires twelve messages
    for (int trial = 0; trial < 4; trial++) begin
      f = 2 * trial;
      g = 2 * trial + 1;
      for (int i = 0; i < 12; i++) traffic.rq(f, ONLY, traffic.agent[f].next_psn + 24'(i));
      for (int i = 0; i < 2; i++) traffic.rq(g, ONLY, traffic.agent[g].next_psn + 24'(i));
      settle();
      traffic.rs(f, ACK, traffic.agent[f].next_psn + 11, traffic.agent[f].msn + 12, 0);
      // the twelve retire in three cycles; two of them may hold the second ahead of its descriptor register
      traffic.rs(g, ACK, traffic.agent[g].next_psn + 1, traffic.agent[g].msn + 2, 2);
      traffic.agent[f].next_psn += 12;
      traffic.agent[f].msn += 12;
      traffic.agent[g].next_psn += 2;
      traffic.agent[g].msn += 2;
      settle();
      wait_records();
      #($urandom_range(0, 1250) / 1000.0);
    end

    // an acknowledgement behind three that retire five to eight messages, one hold cycle each
    for (int trial = 0; trial < 2; trial++) begin
      int k [3];
      for (int i = 0; i < 3; i++) begin
        k[i] = $urandom_range(5, 8);
        for (int j = 0; j < k[i]; j++) traffic.rq(i, ONLY, traffic.agent[i].next_psn + 24'(j));
      end
      traffic.rq(3, ONLY, traffic.agent[3].next_psn);
      settle();
      for (int i = 0; i < 4; i++) begin
        int n = i < 3 ? k[i] : 1;
        traffic.rs(i, ACK, traffic.agent[i].next_psn + 24'(n - 1), traffic.agent[i].msn + 24'(n), i < 3 ? i : 3);
        traffic.agent[i].next_psn += 24'(n);
        traffic.agent[i].msn += 24'(n);
      end
      settle();
      wait_records();
    end

    hold_cycles();

    // acknowledgements behind table accesses: one response-table write in a stream of
    // single-message acknowledgements, which may take its slot by holding the lanes a cycle
    for (int f2 = 8; f2 < 16; f2++)
      for (int i = 0; i < 10; i++) traffic.rq(f2, ONLY, traffic.agent[f2].next_psn + 24'(i));
    settle();
    for (int i = 0; i < 10; i++)
      for (int f2 = 8; f2 < 16; f2++) begin
        traffic.rs(f2, ACK, traffic.agent[f2].next_psn, traffic.agent[f2].msn + 1, 1);
        traffic.agent[f2].next_psn++;
        traffic.agent[f2].msn++;
      end
    #(6 * lane_ns());
    write_register(12'h800 + 12'(4 * free_address(1, 0)), {1'b0, 7'd100, 24'h123456});
    write_register(12'h400 + 12'(4 * free_address(0, 0)), {1'b0, 7'd101, 24'h654321});
    write_register(12'h800 + 12'(4 * free_address(1, 1)), {1'b0, 7'd102, 24'h0ABCDE});
    settle();
    wait_records();
    $display("latency: %0d acknowledgements timed, worst %0.2f core cycles from the lane edge", latency_checked,
             latency_worst_cycles);
    if (latency_checked != 96) fail($sformatf("latency: %0d acknowledgements timed, expected 96", latency_checked));
  endtask

  // A burst of acknowledgements that retire five to twelve messages each, one per lane period,
  // queues up in the response lanes. With no idle cycle between them, an acknowledgement that
  // retires k messages holds the direction for ceil(k/4) - 1 cycles, and the transfers leave one
  // per cycle. One more hold cycle each would spread the burst by eleven cycles or more.
  task automatic hold_cycles();
    int k [12];
    int transfers = 0;
    longint span;
    for (int f = 0; f < 12; f++) begin
      k[f] = $urandom_range(5, 12);
      transfers += (k[f] + 3) / 4;
      for (int i = 0; i < k[f]; i++) traffic.rq(f, ONLY, traffic.agent[f].next_psn + 24'(i));
    end
    settle();
    wait_records();
    transfer_cycles.delete();
    logging_transfers = 1;
    for (int f = 0; f < 12; f++) begin
      traffic.rs(f, ACK, traffic.agent[f].next_psn + 24'(k[f] - 1), traffic.agent[f].msn + 24'(k[f]));
      traffic.agent[f].next_psn += 24'(k[f]);
      traffic.agent[f].msn += 24'(k[f]);
    end
    settle();
    wait_records();
    logging_transfers = 0;
    if (transfer_cycles.size() != transfers) begin
      fail($sformatf("hold cycles: %0d transfers taken, expected %0d", transfer_cycles.size(), transfers));
      return;
    end
    span = transfer_cycles[transfers - 1] - transfer_cycles[0];
    $display("latency: %0d transfers of a burst of 12 acknowledgements in %0d cycles", transfers, span + 1);
    // two idle cycles are allowed while the first acknowledgements build the queue
    if (span > transfers + 1) fail($sformatf("hold cycles: %0d transfers spread over %0d cycles", transfers, span + 1));
  endtask

  // -- resets

  int words_mark [4] = '{default: 0};
  int words_floor [4] = '{default: 0};
  longint base [COUNTERS] = '{default: 0};

  function automatic void mark_words();
    for (int l = 0; l < 4; l++) words_mark[l] = lane_words(l);
  endfunction

  function automatic void mark_floor();
    for (int l = 0; l < 4; l++) words_floor[l] = lane_words(l);
  endfunction

  // the counters of a direction while its lanes are held in reset
  task automatic read_base(int d);
    int numbers [6] = '{WORDS + 2 * d, WORDS + 2 * d + 1, SEQ_ERR + 2 * d, SEQ_ERR + 2 * d + 1, RQ_PAIR_ERR + d, RQ_MISS + d};
    apb_request r [6];
    foreach (numbers[i]) r[i] = post(0, 12'h040 + 12'(4 * numbers[i]), 0, 1);
    apb_wait(r[5]);
    foreach (numbers[i]) base[numbers[i]] = r[i].rdata;
  endtask

  function automatic int free_address(int d, int n);
    for (int a = 0; a < 256; a++) begin
      if (!u_model.table_written[d][a] || !u_model.table_entry[d][a][31]) begin
        bit filler = 0;
        foreach (traffic.filler_qp[d][i]) if (address_of(d, traffic.filler_qp[d][i]) == a) filler = 1;
        if (!filler) begin
          if (n == 0) return a;
          n--;
        end
      end
    end
    return 0;
  endfunction

  // a direction whose lanes left reset while traffic.fillers ran: both lanes hold the tail of one
  // word sequence, so the pairing discards the difference and every later pair is a miss
  task automatic check_realigned(int d, string where);
    longint w [2];
    longint difference;
    longint paired;
    longint pair_errors = counter_value[RQ_PAIR_ERR + d] - base[RQ_PAIR_ERR + d];
    longint misses = counter_value[RQ_MISS + d] - base[RQ_MISS + d];
    for (int i = 0; i < 2; i++) begin
      int l = 2 * d + i;
      int high = lane_words(l) - words_mark[l];
      int low = lane_words(l) - words_floor[l];
      longint sequence_errors = counter_value[SEQ_ERR + l] - base[SEQ_ERR + l];
      w[i] = counter_value[WORDS + l] - base[WORDS + l];
      if (w[i] > high || w[i] < low)
        fail($sformatf("%s: %s rose by %0d, expected %0d to %0d", where, counter_name(WORDS + l), w[i], low, high));
      if (sequence_errors > 1)
        fail($sformatf("%s: %s rose by %0d after a clean restart", where, counter_name(SEQ_ERR + l), sequence_errors));
    end
    difference = w[0] > w[1] ? w[0] - w[1] : w[1] - w[0];
    paired = (w[0] < w[1] ? w[0] : w[1]) - 6;
    if (pair_errors != difference)
      fail($sformatf("%s: %s rose by %0d, lanes delivered %0d and %0d words", where, counter_name(RQ_PAIR_ERR + d),
                     pair_errors, w[0], w[1]));
    if (misses != paired)
      fail($sformatf("%s: %s rose by %0d, expected %0d pairs", where, counter_name(RQ_MISS + d), misses, paired));
    $display("%s: lanes %0d and %0d delivered %0d and %0d words, %0d pairing errors", where, 2 * d, 2 * d + 1,
             w[0], w[1], pair_errors);
  endtask

  function automatic void skip_direction(int d);
    counter_skip[WORDS + 2 * d] = 1;
    counter_skip[WORDS + 2 * d + 1] = 1;
    counter_skip[SEQ_ERR + 2 * d] = 1;
    counter_skip[SEQ_ERR + 2 * d + 1] = 1;
    counter_skip[RQ_PAIR_ERR + d] = 1;
    counter_skip[RQ_MISS + d] = 1;
  endfunction

  task automatic resume_exact(int d);
    u_model.lanes_aligned(d, prbs[d]);
    exact[d] = 1;
  endtask

  function automatic void lose_records();
    foreach (u_model.expected[i]) u_model.expected[i].optional = 1;
  endfunction

  task automatic table_write_racing_reset(bit [11:0] address, bit [31:0] value, int delay_ps, string where);
    bit [31:0] rdata;
    bit error;
    bit abandoned;
    real duration;
    bit [31:0] old_value;
    void'(u_model.read_value(address, old_value));
    fork
      apb_transfer(1, address, value, rdata, error, abandoned, duration);
      begin
        wait (apb_psel);
        #(delay_ps / 1000.0);
        rst_n = 0;
      end
    join
    $display("%s: rst_n fell %0.3f ns into a %0.3f ns access", where, delay_ps / 1000.0, duration);
    check_written(address, value, old_value, error, 1, where);
  endtask

  bit [11:0] pending_address [$];
  bit [31:0] pending_value [$];
  bit [31:0] pending_old [$];
  bit pending_error [$];
  bit pending_either [$];
  bit pending_known [$];
  string pending_where [$];

  // A write that ended without apb_pslverr must have taken effect, and one that ended with it
  // must have had none, except a write in flight when rst_n fell: the core may have performed
  // it already, so it keeps its effect or not. Read back once the core is out of reset. A table entry that
  // was never written holds whatever the macro powered up with.
  function automatic void check_written(bit [11:0] address, bit [31:0] value, bit [31:0] old_value, bit error,
                                        bit either, string where);
    bit [31:0] modelled;
    pending_known.push_back(u_model.read_value(address, modelled));
    pending_address.push_back(address);
    pending_value.push_back(value);
    pending_old.push_back(old_value);
    pending_error.push_back(error);
    pending_either.push_back(either);
    pending_where.push_back(where);
  endfunction

  task automatic read_back_pending();
    while (pending_address.size() > 0) begin
      bit [11:0] address = pending_address.pop_front();
      bit [31:0] value = pending_value.pop_front();
      bit [31:0] old_value = pending_old.pop_front();
      bit error = pending_error.pop_front();
      bit either = pending_either.pop_front();
      string where = pending_where.pop_front();
      bit known = pending_known.pop_front();
      bit [31:0] seen;
      bit read_error;
      bit abandoned;
      real duration;
      bit kept;
      apb_transfer(0, address, 0, seen, read_error, abandoned, duration);
      kept = known ? seen == old_value : seen != value;
      if (read_error) fail($sformatf("%s: read-back of 0x%03x ended with apb_pslverr", where, address));
      else if (seen != value && !kept)
        fail($sformatf("%s: 0x%03x reads 0x%08x, neither the old 0x%08x nor the written 0x%08x", where, address, seen,
                       old_value, value));
      else if (error && !either && !kept)
        fail($sformatf("%s: write of 0x%03x ended with apb_pslverr but took effect (0x%08x)", where, address, seen));
      else if (!error && seen != value)
        fail($sformatf("%s: write of 0x%03x completed without effect (0x%08x, written 0x%08x)", where, address, seen, value));
      else if (error && !kept)
        $display("%s: write of 0x%03x ended with apb_pslverr after the core had performed it", where, address);
      else $display("%s: write of 0x%03x %s", where, address, seen == value ? "took effect" : "had no effect");
      if (seen == value) u_model.table_write(address >= 12'h800 ? 1 : 0, (address & 12'h3FF) >> 2, value);
    end
  endtask

  task automatic core_reset_traffic(bit stop_fa0);
    bit [31:0] rdata;
    bit error;
    bit abandoned;
    real duration;
    int free_rq = free_address(0, 0);

    // Real traffic runs up to the reset, with rec_ready held low for its last part so that rec_valid
    // is high when rst_n falls. Fillers run through the reset, and the lanes restart.
    if (stop_fa0) begin
      ready_hold_low = 1;
      traffic.mode[0] = SCRIPT;
      traffic.mode[1] = SCRIPT;
      traffic.fillers[1] = 1;
      exact[0] = 0;
      exact[1] = 0;
      #20;
      u_fa0.stop();
      #(3 * lane_ns());
    end else begin
      #740;
      ready_hold_low = 1;
      #60;
      traffic.mode[0] = SCRIPT;
      traffic.mode[1] = SCRIPT;
      traffic.fillers[0] = 1;
      traffic.fillers[1] = 1;
      exact[0] = 0;
      exact[1] = 0;
    end
    lose_records();

    // rst_n falls while a table write is in flight, at a random point of its access
    table_write_racing_reset(12'h400 + 12'(4 * free_rq), {1'b0, 7'd120, 24'($urandom)},
                             $urandom_range(500, 40000), stop_fa0 ? "rst_n with fa0_clk stopped" : "rst_n in flight");
    u_model.reset();
    ready_hold_low = 0;
    if (stop_fa0) traffic.fillers[1] = 0;

    // an access started while the core is in reset
    #($urandom_range(5, 15));
    apb_transfer(1, 12'h400 + 12'(4 * free_address(0, 1)), 32'h0000_0055, rdata, error, abandoned, duration);
    if (!error) fail("table write started during core reset ended without apb_pslverr");
    check_written(12'h400 + 12'(4 * free_address(0, 1)), 32'h0000_0055,
                  u_model.table_entry[0][free_address(0, 1)], 1, 0, "access during core reset");
    #($urandom_range(5, 30));

    // an access in the first apb_clk cycle after the reset ends
    @(posedge apb_clk);
    #($urandom_range(100, 9000) / 1000.0);
    rst_n = 1;
    mark_words();
    fork
      begin
        apb_transfer(1, 12'h400 + 12'(4 * free_address(0, 2)), 32'h0000_00AA, rdata, error, abandoned, duration);
        check_written(12'h400 + 12'(4 * free_address(0, 2)), 32'h0000_00AA,
                      u_model.table_entry[0][free_address(0, 2)], error, 0, "first access after rst_n");
      end
      begin
        #5;
        mark_floor();
      end
    join
    u_model.expected.delete();

    if (stop_fa0) begin
      #50;
      check_status(6'h0E, 6'h0F, "rst_n cycled with fa0_clk stopped");
      traffic.fillers[0] = 1;
      traffic.fillers[1] = 1;
      u_fa0.start(lane_period_ps, $urandom_range(0, lane_period_ps - 1));
      words_mark[0] = lane_words(0);
      words_mark[1] = lane_words(1);
      #5;
      words_floor[0] = lane_words(0);
      words_floor[1] = lane_words(1);
    end
    #(40 * lane_ns());
    traffic.fillers[0] = 0;
    traffic.fillers[1] = 0;
    settle();
    check_status(6'h3F, 6'h3F, "after rst_n");
    read_back_pending();
    skip_direction(0);
    skip_direction(1);
    foreach (base[n]) base[n] = 0;
    check_counters("after rst_n");
    check_realigned(0, "after rst_n");
    check_realigned(1, "after rst_n");

    // software sets the core up again; the index tables kept their entries
    for (int d = 0; d < 2; d++)
      for (int b = 0; b < 64; b++)
        if (seeds[d][b] != 0) write_register((d ? 12'h200 : 12'h100) + 12'(4 * b), {24'd0, seeds[d][b]});
    write_register(12'h004, 32'h103);
    resume_exact(0);
    resume_exact(1);
    traffic.renew_agents();
  endtask

  task automatic apb_reset_traffic();
    bit [31:0] rdata;
    bit error;
    bit abandoned;
    real duration;
    int bucket = -1;
    bit [7:0] value = 8'($urandom_range(1, 255));
    for (int b = 0; b < 64 && bucket < 0; b++) begin
      bit used = 0;
      foreach (response_qps[i]) if (bucket_of(response_qps[i]) == b) used = 1;
      foreach (traffic.filler_qp[1][i]) if (bucket_of(traffic.filler_qp[1][i]) == b) used = 1;
      if (!used) bucket = b;
    end
    fork
      apb_transfer(1, 12'h200 + 12'(4 * bucket), {24'd0, value}, rdata, error, abandoned, duration);
      begin
        wait (apb_psel);
        #($urandom_range(500, 30000) / 1000.0);
        apb_rst_n = 0;
      end
    join
    if (!abandoned) $display("apb_rst_n: the seed write completed before the reset");

    // no transfer is accepted while the bridge is in reset
    #2;
    apb_psel = 1;
    apb_pwrite = 0;
    apb_paddr = 12'h000;
    @(posedge apb_clk);
    #1;
    apb_penable = 1;
    for (int i = 0; i < 3; i++) begin
      @(posedge apb_clk);
      if (apb_pready) fail("apb_pready high while apb_rst_n is low");
    end
    #1;
    apb_psel = 0;
    apb_penable = 0;
    #($urandom_range(1000, 9000) / 1000.0);
    apb_rst_n = 1;

    // the first access after the reset completes normally
    apb_transfer(0, 12'h000, 0, rdata, error, abandoned, duration);
    if (error || rdata != ID_VALUE) fail($sformatf("first access after apb_rst_n: ID 0x%08x, apb_pslverr %0d", rdata, error));
    apb_transfer(0, 12'h200 + 12'(4 * bucket), 0, rdata, error, abandoned, duration);
    if (error || (rdata != 0 && rdata != {24'd0, value}))
      fail($sformatf("seed written across apb_rst_n reads 0x%08x (apb_pslverr %0d)", rdata, error));
    else $display("apb_rst_n: the abandoned seed write %s", rdata == 0 ? "had no effect" : "took effect");
    u_model.seed[1][bucket] = rdata[7:0];
  endtask

  task automatic lane_reset_traffic(int d);
    int other = 1 - d;
    bit [31:0] status;
    // the other direction keeps its real traffic throughout
    traffic.mode[d] = SCRIPT;
    traffic.fillers[d] = 1;
    #(20 * lane_ns());
    exact[d] = 0;
    write_register(12'h004, {28'd0, u_model.control | 4'(4 << d)});

    // accesses while the lanes are held, a table write among them
    post_write((d ? 12'h800 : 12'h400) + 12'(4 * free_address(d, 3)), {1'b0, 7'd121, 24'($urandom)});
    check_register(12'h000);
    #40;
    check_status(6'(3 << 2 * other), 6'((3 << 2 * d) | (3 << 2 * other) | (16 << d)), $sformatf("lane reset %0d held", d));
    read_base(d);
    mark_words();
    write_register(12'h004, {28'd0, u_model.control & ~4'(4 << d)});
    fork
      begin
        read_register(12'h008, status);
        if (status[2 * other +: 2] != 2'b11) fail($sformatf("STATUS 0x%02x after the lane reset of direction %0d", status, d));
      end
      begin
        #5;
        mark_floor();
      end
    join
    #(40 * lane_ns());
    traffic.fillers[d] = 0;
    quiesce();
    skip_direction(d);
    check_counters($sformatf("lane reset %0d", d));
    check_realigned(d, $sformatf("lane reset %0d", d));
    clear_counters();
    resume_exact(d);
  endtask

  // The lane reset bits are scan flops, so with test_mode high only rst_n may reset the lanes. Both
  // bits are set under exact traffic, and the lanes must stay ready and aligned and lose no word.
  task automatic lane_bits_in_test_mode();
    bit [3:0] control = u_model.control;
    #(20 * lane_ns());
    test_mode = 1;
    write_register(12'h004, {28'd0, control | 4'hC});
    #(40 * lane_ns());
    check_status(6'h3F, 6'h3F, "lane reset bits with test_mode high");
    write_register(12'h004, {28'd0, control});
    test_mode = 0;
    #(20 * lane_ns());
    check_status(6'h3F, 6'h3F, "after test_mode");
  endtask

  // An access that starts inside a short rst_n pulse ends with apb_pslverr, and the core must not
  // perform it although it leaves reset while the bridge still holds the request.
  task automatic short_reset_access();
    bit [11:0] address = 12'h100 + 12'(4 * $urandom_range(0, 63));
    apb_request r;
    real width = $urandom_range(9000, 13000) / 1000.0;
    @(negedge apb_clk);
    r = post(1, address, {24'd0, 8'($urandom_range(1, 255))}, 0);
    @(posedge apb_clk);
    #0.5;
    rst_n = 0;
    #(width);
    rst_n = 1;
    apb_wait(r);
    $display("short rst_n: %0.3f ns pulse, seed write ended %s", width, r.error ? "with apb_pslverr" : "normally");
    if (!r.error) fail("seed write started inside a short rst_n pulse ended without apb_pslverr");
    #50;
    check_register(address);
    check_status(6'h0F, 6'h0F, "after a short rst_n");
  endtask

  task automatic run_resets();
    bring_up(1250);
    short_reset_access();
    setup(20);
    // the index tables are not reset, so the entries that the reset accesses write get known contents first
    for (int n = 0; n < 3; n++) post_write(12'h400 + 12'(4 * free_address(0, n)), {1'b0, 7'(120 + n), 24'($urandom)});
    for (int n = 0; n < 4; n++) post_write(12'h800 + 12'(4 * free_address(1, n)), {1'b0, 7'd19, 24'($urandom)});
    post_write(12'h400 + 12'(4 * free_address(0, 4)), {1'b0, 7'd19, 24'($urandom)});
    warm_up();
    apb_reset_waiting_access();
    ready_low_percent = 3;
    traffic.mode[0] = WORKLOAD;
    traffic.mode[1] = WORKLOAD;
    core_reset_traffic(0);
    traffic.mode[0] = WORKLOAD;
    traffic.mode[1] = WORKLOAD;
    #600;
    apb_reset_traffic();
    #400;
    lane_reset_traffic(0);
    traffic.mode[0] = WORKLOAD;
    traffic.mode[1] = WORKLOAD;
    #400;
    lane_reset_traffic(1);
    traffic.mode[0] = WORKLOAD;
    traffic.mode[1] = WORKLOAD;
    #400;
    lane_bits_in_test_mode();
    core_reset_traffic(1);
    traffic.mode[0] = WORKLOAD;
    traffic.mode[1] = WORKLOAD;
    #800;
    quiesce();
    $display("resets: rec_valid was high at %0d of the rst_n falls", valid_at_reset);
    if (valid_at_reset == 0) fail("bench: rec_valid was never high when rst_n fell");
  endtask

  // With rec_ready held low, seventeen acknowledgements of sixteen messages each make 68 transfers of
  // four, which fill the record FIFO and hold retirement, and four that retire nothing wait behind them
  task automatic hold_retirement(int request_gap, int ack_gap);
    for (int f = 0; f < 17; f++)
      for (int i = 0; i < 16; i++) begin
        traffic.rq(f, ONLY, traffic.agent[f].next_psn + 24'(i));
        traffic.pause(0, request_gap);
      end
    settle();
    ready_hold_low = 1;
    #10;
    for (int f = 0; f < 17; f++) begin
      traffic.rs(f, ACK, traffic.agent[f].next_psn + 15, traffic.agent[f].msn + 16);
      traffic.pause(1, ack_gap);
      traffic.agent[f].next_psn += 16;
      traffic.agent[f].msn += 16;
    end
    for (int i = 0; i < 4; i++) traffic.rs(18, ACK, traffic.agent[18].next_psn - 1, traffic.agent[18].msn);
    settle();
    #100;
  endtask

  // apb_rst_n pulses while a response-table write waits for retirement held by rec_ready. The access
  // that starts in the first apb_clk cycle after the pulse must complete normally and take effect,
  // whatever became of the abandoned write, which may or may not have been performed.
  task automatic apb_reset_waiting_access();
    int buckets [$];
    for (int b = 63; b >= 0 && buckets.size() < 2; b--) begin
      bit used = 0;
      foreach (response_qps[i]) if (bucket_of(response_qps[i]) == b) used = 1;
      foreach (traffic.filler_qp[1][i]) if (bucket_of(traffic.filler_qp[1][i]) == b) used = 1;
      if (!used) buckets.push_back(b);
    end
    hold_retirement(0, 4);
    begin
      bit [11:0] address = 12'h800 + 12'(4 * free_address(1, 3));
      bit [31:0] old_value;
      apb_request cancelled;
      void'(u_model.read_value(address, old_value));
      cancelled = post(1, address, {1'b0, 7'd19, 24'($urandom)}, 0);
      apb_wait(cancelled);
      if (!cancelled.error || cancelled.duration_ns < 64 * core_ns())
        fail($sformatf("bench: retirement is not held, a response-table write ended after %0.1f ns with apb_pslverr %0d",
                       cancelled.duration_ns, cancelled.error));
      check_written(address, cancelled.wdata, old_value, 1, 0, "response-table write while retirement is held");
    end
    for (int n = 0; n < 3; n++) begin
      bit [11:0] address = 12'h800 + 12'(4 * free_address(1, n));
      bit [31:0] value = {1'b0, 7'd19, 24'($urandom)};
      bit [31:0] old_value;
      bit [11:0] first_address;
      bit [31:0] first_value;
      apb_request waiting;
      apb_request first;
      real fall;
      void'(u_model.read_value(address, old_value));
      waiting = post(1, address, value, 0);
      wait (apb_psel);
      fall = $urandom_range(12000, 70000) / 1000.0;
      #(fall);
      apb_rst_n = 0;
      apb_wait(waiting);
      if (!waiting.abandoned) fail("bench: the response-table write ended before apb_rst_n fell");
      check_written(address, value, old_value, 1, 1, "response-table write abandoned by apb_rst_n");
      #($urandom_range(1000, 8000) / 1000.0);
      @(posedge apb_clk);
      #($urandom_range(1000, 9000) / 1000.0);
      apb_rst_n = 1;
      if (n < 2) begin
        first_address = 12'h200 + 12'(4 * buckets[n]);
        first_value = {24'd0, 8'($urandom_range(1, 255))};
      end else begin
        first_address = 12'h400 + 12'(4 * free_address(0, 4));
        first_value = {1'b0, 7'd19, 24'($urandom)};
      end
      first = post(1, first_address, first_value, 1);
      check_register(first_address);
      apb_sync();
      $display("apb_rst_n %0.1f ns into a waiting response-table write, then a write of 0x%03x in %0.1f ns", fall,
               first_address, first.duration_ns);
    end
    ready_hold_low = 0;
    settle();
    wait_records();
    read_back_pending();
    check_counters("apb_rst_n during a waiting response-table access");
  endtask

  // -- lanes

  // a short exchange that shows the direction is aligned again
  task automatic real_exchange(int f);
    traffic.rq(f, ONLY, traffic.agent[f].next_psn);
    traffic.rq(f, FIRST, traffic.agent[f].next_psn + 1);
    traffic.rq(f, LAST, traffic.agent[f].next_psn + 2);
    settle();
    traffic.rs(f, ACK, traffic.agent[f].next_psn + 2, traffic.agent[f].msn + 2);
    traffic.agent[f].next_psn += 3;
    traffic.agent[f].msn += 2;
  endtask

  // the counters that a lane fault of direction d moves
  function automatic void fault_counters(int d, ref int numbers [10]);
    numbers = '{WORDS + 2 * d, WORDS + 2 * d + 1, SEQ_ERR + 2 * d, SEQ_ERR + 2 * d + 1, DROPS + 2 * d, DROPS + 2 * d + 1,
                OVERFLOW + 2 * d, OVERFLOW + 2 * d + 1, RQ_PAIR_ERR + d, RQ_MISS + d};
  endfunction

  task automatic snapshot(int numbers [10], output longint values [10]);
    apb_request r [10];
    foreach (numbers[i]) r[i] = post(0, 12'h040 + 12'(4 * numbers[i]), 0, 1);
    apb_wait(r[9]);
    foreach (numbers[i]) values[i] = r[i].rdata;
  endtask

  // A fault surrounded by fillers. Without an overflow the lanes deliver exactly the words
  // sent and the sequence errors follow from them; without a discard above the threshold
  // as well, the pairing errors and the pairs joined follow from the windows alone.
  task automatic lane_fault(int d, int lane, int kind);
    string names [6] = '{"one lost word", "two lost words", "one extra word", "two extra words", "a PRBS error",
                         "words on this lane alone"};
    string where;
    int numbers [10];
    longint opening [10];
    longint middle [10];
    longint closing [10];
    int lone = $urandom_range(12, 30);
    bit [31:0] status;
    longint expect_before [10];
    longint seen [10];
    longint expect_delta [10];
    longint realigned;
    fault_counters(d, numbers);
    snapshot(numbers, opening);
    foreach (numbers[i]) expect_before[i] = u_model.count_low[numbers[i]];
    u_model.window_discards[d] = 0;
    u_model.window_joins[d] = 0;
    u_model.window_words[d] = 0;
    u_model.pairing_off[d] = 1;
    traffic.fillers_then(d, 12);
    case (kind)
      0: traffic.fault_item(d, lane, 0);
      1: begin
        traffic.fault_item(d, lane, 0);
        traffic.fault_item(d, lane, 0);
      end
      2: traffic.fault_item(d, lane, 1);
      3: begin
        traffic.fault_item(d, lane, 1);
        traffic.fillers_then(d, 1);
        traffic.fault_item(d, lane, 1);
      end
      4: traffic.fault_item(d, lane, 2);
      default: for (int i = 0; i < lone; i++) traffic.fault_item(d, 1 - lane, 0);
    endcase
    where = $sformatf("lane %0d, %s", 2 * d + lane, names[kind]);

    // the aligned bit follows the last join or realignment discard, here often a discard
    if (kind < 5) traffic.fillers_then(d, $urandom_range(0, 8));
    drain(d);
    #30;
    read_register(12'h008, status);
    if (status[3:0] != 4'hF || status[4 + d] != u_model.aligned[d])
      fail($sformatf("%s: STATUS 0x%02x, the alignment rule gives aligned bit %0d", where, status, u_model.aligned[d]));

    // with its partner empty, a lane above the threshold loses its head until nine words are left
    if (kind == 5) begin
      snapshot(numbers, middle);
      u_model.lone_lane_drops(2 * d + lane);
      for (int i = 4; i < 9; i++)
        if (middle[i] - opening[i] != (i == 4 + lane ? lone - 9 : 0))
          fail($sformatf("%s: %s rose by %0d after %0d words, expected %0d", where, counter_name(numbers[i]),
                         middle[i] - opening[i], lone, i == 4 + lane ? lone - 9 : 0));
    end

    traffic.fillers_then(d, 60);
    drain(d);
    #20;
    snapshot(numbers, closing);
    foreach (numbers[i]) begin
      seen[i] = closing[i] - opening[i];
      expect_delta[i] = u_model.count_low[numbers[i]] - expect_before[i];
    end
    expect_delta[8] = u_model.window_discards[d];
    expect_delta[9] = u_model.window_joins[d];
    $display("%s: %0d and %0d words, %0d and %0d sequence errors, %0d pairing errors (%0d expected), %0d and %0d above the threshold, %0d and %0d overflows",
             where, seen[0], seen[1], seen[2], seen[3], seen[8], expect_delta[8], seen[4], seen[5], seen[6], seen[7]);
    if (seen[6] + seen[7] == 0) begin
      for (int i = 0; i < 4; i++)
        if (seen[i] != expect_delta[i])
          fail($sformatf("%s: %s rose by %0d, expected %0d", where, counter_name(numbers[i]), seen[i], expect_delta[i]));
      // each pairing error discards one head or both
      realigned = seen[0] + seen[1] - 2 * seen[9] - seen[4] - seen[5];
      if (realigned < seen[8] || realigned > 2 * seen[8])
        fail($sformatf("%s: %0d words delivered, but %0d pairs joined, %0d above the threshold and %0d pairing errors",
                       where, seen[0] + seen[1], seen[9], seen[4] + seen[5], seen[8]));
      // no overload drop beyond those the model made
      if (seen[4] == expect_delta[4] && seen[5] == expect_delta[5]) begin
        for (int i = 8; i < 10; i++)
          if (seen[i] != expect_delta[i])
            fail($sformatf("%s: %s rose by %0d, the alignment rule gives %0d", where, counter_name(numbers[i]), seen[i],
                           expect_delta[i]));
        if (realigned != u_model.window_words[d])
          fail($sformatf("%s: %0d words discarded to align, the alignment rule gives %0d", where, realigned,
                         u_model.window_words[d]));
      end
    end
    u_model.lanes_aligned(d, prbs[d]);
    u_model.pairing_off[d] = 0;
  endtask

  task automatic run_lanes();
    int f = 0;
    int plan [$];
    bring_up(1250);
    setup(24);
    warm_up();

    // lane 1 runs a word behind lane 0 while the lanes leave reset
    for (int d = 0; d < 2; d++) begin
      traffic.fillers[d] = 1;
      #(5 * lane_ns());
      if (d) u_fb1.push_idle();
      else u_fa1.push_idle();
      lane_reset_traffic(d);
      real_exchange(f++);
    end
    settle();
    wait_records();

    // one and two lost and extra words on each lane, and PRBS errors, each followed by an exchange
    quiesce();
    check_counters("before the lane faults");
    for (int d = 0; d < 2; d++)
      for (int lane = 0; lane < 2; lane++)
        for (int kind = 0; kind < 6; kind++) plan.push_back(12 * d + 6 * lane + kind);
    foreach (plan[i]) begin
      lane_fault(plan[i] / 12, (plan[i] / 6) % 2, plan[i] % 6);
      real_exchange(f % 24);
      f++;
    end

    // the same PRBS bit wrong on both lanes keeps the pair aligned
    for (int d = 0; d < 2; d++) begin
      send_item item = traffic.filler(d);
      traffic.fillers_then(d, 10);
      item.flip_lane = 2;
      traffic.script[d].push_back(item);
      traffic.fillers_then(d, 30);
    end
    settle();
    wait_records();
    for (int d = 0; d < 2; d++) begin
      int numbers [10];
      fault_counters(d, numbers);
      foreach (numbers[i]) counter_skip[numbers[i]] = 1;
    end
    check_counters("lane faults");
    clear_counters();
    overload();
  endtask

  // rec_ready held low: sixteen transfers of four records fill the record FIFO, retirement
  // holds, and acknowledgements that retire nothing pile up in the response lanes
  task automatic overload();
    int dropped_counters [3] = '{ACKS, DROPS + 2, DROPS + 3};
    int dropped;
    longint acks_before;
    for (int f = 0; f < 17; f++) begin
      for (int i = 0; i < 16; i++) traffic.rq(f, ONLY, traffic.agent[f].next_psn + 24'(i));
    end
    settle();
    ready_hold_low = 1;
    #10;
    for (int f = 0; f < 17; f++) begin
      traffic.rs(f, ACK, traffic.agent[f].next_psn + 15, traffic.agent[f].msn + 16);
      traffic.pause(1, 4);
      traffic.agent[f].next_psn += 16;
      traffic.agent[f].msn += 16;
    end
    for (int i = 0; i < 40; i++) begin
      send_item item = traffic.ack_item(traffic.agent[20], ACK, traffic.agent[20].next_psn - 1, traffic.agent[20].msn);
      item.droppable = 1;
      traffic.script[1].push_back(item);
    end
    settle();
    #200;
    ready_hold_low = 0;
    settle();
    wait_records();
    counter_skip[ACKS] = 1;
    counter_skip[DROPS + 2] = 1;
    counter_skip[DROPS + 3] = 1;
    check_counters("overload");
    dropped = counter_value[DROPS + 2];
    if (dropped == 0 || counter_value[DROPS + 3] != dropped)
      fail($sformatf("overload: DROPS %0d and %0d, expected equal and above zero", counter_value[DROPS + 2], counter_value[DROPS + 3]));
    if (counter_value[ACKS] != u_model.count_low[ACKS] + 40 - dropped)
      fail($sformatf("overload: ACKS %0d, expected %0d with %0d pairs dropped", counter_value[ACKS],
                     u_model.count_low[ACKS] + 40 - dropped, dropped));
    $display("overload: %0d response pairs dropped", dropped);
    foreach (dropped_counters[i]) begin
      u_model.count_low[dropped_counters[i]] = counter_value[dropped_counters[i]];
      u_model.count_high[dropped_counters[i]] = counter_value[dropped_counters[i]];
    end
    slip_under_overload();
  endtask

  // The overload again, with an extra word on lane fb0 among the acknowledgements that pile up.
  // Realignment then discards heads of one lane while the other waits above the threshold and loses
  // its head too. Every word that a lane delivered is joined, dropped or discarded, and the
  // acknowledgements around the slip are equal, so that a pair joined from two of them is one more.
  task automatic slip_under_overload();
    int lane_numbers [10];
    int numbers [11];
    longint opening [11];
    longint closing [11];
    longint seen [11];
    apb_request r [11];
    longint acks_model = u_model.count_low[ACKS];
    longint joined;
    longint discarded;
    int sent [2];
    fault_counters(1, lane_numbers);
    foreach (lane_numbers[i]) numbers[i] = lane_numbers[i];
    numbers[10] = ACKS;
    for (int f = 0; f < 17; f++)
      for (int i = 0; i < 16; i++) traffic.rq(f, ONLY, traffic.agent[f].next_psn + 24'(i));
    settle();
    foreach (numbers[i]) r[i] = post(0, 12'h040 + 12'(4 * numbers[i]), 0, 0);
    apb_wait(r[10]);
    foreach (numbers[i]) opening[i] = r[i].rdata;
    sent[0] = lane_words(2);
    sent[1] = lane_words(3);
    ready_hold_low = 1;
    #10;
    for (int f = 0; f < 17; f++) begin
      traffic.rs(f, ACK, traffic.agent[f].next_psn + 15, traffic.agent[f].msn + 16);
      traffic.pause(1, 4);
      traffic.agent[f].next_psn += 16;
      traffic.agent[f].msn += 16;
    end
    for (int i = 0; i < 60; i++) begin
      send_item item = traffic.ack_item(traffic.agent[20], ACK, traffic.agent[20].next_psn - 1, traffic.agent[20].msn);
      item.unmodeled = 1;
      if (i == 20) item.extra_lane = 0;
      traffic.script[1].push_back(item);
    end
    settle();
    #200;
    ready_hold_low = 0;
    settle();
    wait_records();
    foreach (numbers[i]) r[i] = post(0, 12'h040 + 12'(4 * numbers[i]), 0, 0);
    apb_wait(r[10]);
    foreach (numbers[i]) begin
      closing[i] = r[i].rdata;
      seen[i] = closing[i] - opening[i];
    end
    sent[0] = lane_words(2) - sent[0];
    sent[1] = lane_words(3) - sent[1];
    joined = closing[10] - u_model.count_low[ACKS];
    discarded = seen[0] + seen[1] - 2 * (17 + joined) - seen[4] - seen[5];
    $display("overload with a slip: %0d and %0d words, %0d and %0d dropped, %0d pairing errors, %0d pairs joined of 60",
             seen[0], seen[1], seen[4], seen[5], seen[8], joined);
    if (seen[0] != sent[0] || seen[1] != sent[1] || seen[6] != 0 || seen[7] != 0)
      fail($sformatf("overload with a slip: %0d and %0d words of %0d and %0d sent, %0d and %0d overflows", seen[0],
                     seen[1], sent[0], sent[1], seen[6], seen[7]));
    if (seen[8] == 0 || discarded < seen[8] || discarded > 2 * seen[8])
      fail($sformatf("overload with a slip: %0d words neither joined nor dropped, %0d pairing errors", discarded,
                     seen[8]));
    if (seen[4] == 0 || seen[5] == 0) fail("overload with a slip: a lane above the threshold dropped nothing");
    u_model.lanes_aligned(1, prbs[1]);
    foreach (numbers[i]) begin
      u_model.count_low[numbers[i]] = closing[i];
      u_model.count_high[numbers[i]] = closing[i];
    end
  endtask

  // -- lane FIFO overflow

  // With core_clk at 2.5 ns the lanes deliver two words in each core cycle. The request direction
  // takes one descriptor a cycle, and the response direction, held by rec_ready behind a full record
  // FIFO, drops one pair a cycle above the threshold, so every lane FIFO fills and loses words.
  task automatic run_overflow();
    int numbers [18];
    longint opening [18];
    longint closing [18];
    apb_request r [18];
    int sent [4];
    bring_up(1250);
    setup(24);
    warm_up();
    traffic.ack_margin_ns = 80;
    hold_retirement(2, 9);

    for (int l = 0; l < 4; l++) begin
      numbers[l] = WORDS + l;
      numbers[4 + l] = SEQ_ERR + l;
      numbers[8 + l] = DROPS + l;
      numbers[12 + l] = OVERFLOW + l;
      sent[l] = lane_words(l);
    end
    numbers[16] = RQ_PAIR_ERR;
    numbers[17] = RS_PAIR_ERR;
    foreach (numbers[i]) r[i] = post(0, 12'h040 + 12'(4 * numbers[i]), 0, 0);
    apb_wait(r[17]);
    foreach (numbers[i]) opening[i] = r[i].rdata;
    exact[0] = 0;
    exact[1] = 0;
    traffic.fillers[0] = 1;
    traffic.fillers[1] = 1;
    #(100 * lane_ns());
    traffic.fillers[0] = 0;
    traffic.fillers[1] = 0;
    #100;
    ready_hold_low = 0;
    settle();
    wait_records();
    foreach (numbers[i]) r[i] = post(0, 12'h040 + 12'(4 * numbers[i]), 0, 0);
    apb_wait(r[17]);
    foreach (numbers[i]) closing[i] = r[i].rdata;

    // every lost word counts once, and words still waiting in a FIFO count as lost here, so a lane
    // counts at most its losses
    for (int l = 0; l < 4; l++) begin
      longint delivered = closing[l] - opening[l];
      longint lost = lane_words(l) - sent[l] - delivered;
      longint overflows = closing[12 + l] - opening[12 + l];
      longint drops = closing[8 + l] - opening[8 + l];
      $display("overflow: lane %0d delivered %0d of %0d words, %0d overflow events, %0d dropped, %0d sequence errors", l,
               delivered, lane_words(l) - sent[l], overflows, drops, closing[4 + l] - opening[4 + l]);
      if (lost <= 0) fail($sformatf("overflow: lane %0d lost no word at two words a core cycle", l));
      if (overflows < 1 || overflows > lost)
        fail($sformatf("overflow: %s rose by %0d with %0d words lost", counter_name(OVERFLOW + l), overflows, lost));
      if (l >= 2 && drops == 0) fail($sformatf("overflow: %s did not rise while retirement was held", counter_name(DROPS + l)));
    end
    $display("overflow: %0d and %0d pairing errors", closing[16] - opening[16], closing[17] - opening[17]);

    // the lane reset bits realign both directions, then the engine goes on exactly
    write_register(12'h004, {28'd0, u_model.control | 4'hC});
    #40;
    write_register(12'h004, {28'd0, u_model.control & 4'h3});
    traffic.sparse_fillers(0, 30, 2);
    traffic.sparse_fillers(1, 30, 2);
    settle();
    check_status(6'h3F, 6'h3F, "after the overflow");
    resume_exact(0);
    resume_exact(1);
    clear_counters();
    for (int f = 20; f < 24; f++) real_exchange(f);
    settle();
    wait_records();
  endtask

  // -- messages

  task automatic run_messages();
    int f;
    bit [23:0] p;
    longint qfull_count;
    bring_up(950);
    setup(22);
    warm_up();
    ready_low_percent = 10;
    ready_burst_max = 6;

    // back-to-back Only and Last on one flow
    f = 0;
    p = traffic.agent[f].next_psn;
    traffic.rq(f, ONLY, p);
    traffic.rq(f, ONLY, p + 1);
    traffic.rq(f, ONLY, p + 2);
    traffic.rq(f, FIRST, p + 3);
    traffic.rq(f, LAST, p + 4);
    traffic.rq(f, ONLY, p + 5);
    traffic.rq(f, FIRST, p + 6);
    traffic.rq(f, MIDDLE, p + 7);
    traffic.rq(f, LAST, p + 8);
    traffic.rq(f, ONLY, p + 9);
    traffic.rq(f, ONLY, p + 10);
    settle();
    traffic.rs(f, ACK, p + 10, 8);
    expect_counter(MESSAGES, 8, "back-to-back Only and Last");

    // a 16th and 17th message at 15 entries
    for (f = 1; f <= 2; f++) begin
      p = traffic.agent[f].next_psn;
      traffic.rq(f, ONLY, p);
      settle();
      traffic.rs(f, ACK, p, 1);
      settle();
      for (int i = 1; i <= 15; i++) traffic.rq(f, ONLY, p + 24'(i));
      if (f == 2) traffic.rq(f, FIRST, p + 16);
      settle();
      qfull_count = u_model.count_low[QFULL];
      if (f == 1) begin
        traffic.rq(f, ONLY, p + 16);
        traffic.rq(f, ONLY, p + 17);
      end else begin
        traffic.rq(f, LAST, p + 17);
        traffic.rq(f, ONLY, p + 18);
      end
      settle();
      if (u_model.count_low[QFULL] != qfull_count + 1) fail("bench: the 17th message did not meet a full queue");
      traffic.rs(f, ACK, f == 1 ? p + 17 : p + 18, 18);
      settle();
    end

    // go-back-N from a First
    f = 3;
    p = traffic.agent[f].next_psn;
    traffic.rq(f, FIRST, p);
    traffic.rq(f, MIDDLE, p + 1);
    traffic.rq(f, LAST, p + 2);
    traffic.rq(f, ONLY, p + 3);
    traffic.rq(f, FIRST, p + 4);
    traffic.rq(f, MIDDLE, p + 5);
    settle();
    traffic.rs(f, NAK, p, 0);
    settle();
    traffic.rq(f, FIRST, p);
    traffic.rq(f, MIDDLE, p + 1);
    traffic.rq(f, LAST, p + 2);
    traffic.rq(f, ONLY, p + 3);
    traffic.rq(f, FIRST, p + 4);
    traffic.rq(f, MIDDLE, p + 5);
    traffic.rq(f, LAST, p + 6);
    settle();
    traffic.rs(f, ACK, p + 6, 3);

    // go-back-N from an Only
    f = 4;
    p = traffic.agent[f].next_psn;
    traffic.rq(f, ONLY, p);
    traffic.rq(f, ONLY, p + 1);
    traffic.rq(f, FIRST, p + 2);
    traffic.rq(f, LAST, p + 3);
    settle();
    traffic.rs(f, RNR_NAK, p + 1, 1);
    settle();
    traffic.rq(f, ONLY, p + 1);
    traffic.rq(f, FIRST, p + 2);
    traffic.rq(f, LAST, p + 3);
    traffic.rq(f, ONLY, p + 4);
    settle();
    traffic.rs(f, NAK, p + 5, 4);

    // a timeout resend
    f = 5;
    p = traffic.agent[f].next_psn;
    traffic.rq(f, FIRST, p);
    traffic.rq(f, LAST, p + 1);
    traffic.rq(f, ONLY, p + 2);
    settle();
    #100;
    traffic.rq(f, FIRST, p);
    traffic.rq(f, LAST, p + 1);
    traffic.rq(f, ONLY, p + 2);
    settle();
    traffic.rs(f, ACK, p + 2, 2);
    settle();
    expect_counter(RETRANS, 12, "go-back-N and timeout resends");

    // a lost last packet: hold, marker, go-back-N ends the hold, the record has its gap flag
    f = 6;
    p = traffic.agent[f].next_psn;
    traffic.rq(f, FIRST, p);
    traffic.rq(f, MIDDLE, p + 1);
    traffic.rq(f, FIRST, p + 3);
    traffic.rq(f, MIDDLE, p + 4);
    settle();
    traffic.rs(f, NAK, p + 2, 0);
    settle();
    traffic.rq(f, LAST, p + 2);
    traffic.rq(f, FIRST, p + 3);
    traffic.rq(f, MIDDLE, p + 4);
    traffic.rq(f, LAST, p + 5);
    settle();
    traffic.rs(f, ACK, p + 5, 2);
    settle();
    expect_counter(GAPS, 1, "lost last packet");

    // a packet that only the monitor missed: the marker resynchronizes the flow
    f = 7;
    p = traffic.agent[f].next_psn;
    traffic.rq(f, ONLY, p);
    settle();
    traffic.rs(f, ACK, p, 1);
    settle();
    traffic.rq(f, FIRST, p + 1);
    traffic.rq(f, LAST, p + 3);
    traffic.rq(f, ONLY, p + 4);
    settle();
    traffic.rs(f, ACK, p + 4, 3);
    settle();
    traffic.rq(f, MIDDLE, p + 5);
    traffic.rq(f, ONLY, p + 6);
    traffic.rq(f, FIRST, p + 7);
    traffic.rq(f, LAST, p + 8);
    settle();
    traffic.rs(f, ACK, p + 8, 5);
    settle();
    expect_counter(ABANDONED, 1, "resynchronization");

    // abandoned messages
    f = 8;
    p = traffic.agent[f].next_psn;
    traffic.rq(f, FIRST, p);
    traffic.rq(f, MIDDLE, p + 1);
    traffic.rq(f, FIRST, p + 2);
    traffic.rq(f, LAST, p + 3);
    traffic.rq(f, FIRST, p + 4);
    traffic.rq(f, ONLY, p + 5);
    traffic.rq(f, MIDDLE, p + 6);
    settle();
    traffic.rs(f, ACK, p + 6, 2);
    settle();
    expect_counter(ABANDONED, 3, "abandoned messages");

    // a long message saturates its packet count
    f = 9;
    p = traffic.agent[f].next_psn;
    traffic.rq(f, FIRST, p);
    for (int i = 1; i < 140; i++) traffic.rq(f, MIDDLE, p + 24'(i));
    traffic.rq(f, LAST, p + 140);
    // a request-table write in the middle of a dense request stream takes its slot by holding the lanes
    #30;
    write_register(12'h400 + 12'(4 * free_address(0, 0)), {1'b0, 7'd100, 24'($urandom)});
    settle();
    traffic.rs(f, ACK, p + 140, 1);
    settle();

    // A PSN exactly half the serial space from the expected one is behind it, so the Only and the
    // Middle there are retransmissions, although the flow is not yet confirmed.
    f = 11;
    p = traffic.agent[f].next_psn;
    traffic.rq(f, ONLY, p);
    traffic.rq(f, ONLY, p + 24'h80_0001);
    traffic.rq(f, FIRST, p + 1);
    traffic.rq(f, MIDDLE, p + 24'h80_0002);
    traffic.rq(f, LAST, p + 2);
    settle();
    traffic.rs(f, ACK, p + 2, 2);
    settle();
    expect_counter(RETRANS, 14, "PSN half the serial space away");

    // a flow resynchronized by a marker abandons its open message only at the next First or Only
    f = 12;
    p = traffic.agent[f].next_psn;
    traffic.rq(f, ONLY, p);
    settle();
    traffic.rs(f, ACK, p, 1);
    settle();
    traffic.rq(f, FIRST, p + 1);
    traffic.rq(f, LAST, p + 3);
    settle();
    traffic.rs(f, ACK, p + 3, 2);
    settle();
    traffic.rq(f, MIDDLE, p + 4);
    traffic.rq(f, LAST, p + 5);
    settle();
    expect_counter(ABANDONED, 3, "resynchronized flow without a new message");

    // a flow that never saw a First ignores every Middle and Last, here enough to carry IGNORED past 2^13
    f = 13;
    for (int i = 0; i < 8300; i++) traffic.rq(f, i % 64 == 63 ? LAST : MIDDLE, 24'($urandom));
    settle();
    check_counters("Middles and Lasts of an empty flow");

    loss_at_full_queue(14);
    resend_after_resynchronization(15, 16);
    hold_ended_by_table_write(17, 18);
    older_marker(19);
    held_flow_cleared(20);
    fifth_hold(21);
    check_counters("losses");
    resend_before_confirmation();
    restart_after_resynchronization();
    passed_over_marker();
    entry_written_in_flight();
    watched_mid_stream(0);
    watched_mid_stream(1);
    first_without_last();
    sixteen_behind(0);
    sixteen_behind(1);
    fifteen_behind_then_loss();
    timeouts_to_e_minus_one();
    resends_short_of_e_minus_one();
    counted_then_confirmed_back_to_back();
    counted_then_held_back_to_back();
    resends_cut_short();
    starts_out_of_order(0, 0);
    starts_out_of_order(1, 0);
    starts_out_of_order(1, 1);
    open_first_left_open(0);
    open_first_left_open(1);
    joined_first_on_emptied_flow();
    open_first_confirmed();
    gap_kept_through_counted_start();
    for (int variant = 0; variant < 3; variant++) go_back_n_after_table_write(variant);
    for (int variant = 0; variant < 3; variant++) resync_ended_by_table_write(variant);

    // the other flows carry generated traffic while flow 10 moves
    traffic.mode[0] = WORKLOAD;
    traffic.mode[1] = WORKLOAD;
    remap(10);
    quiesce();
  endtask

  // A loss while the queue holds 16 entries drops the marker, and the flow resynchronizes at
  // once, so the First ahead of E starts a message with its gap flag although no acknowledgement
  // covered E.
  task automatic loss_at_full_queue(int f);
    bit [23:0] p = traffic.agent[f].next_psn;
    longint qfull_count;
    longint gaps_count;
    traffic.rq(f, ONLY, p);
    settle();
    traffic.rs(f, ACK, p, 1);
    settle();
    for (int i = 1; i <= 16; i++) traffic.rq(f, ONLY, p + 24'(i));
    settle();
    qfull_count = u_model.count_low[QFULL];
    gaps_count = u_model.count_low[GAPS];
    traffic.rq(f, FIRST, p + 18);
    traffic.rq(f, ONLY, p + 16);
    traffic.rq(f, MIDDLE, p + 19);
    traffic.rq(f, FIRST, p + 20);
    traffic.rq(f, MIDDLE, p + 21);
    settle();
    if (u_model.count_low[QFULL] != qfull_count + 1 || u_model.count_low[GAPS] != gaps_count + 1)
      fail("bench: the loss did not meet a full queue");
    traffic.rs(f, ACK, p + 16, 17);
    settle();
    traffic.rq(f, LAST, p + 22);
    settle();
    traffic.rs(f, ACK, p + 22, 18);
    settle();
    traffic.rq(f, ONLY, p + 23);
    settle();
    traffic.rs(f, ACK, p + 23, 19);
    settle();
    traffic.agent[f].next_psn = p + 24;
    traffic.agent[f].msn = 19;
  endtask

  // A packet that only the monitor missed resynchronizes the flow. The go-back-N resend that
  // follows starts behind E, and its First and Only there are retransmissions. Flow f starts again
  // at an Only ahead of E, flow g at an Only exactly at E.
  task automatic resend_after_resynchronization(int f, int g);
    bit [23:0] p = traffic.agent[f].next_psn;
    bit [23:0] q = traffic.agent[g].next_psn;
    longint retrans_count = u_model.count_low[RETRANS];
    traffic.rq(f, ONLY, p);
    traffic.rq(g, ONLY, q);
    settle();
    traffic.rs(f, ACK, p, 1);
    traffic.rs(g, ACK, q, 1);
    settle();
    traffic.rq(f, FIRST, p + 1);
    traffic.rq(f, MIDDLE, p + 2);
    traffic.rq(f, LAST, p + 4);
    traffic.rq(f, ONLY, p + 5);
    traffic.rq(g, ONLY, q + 1);
    traffic.rq(g, ONLY, q + 3);
    settle();
    traffic.rs(f, ACK, p + 5, 3);
    traffic.rs(g, ACK, q + 3, 3);
    settle();
    traffic.rq(f, FIRST, p + 1);
    traffic.rq(f, MIDDLE, p + 2);
    traffic.rq(f, LAST, p + 3);
    traffic.rq(f, LAST, p + 4);
    traffic.rq(f, ONLY, p + 5);
    traffic.rq(f, FIRST, p + 6);
    traffic.rq(f, LAST, p + 7);
    traffic.rq(g, ONLY, q + 1);
    traffic.rq(g, ONLY, q + 2);
    traffic.rq(g, ONLY, q + 3);
    traffic.rq(g, ONLY, q + 4);
    settle();
    traffic.rs(f, ACK, p + 7, 5);
    traffic.rs(g, ACK, q + 4, 6);
    settle();
    if (u_model.count_low[RETRANS] != retrans_count + 3)
      fail("bench: the resends behind E were not three retransmissions");
    traffic.agent[f].next_psn = p + 8;
    traffic.agent[f].msn = 5;
    traffic.agent[g].next_psn = q + 5;
    traffic.agent[g].msn = 6;
  endtask

  // The marker of an earlier hold is retired while the flow holds again. The hold numbers differ,
  // so the flow stays held and the packet at E continues the open message. The flow starts with
  // two Onlys, so that it is confirmed and the Only ahead of E holds it.
  task automatic older_marker(int f);
    bit [23:0] p = traffic.agent[f].next_psn;
    traffic.rq(f, ONLY, p - 1);
    traffic.rq(f, ONLY, p);
    settle();
    traffic.rs(f, ACK, p, 1);
    settle();
    traffic.rq(f, ONLY, p + 2);
    traffic.rq(f, ONLY, p + 1);
    traffic.rq(f, FIRST, p + 2);
    traffic.rq(f, MIDDLE, p + 4);
    settle();
    traffic.rs(f, ACK, p + 1, 2);
    settle();
    traffic.rq(f, MIDDLE, p + 3);
    traffic.rq(f, LAST, p + 4);
    settle();
    traffic.rs(f, ACK, p + 4, 3);
    settle();
    traffic.agent[f].next_psn = p + 5;
    traffic.agent[f].msn = 3;
  endtask

  // A request-table write that names a held flow empties it, so the next Only starts a message at
  // any PSN. The old hold's marker stays queued and is retired during the next hold, which it must
  // not release, since its own hold ended with the write.
  task automatic held_flow_cleared(int f);
    bit [23:0] p = traffic.agent[f].next_psn;
    bit [23:0] q = p + 24'($urandom_range(100, 1000));
    traffic.rq(f, ONLY, p);
    settle();
    traffic.rs(f, ACK, p, 1);
    settle();
    traffic.rq(f, FIRST, p + 1);
    traffic.rq(f, MIDDLE, p + 3);
    settle();
    write_register(12'h400 + 12'(4 * address_of(0, request_qps[f])), {1'b1, 7'(f), request_qps[f]});
    traffic.rq(f, MIDDLE, p + 2);
    traffic.rq(f, ONLY, q);
    traffic.rq(f, FIRST, q + 1);
    traffic.rq(f, MIDDLE, q + 3);
    settle();
    traffic.rs(f, ACK, q, 2);
    settle();
    traffic.rq(f, MIDDLE, q + 2);
    traffic.rq(f, LAST, q + 3);
    settle();
    traffic.rs(f, ACK, q + 3, 3);
    settle();
    traffic.agent[f].next_psn = q + 4;
    traffic.agent[f].msn = 3;
  endtask

  // The last entry retired is the marker of a hold that has ended. Four more holds follow, each
  // ended at E, and the fifth takes the same hold number as that marker, which is long gone.
  task automatic fifth_hold(int f);
    bit [23:0] e = traffic.agent[f].next_psn;
    traffic.rq(f, ONLY, e);
    settle();
    traffic.rs(f, ACK, e++, 1);
    settle();
    traffic.rq(f, FIRST, e++);
    traffic.rq(f, MIDDLE, e + 1);
    traffic.rq(f, MIDDLE, e++);
    settle();
    traffic.rs(f, ACK, e - 1, 1);
    settle();
    for (int hold = 2; hold <= 5; hold++) begin
      traffic.rq(f, MIDDLE, e + 1);
      traffic.rq(f, MIDDLE, e++);
    end
    traffic.rq(f, LAST, e);
    settle();
    traffic.rs(f, ACK, e++, 2);
    settle();
    traffic.agent[f].next_psn = e;
    traffic.agent[f].msn = 2;
  endtask

  // A response-table write that names a held flow empties its queue and ends the hold. On flow f
  // the next request at E continues the open message. On flow g a packet ahead of E starts a
  // second hold, which the first hold would have ignored.
  task automatic hold_ended_by_table_write(int f, int g);
    bit [23:0] p = traffic.agent[f].next_psn;
    bit [23:0] q = traffic.agent[g].next_psn;
    longint gaps_count = u_model.count_low[GAPS];
    traffic.rq(f, ONLY, p);
    traffic.rq(g, ONLY, q);
    settle();
    traffic.rs(f, ACK, p, 1);
    traffic.rs(g, ACK, q, 1);
    settle();
    traffic.rq(f, FIRST, p + 1);
    traffic.rq(f, MIDDLE, p + 3);
    traffic.rq(g, FIRST, q + 1);
    traffic.rq(g, MIDDLE, q + 3);
    settle();
    write_register(12'h800 + 12'(4 * address_of(1, response_qps[f])), {1'b1, 7'(f), response_qps[f]});
    write_register(12'h800 + 12'(4 * address_of(1, response_qps[g])), {1'b1, 7'(g), response_qps[g]});
    traffic.rq(f, MIDDLE, p + 2);
    traffic.rq(f, LAST, p + 3);
    traffic.rq(g, MIDDLE, q + 3);
    traffic.rq(g, MIDDLE, q + 2);
    traffic.rq(g, MIDDLE, q + 3);
    traffic.rq(g, LAST, q + 4);
    settle();
    traffic.rs(f, ACK, p + 3, 40);
    traffic.rs(g, ACK, q + 4, 50);
    settle();
    if (u_model.count_low[GAPS] != gaps_count + 3) fail("bench: the holds are not the three intended");
    traffic.rq(f, ONLY, p + 6);
    traffic.rq(f, ONLY, p + 4);
    traffic.rq(f, ONLY, p + 5);
    traffic.rq(f, ONLY, p + 6);
    settle();
    traffic.rs(f, ACK, p + 6, 43);
    settle();
    traffic.agent[f].next_psn = p + 7;
    traffic.agent[f].msn = 43;
    traffic.agent[g].next_psn = q + 5;
    traffic.agent[g].msn = 50;
  endtask

  function automatic void expect_counter(int n, longint value, string scenario);
    if (u_model.count_low[n] != value)
      fail($sformatf("bench: scenario '%s' left the model's %s at %0d, intended %0d", scenario, counter_name(n),
                     u_model.count_low[n], value));
  endfunction

  // -- unconfirmed flows and passed-over markers

  function automatic send_item request_sent(int f, int kind, bit [23:0] psn);
    send_item item = traffic.request_item(traffic.agent[f], request_opcode(kind, 1'($urandom), 1'($urandom)), psn);
    traffic.script[0].push_back(item);
    return item;
  endfunction

  function automatic send_item ack_sent(int f, bit [23:0] psn, bit [23:0] msn, int kind = ACK);
    send_item item = traffic.ack_item(traffic.agent[f], kind, psn, msn);
    traffic.script[1].push_back(item);
    return item;
  endfunction

  // the record of a message, from the timestamps launched with its first packet and with its acknowledgement
  function automatic bit [63:0] record_of(int f, send_item first, send_item ack, int count, bit gap, bit [23:0] psn,
                                          int kind = ACK);
    return {ack.descriptor[127:96] - first.descriptor[127:96], 7'(f), 7'(count), gap, 2'(kind), psn[14:0]};
  endfunction

  // the records of flow f since logging began, in order
  function automatic void check_records(int f, bit [63:0] wanted [$], string where);
    bit [63:0] seen [$];
    foreach (record_log[i]) if (int'(record_log[i][31:25]) == f) seen.push_back(record_log[i]);
    $display("%s: flow %0d gave %0d records, %0d expected", where, f, seen.size(), wanted.size());
    foreach (wanted[i])
      if (i >= seen.size() || seen[i] != wanted[i]) begin
        fail($sformatf("%s: record %0d of flow %0d is %s, expected %s", where, i, f,
                       i < seen.size() ? record_text(seen[i]) : "missing", record_text(wanted[i])));
        return;
      end
    if (seen.size() > wanted.size())
      fail($sformatf("%s: flow %0d gave %0d records, expected %0d, the first extra %s", where, f, seen.size(),
                     wanted.size(), record_text(seen[wanted.size()])));
  endfunction

  int event_numbers [6] = '{GAPS, RETRANS, IGNORED, ABANDONED, STALE, MSN_ERR};

  task automatic read_events(output longint values [6]);
    apb_request r [6];
    foreach (event_numbers[i]) r[i] = post(0, 12'h040 + 12'(4 * event_numbers[i]), 0, 1);
    apb_wait(r[5]);
    foreach (event_numbers[i]) values[i] = r[i].rdata;
  endtask

  // each event counter must have risen by exactly the count that the interface gives
  task automatic check_events(longint opening [6], int wanted [6], string where);
    longint closing [6];
    read_events(closing);
    foreach (event_numbers[i])
      if (closing[i] - opening[i] != wanted[i])
        fail($sformatf("%s: %s rose by %0d, expected %0d", where, counter_name(event_numbers[i]), closing[i] - opening[i],
                       wanted[i]));
  endtask

  // A First or Only resent at E - 1 before the flow is confirmed repeats the packet that set E. It
  // is a retransmission, so the message is queued once and keeps the first timestamp. Flow x starts
  // with an Only and flow y with a First while fresh, and the other way round after a request-table
  // write has emptied them. The first round resends at once, the second after a pause.
  task automatic resend_before_confirmation();
    string where = "resend at E - 1 before confirmation";
    int flows [2];
    bit [63:0] wanted [2][$];
    longint opening [6];
    add_flow(flows[0]);
    add_flow(flows[1]);
    read_events(opening);
    record_log.delete();
    logging_records = 1;
    for (int round = 0; round < 2; round++) begin
      send_item first [2];
      send_item ack [2];
      bit [23:0] last [2];
      if (round)
        foreach (flows[i])
          write_register(12'h400 + 12'(4 * address_of(0, request_qps[flows[i]])),
                         {1'b1, 7'(flows[i]), request_qps[flows[i]]});
      foreach (flows[i]) begin
        int f = flows[i];
        int kind = i == round ? ONLY : FIRST;
        bit [23:0] p = traffic.agent[f].next_psn;
        first[i] = request_sent(f, kind, p);
        if (round) settle();
        void'(request_sent(f, kind, p));
        if (kind == FIRST) void'(request_sent(f, LAST, p + 1));
        last[i] = kind == ONLY ? p : p + 1;
        traffic.agent[f].next_psn = last[i] + 1;
      end
      settle();
      foreach (flows[i]) ack[i] = ack_sent(flows[i], last[i], traffic.agent[flows[i]].msn + 1);
      settle();
      foreach (flows[i]) begin
        wanted[i].push_back(record_of(flows[i], first[i], ack[i], i == round ? 1 : 2, 0, last[i]));
        traffic.agent[flows[i]].msn++;
      end
    end
    wait_records();
    logging_records = 0;
    foreach (flows[i]) check_records(flows[i], wanted[i], where);
    check_events(opening, '{0, 4, 0, 0, 0, 0}, where);
    check_counters(where);
  endtask

  // A resynchronizing flow takes E from its next First or Only at or ahead of E and is unconfirmed.
  // Flow x loses a First to a hold and takes an Only three ahead of E. The go-back-N resend from two
  // behind it is made of retransmissions, and the Only gives its record, with its gap flag and its
  // first timestamp, once its own resend is acknowledged. Flow y takes a First far ahead of its PSNs,
  // as a descriptor joined from two packets can carry. Its next 16 starts are retransmissions and
  // give no record, and so is the Last of the 16th message, which follows them. The far First stays
  // open through them, and the First of the 17th message starts y again and abandons it. A timeout
  // resend of the 17 messages before the 17th's Last counts 16 starts again and restarts nothing,
  // since the restart cleared the count, and leaves the 17th message open. Its First at E - 1
  // confirms y, and the Last that follows at E completes the message with two packets, timed from
  // its first transmission.
  task automatic restart_after_resynchronization();
    string where = "restart after resynchronization";
    int x;
    int y;
    bit [23:0] p;
    bit [23:0] q;
    bit [23:0] m;
    bit [23:0] n;
    bit [63:0] wanted [2][$];
    longint opening [11];
    send_item first [3];
    send_item ack [2];
    add_flow(x);
    add_flow(y);
    p = traffic.agent[x].next_psn;
    q = traffic.agent[y].next_psn;
    m = traffic.agent[x].msn;
    n = traffic.agent[y].msn;
    read_moves(opening);
    record_log.delete();
    logging_records = 1;

    // both flows confirmed and acknowledged
    first[0] = request_sent(x, ONLY, p);
    first[1] = request_sent(y, ONLY, q);
    first[2] = request_sent(y, ONLY, q + 1);
    settle();
    ack[0] = ack_sent(x, p, m + 1);
    ack[1] = ack_sent(y, q + 1, n + 2);
    settle();
    wanted[0].push_back(record_of(x, first[0], ack[0], 1, 0, p));
    wanted[1].push_back(record_of(y, first[1], ack[1], 1, 0, q));
    wanted[1].push_back(record_of(y, first[2], ack[1], 1, 0, q + 1));

    // a hold on each, whose marker the next ACK retires
    traffic.rq(x, FIRST, p + 1);
    traffic.rq(x, LAST, p + 3);
    traffic.rq(y, ONLY, q + 3);
    settle();
    traffic.rs(x, ACK, p + 3, m + 1);
    traffic.rs(y, ACK, q + 3, n + 2);
    settle();

    // taken ahead of E, then a resend from behind it
    first[0] = request_sent(x, ONLY, p + 5);
    traffic.rq(x, ONLY, p + 2);
    traffic.rq(x, FIRST, p + 3);
    traffic.rq(x, LAST, p + 4);
    traffic.rq(y, FIRST, q + 24'h4000);
    settle();
    traffic.rs(x, ACK, p + 4, m + 3);
    settle();
    traffic.rq(x, ONLY, p + 5);
    settle();
    ack[0] = ack_sent(x, p + 5, m + 4);
    settle();
    wanted[0].push_back(record_of(x, first[0], ack[0], 1, 1, p + 5));

    // sixteen starts behind the far E, the 17th message, and a timeout resend before its Last
    for (int resend = 0; resend < 2; resend++) begin
      for (int i = 4; i < 19; i++) traffic.rq(y, ONLY, q + 24'(i));
      traffic.rq(y, FIRST, q + 19);
      traffic.rq(y, LAST, q + 20);
      if (resend) traffic.rq(y, FIRST, q + 21);
      else first[1] = request_sent(y, FIRST, q + 21);
      settle();
    end
    traffic.rq(y, LAST, q + 22);
    settle();
    ack[1] = ack_sent(y, q + 22, n + 19);
    settle();
    wanted[1].push_back(record_of(y, first[1], ack[1], 2, 0, q + 22));
    first[2] = request_sent(y, ONLY, q + 23);
    settle();
    ack[1] = ack_sent(y, q + 23, n + 20);
    settle();
    wanted[1].push_back(record_of(y, first[2], ack[1], 1, 0, q + 23));

    wait_records();
    logging_records = 0;
    check_records(x, wanted[0], where);
    check_records(y, wanted[1], where);
    check_moves(opening, '{2, 40, 0, 2, 0, 0, 2, 6, 8, 0, 6}, where);
    check_counters(where);
    traffic.agent[x].next_psn = p + 6;
    traffic.agent[x].msn = m + 4;
    traffic.agent[y].next_psn = q + 24;
    traffic.agent[y].msn = n + 20;
  endtask

  // A hold's marker must end a hold of its number even when it is passed over. Nothing is queued
  // while a flow is held, so the marker can only meet a hold of its number after the two-bit hold
  // number has come round. A request-table write ends the first hold and leaves its marker queued,
  // and the flow takes an Only behind the marker's PSN. Four more holds follow, each ended at E
  // but the last. The ACK of the Only alone passes the marker over, which resynchronizes the flow.
  task automatic passed_over_marker();
    string where = "passed-over marker";
    int z;
    bit [23:0] p;
    bit [23:0] m;
    bit [63:0] wanted [$];
    longint opening [6];
    send_item first [2];
    send_item ack;
    add_flow(z);
    p = traffic.agent[z].next_psn;
    m = traffic.agent[z].msn;
    read_events(opening);
    record_log.delete();
    logging_records = 1;
    first[0] = request_sent(z, ONLY, p);
    settle();
    ack = ack_sent(z, p, m + 1);
    settle();
    wanted.push_back(record_of(z, first[0], ack, 1, 0, p));

    // the first hold's marker carries p + 2
    traffic.rq(z, FIRST, p + 1);
    traffic.rq(z, MIDDLE, p + 3);
    settle();
    write_register(12'h400 + 12'(4 * address_of(0, request_qps[z])), {1'b1, 7'(z), request_qps[z]});
    first[0] = request_sent(z, ONLY, p + 1);
    for (int hold = 2; hold <= 5; hold++) begin
      traffic.rq(z, MIDDLE, p + 24'(hold) + 1);
      if (hold < 5) traffic.rq(z, MIDDLE, p + 24'(hold));
    end
    settle();
    ack = ack_sent(z, p + 1, m + 2);
    settle();
    wanted.push_back(record_of(z, first[0], ack, 1, 0, p + 1));

    // resynchronized, the flow starts at the next Only ahead of E with its gap flag
    first[0] = request_sent(z, ONLY, p + 6);
    first[1] = request_sent(z, FIRST, p + 7);
    traffic.rq(z, LAST, p + 8);
    settle();
    ack = ack_sent(z, p + 8, m + 4);
    settle();
    wanted.push_back(record_of(z, first[0], ack, 1, 1, p + 6));
    wanted.push_back(record_of(z, first[1], ack, 2, 0, p + 8));
    first[0] = request_sent(z, ONLY, p + 9);
    settle();
    ack = ack_sent(z, p + 9, m + 5);
    settle();
    wanted.push_back(record_of(z, first[0], ack, 1, 0, p + 9));

    wait_records();
    logging_records = 0;
    check_records(z, wanted, where);
    check_events(opening, '{5, 0, 3, 0, 0, 0}, where);
    check_counters(where);
    traffic.agent[z].next_psn = p + 10;
    traffic.agent[z].msn = m + 5;
  endtask

  // counters that the cases below hold to the counts of the interface, apart from the model
  int move_numbers [11] = '{GAPS, RETRANS, IGNORED, ABANDONED, QFULL, STALE, MSN_ERR, MESSAGES, ACKS, NAKS, RECORDS};

  task automatic read_moves(output longint values [11]);
    apb_request r [11];
    foreach (move_numbers[i]) r[i] = post(0, 12'h040 + 12'(4 * move_numbers[i]), 0, 1);
    apb_wait(r[10]);
    foreach (move_numbers[i]) values[i] = r[i].rdata;
  endtask

  task automatic check_moves(longint opening [11], int wanted [11], string where);
    longint closing [11];
    read_moves(closing);
    foreach (move_numbers[i])
      if (closing[i] - opening[i] != wanted[i])
        fail($sformatf("%s: %s rose by %0d, expected %0d", where, counter_name(move_numbers[i]), closing[i] - opening[i],
                       wanted[i]));
  endtask

  task automatic start_case(output int f, output bit [23:0] p, output bit [23:0] m, output longint opening [11]);
    add_flow(f);
    p = traffic.agent[f].next_psn;
    m = traffic.agent[f].msn;
    read_moves(opening);
    record_log.delete();
    logging_records = 1;
  endtask

  task automatic end_case(int f, bit [63:0] wanted [$], longint opening [11], int moves [11], string where);
    wait_records();
    logging_records = 0;
    check_records(f, wanted, where);
    check_moves(opening, moves, where);
    check_counters(where);
  endtask

  // two Onlys, each acknowledged on its own, so the flow is confirmed and its context set
  task automatic in_step(int f, bit [23:0] p, bit [23:0] m, ref bit [63:0] wanted [$]);
    for (int i = 0; i < 2; i++) begin
      send_item first = request_sent(f, ONLY, p + 24'(i));
      send_item ack;
      settle();
      ack = ack_sent(f, p + 24'(i), m + 24'(i) + 1);
      settle();
      wanted.push_back(record_of(f, first, ack, 1, 0, p + 24'(i)));
    end
  endtask

  // The request entry of a flow in step is written again while Onlys P + 2 and P + 3 are in flight,
  // and the responder lost P + 2 after the tap. The flow takes E again from Only P + 4. The NAK's
  // go-back-N resend repeats P + 2 and P + 3 behind E and P + 4 at E - 1, all retransmissions, so
  // each of the five messages gives one record, from its first transmission.
  task automatic entry_written_in_flight();
    string where = "request entry written with messages in flight";
    int f;
    bit [23:0] p;
    bit [23:0] m;
    bit [63:0] wanted [$];
    longint opening [11];
    send_item first [5];
    send_item ack;
    start_case(f, p, m, opening);
    in_step(f, p, m, wanted);
    first[2] = request_sent(f, ONLY, p + 2);
    first[3] = request_sent(f, ONLY, p + 3);
    settle();
    write_register(12'h400 + 12'(4 * address_of(0, request_qps[f])), {1'b1, 7'(f), request_qps[f]});
    first[4] = request_sent(f, ONLY, p + 4);
    settle();
    traffic.rs(f, NAK, p + 2, m + 2);
    settle();
    for (int i = 2; i <= 4; i++) traffic.rq(f, ONLY, p + 24'(i));
    settle();
    ack = ack_sent(f, p + 4, m + 5);
    settle();
    for (int i = 2; i <= 4; i++) wanted.push_back(record_of(f, first[i], ack, 1, 0, p + 24'(i)));
    end_case(f, wanted, opening, '{0, 3, 0, 0, 0, 0, 0, 5, 3, 1, 5}, where);
    traffic.agent[f].next_psn = p + 5;
    traffic.agent[f].msn = m + 5;
  endtask

  // The engine starts to watch a flow at Only Q, after the responder lost Q - 2 and Q - 1. The NAK's
  // go-back-N resend repeats them behind E and Q at E - 1. Only Q gives a record, from its first
  // transmission, when the responder acknowledges Q at once or Q - 2, Q - 1 and Q one by one. Each
  // acknowledgement that advances the MSN past the messages it retires counts in MSN_ERR.
  task automatic watched_mid_stream(bit one_by_one);
    string where = one_by_one ? "watched from mid-stream, ACKs one by one" : "watched from mid-stream";
    int f;
    bit [23:0] q;
    bit [23:0] m;
    bit [63:0] wanted [$];
    longint opening [11];
    send_item first;
    send_item ack;
    start_case(f, q, m, opening);
    q = q + 2;
    first = request_sent(f, ONLY, q);
    settle();
    traffic.rs(f, NAK, q - 2, m);
    settle();
    for (int i = 2; i >= 0; i--) traffic.rq(f, ONLY, q - 24'(i));
    settle();
    if (one_by_one) begin
      traffic.rs(f, ACK, q - 2, m + 1);
      traffic.rs(f, ACK, q - 1, m + 2);
    end
    ack = ack_sent(f, q, m + 3);
    settle();
    wanted.push_back(record_of(f, first, ack, 1, 0, q));
    end_case(f, wanted, opening, '{0, 3, 0, 0, 0, 0, one_by_one ? 2 : 1, 1, one_by_one ? 3 : 1, 1, 1}, where);
    traffic.agent[f].next_psn = q + 1;
    traffic.agent[f].msn = m + 3;
  endtask

  // The first message of a flow lost its Last P + 1 before the tap and the responder. The flow takes
  // E from First P and holds at First P + 2, as a confirmed flow does, so message P keeps its first
  // timestamp and takes the gap flag. The NAK's go-back-N resend ends the hold at E. Message P + 2
  // is timed from its resent First, because the hold ignored the first one.
  task automatic first_without_last();
    string where = "first message without its Last";
    int f;
    bit [23:0] p;
    bit [23:0] m;
    bit [63:0] wanted [$];
    longint opening [11];
    send_item first;
    send_item resent;
    send_item ack;
    start_case(f, p, m, opening);
    first = request_sent(f, FIRST, p);
    traffic.rq(f, FIRST, p + 2);
    traffic.rq(f, LAST, p + 3);
    settle();
    traffic.rs(f, NAK, p + 1, m);
    settle();
    traffic.rq(f, LAST, p + 1);
    resent = request_sent(f, FIRST, p + 2);
    traffic.rq(f, LAST, p + 3);
    settle();
    ack = ack_sent(f, p + 3, m + 2);
    settle();
    wanted.push_back(record_of(f, first, ack, 2, 1, p + 1));
    wanted.push_back(record_of(f, resent, ack, 2, 0, p + 3));
    end_case(f, wanted, opening, '{1, 0, 1, 0, 0, 0, 0, 2, 1, 1, 2}, where);
    traffic.agent[f].next_psn = p + 4;
    traffic.agent[f].msn = m + 2;
  endtask

  // The bound of the count. Sixteen Onlys of a flow in step are queued when its request entry is
  // written again, and the flow takes E from the First of the 17th message. The NAK's go-back-N
  // resend repeats the 16 Onlys, each behind E and not at E - 1, and the First at E - 1. The count
  // reaches 16 with the First still open, and the First at E - 1 restarts nothing and confirms the
  // flow, so each of the 16 Onlys gives one record, from its first transmission. The resend is
  // acknowledged before the Last comes, so the queue has room for the 17th message, which gives
  // its record with two packets. The timeout resend of that message after its Last is a
  // retransmission. In the second variant a late copy of Only P + 17 follows the resend, as a
  // timeout resend that races it, and must count as a retransmission only, because the First at
  // E - 1 has confirmed the flow.
  task automatic sixteen_behind(bit late);
    string where = late ? "16 starts resent behind E, then a late Only" : "16 starts resent behind E";
    int f;
    bit [23:0] p;
    bit [23:0] m;
    bit [63:0] wanted [$];
    longint opening [11];
    send_item first [19];
    send_item ack;
    start_case(f, p, m, opening);
    in_step(f, p, m, wanted);
    for (int i = 2; i < 18; i++) first[i] = request_sent(f, ONLY, p + 24'(i));
    settle();
    write_register(12'h400 + 12'(4 * address_of(0, request_qps[f])), {1'b1, 7'(f), request_qps[f]});
    first[18] = request_sent(f, FIRST, p + 18);
    settle();
    traffic.rs(f, NAK, p + 2, m + 2);
    settle();
    for (int i = 2; i < 18; i++) traffic.rq(f, ONLY, p + 24'(i));
    traffic.rq(f, FIRST, p + 18);
    settle();
    if (late) begin
      traffic.rq(f, ONLY, p + 17);
      settle();
    end
    ack = ack_sent(f, p + 17, m + 18);
    settle();
    for (int i = 2; i < 18; i++) wanted.push_back(record_of(f, first[i], ack, 1, 0, p + 24'(i)));
    traffic.rq(f, LAST, p + 19);
    settle();
    traffic.rq(f, FIRST, p + 18);
    traffic.rq(f, LAST, p + 19);
    settle();
    ack = ack_sent(f, p + 19, m + 19);
    settle();
    wanted.push_back(record_of(f, first[18], ack, 2, 0, p + 19));
    end_case(f, wanted, opening, '{0, late ? 20 : 19, 0, 0, 0, 0, 0, 19, 4, 1, 19}, where);
    traffic.agent[f].next_psn = p + 20;
    traffic.agent[f].msn = m + 19;
  endtask

  // The engine starts to watch a flow at Only Q, and a NAK sends the requester back 15 messages. The
  // resend repeats 15 starts behind E and Q at E - 1, which confirms the flow. Q + 1 is then lost
  // at the tap, and Only Q + 2 ahead of E holds the flow. The ACK retires the marker, and the
  // resynchronized flow takes Only Q + 3 with its gap flag.
  task automatic fifteen_behind_then_loss();
    string where = "15 starts resent behind E, then a loss";
    int f;
    bit [23:0] q;
    bit [23:0] m;
    bit [63:0] wanted [$];
    longint opening [11];
    send_item first;
    send_item ack;
    start_case(f, q, m, opening);
    q = q + 15;
    first = request_sent(f, ONLY, q);
    settle();
    traffic.rs(f, NAK, q - 15, m);
    settle();
    for (int i = 15; i >= 0; i--) traffic.rq(f, ONLY, q - 24'(i));
    settle();
    ack = ack_sent(f, q, m + 16);
    settle();
    wanted.push_back(record_of(f, first, ack, 1, 0, q));
    traffic.rq(f, ONLY, q + 2);
    settle();
    traffic.rs(f, ACK, q + 2, m + 18);
    settle();
    first = request_sent(f, ONLY, q + 3);
    settle();
    ack = ack_sent(f, q + 3, m + 19);
    settle();
    wanted.push_back(record_of(f, first, ack, 1, 1, q + 3));
    end_case(f, wanted, opening, '{1, 16, 0, 0, 0, 0, 2, 2, 3, 1, 2}, where);
    traffic.agent[f].next_psn = q + 4;
    traffic.agent[f].msn = m + 19;
  endtask

  // Nine timeout resends of three messages in flight on a flow that is not yet confirmed. The
  // request entry of a flow in step is written again with Only P + 2 and First P + 3, Last P + 4 in
  // flight, and the flow takes E from Only P + 5. The first resend counts two starts behind E and
  // then repeats Only P + 5 at E - 1, which confirms the flow, so the eight after it are
  // retransmissions of a confirmed flow and nothing starts the flow again. Each message gives one
  // record, from its first transmission, and the next message at E opens with a packet count of one.
  task automatic timeouts_to_e_minus_one();
    string where = "nine timeout resends to E - 1";
    int f;
    bit [23:0] p;
    bit [23:0] m;
    bit [63:0] wanted [$];
    longint opening [11];
    send_item first [3];
    send_item ack;
    start_case(f, p, m, opening);
    in_step(f, p, m, wanted);
    first[0] = request_sent(f, ONLY, p + 2);
    first[1] = request_sent(f, FIRST, p + 3);
    traffic.rq(f, LAST, p + 4);
    settle();
    write_register(12'h400 + 12'(4 * address_of(0, request_qps[f])), {1'b1, 7'(f), request_qps[f]});
    first[2] = request_sent(f, ONLY, p + 5);
    settle();
    for (int resend = 0; resend < 9; resend++) begin
      traffic.rq(f, ONLY, p + 2);
      traffic.rq(f, FIRST, p + 3);
      traffic.rq(f, LAST, p + 4);
      traffic.rq(f, ONLY, p + 5);
      settle();
    end
    ack = ack_sent(f, p + 5, m + 5);
    settle();
    wanted.push_back(record_of(f, first[0], ack, 1, 0, p + 2));
    wanted.push_back(record_of(f, first[1], ack, 2, 0, p + 4));
    wanted.push_back(record_of(f, first[2], ack, 1, 0, p + 5));
    first[0] = request_sent(f, FIRST, p + 6);
    traffic.rq(f, MIDDLE, p + 7);
    traffic.rq(f, LAST, p + 8);
    settle();
    ack = ack_sent(f, p + 8, m + 6);
    settle();
    wanted.push_back(record_of(f, first[0], ack, 3, 0, p + 8));
    end_case(f, wanted, opening, '{0, 36, 0, 0, 0, 0, 0, 6, 4, 0, 6}, where);
    traffic.agent[f].next_psn = p + 9;
    traffic.agent[f].msn = m + 6;
  endtask

  // The request entry of a flow in step is written again with Onlys P + 2 and P + 3 in flight, and
  // the flow takes E from Only P + 4. Eight timeout resends repeat P + 2 and P + 3 but lose P + 4
  // before the tap. The first counts two starts, and the other seven repeat starts already counted,
  // so the count stays at two. The ninth resend reaches the tap whole, and P + 4 at E - 1 confirms
  // the flow. Each message gives one record, from its first transmission.
  task automatic resends_short_of_e_minus_one();
    string where = "eight resends short of E - 1";
    int f;
    bit [23:0] p;
    bit [23:0] m;
    bit [63:0] wanted [$];
    longint opening [11];
    send_item first [5];
    send_item ack;
    start_case(f, p, m, opening);
    in_step(f, p, m, wanted);
    for (int i = 2; i <= 3; i++) first[i] = request_sent(f, ONLY, p + 24'(i));
    settle();
    write_register(12'h400 + 12'(4 * address_of(0, request_qps[f])), {1'b1, 7'(f), request_qps[f]});
    first[4] = request_sent(f, ONLY, p + 4);
    settle();
    for (int resend = 0; resend < 8; resend++) begin
      traffic.rq(f, ONLY, p + 2);
      traffic.rq(f, ONLY, p + 3);
      settle();
    end
    for (int i = 2; i <= 4; i++) traffic.rq(f, ONLY, p + 24'(i));
    settle();
    ack = ack_sent(f, p + 4, m + 5);
    settle();
    for (int i = 2; i <= 4; i++) wanted.push_back(record_of(f, first[i], ack, 1, 0, p + 24'(i)));
    end_case(f, wanted, opening, '{0, 19, 0, 0, 0, 0, 0, 5, 3, 0, 5}, where);
    traffic.agent[f].next_psn = p + 5;
    traffic.agent[f].msn = m + 5;
  endtask

  // A write of the word that keeps E is followed by a packet of the same flow in the next cycle,
  // which must see the new count. The request lanes run at 0.95 ns, so packets in consecutive
  // request slots mostly reach the assembler in consecutive core cycles. A fresh flow takes E
  // from Only Q, and a resend repeats Q - 15 to Q - 1, 15 starts counted one after the other, then
  // Q at E - 1, which clears the count, and goes on at once with First Q + 1 and Last Q + 2. The
  // First must find no open message, and no start may restart the flow.
  task automatic counted_then_confirmed_back_to_back();
    string where = "starts counted and confirmed back to back";
    int f;
    bit [23:0] q;
    bit [23:0] m;
    bit [63:0] wanted [$];
    longint opening [11];
    send_item first [2];
    send_item ack;
    start_case(f, q, m, opening);
    q = q + 15;
    first[0] = request_sent(f, ONLY, q);
    settle();
    for (int i = 15; i >= 0; i--) traffic.rq(f, ONLY, q - 24'(i));
    first[1] = request_sent(f, FIRST, q + 1);
    traffic.rq(f, LAST, q + 2);
    settle();
    ack = ack_sent(f, q + 2, m + 18);
    settle();
    wanted.push_back(record_of(f, first[0], ack, 1, 0, q));
    wanted.push_back(record_of(f, first[1], ack, 2, 0, q + 2));
    end_case(f, wanted, opening, '{0, 16, 0, 0, 0, 0, 0, 2, 1, 0, 2}, where);
    traffic.agent[f].next_psn = q + 3;
    traffic.agent[f].msn = m + 18;
  endtask

  // As above, but the count is cleared by a hold. A fresh flow takes E from Only R. In consecutive
  // request slots come R - 2 and R - 1, two starts counted, Only R + 2 ahead of E, which holds and
  // confirms the flow, and Only R + 1 at E, which ends the hold with no message open and so takes
  // the gap flag, then R + 2 again at E. The marker at R + 1 is retired after the hold has ended.
  task automatic counted_then_held_back_to_back();
    string where = "starts counted and held back to back";
    int f;
    bit [23:0] r;
    bit [23:0] m;
    bit [63:0] wanted [$];
    longint opening [11];
    send_item first [3];
    send_item ack;
    start_case(f, r, m, opening);
    r = r + 2;
    first[0] = request_sent(f, ONLY, r);
    settle();
    traffic.rq(f, ONLY, r - 2);
    traffic.rq(f, ONLY, r - 1);
    traffic.rq(f, ONLY, r + 2);
    first[1] = request_sent(f, ONLY, r + 1);
    first[2] = request_sent(f, ONLY, r + 2);
    settle();
    ack = ack_sent(f, r + 2, m + 5);
    settle();
    wanted.push_back(record_of(f, first[0], ack, 1, 0, r));
    wanted.push_back(record_of(f, first[1], ack, 1, 1, r + 1));
    wanted.push_back(record_of(f, first[2], ack, 1, 0, r + 2));
    end_case(f, wanted, opening, '{1, 2, 0, 0, 0, 0, 0, 3, 1, 0, 3}, where);
    traffic.agent[f].next_psn = r + 3;
    traffic.agent[f].msn = m + 5;
  endtask

  // kinds of the packets of messages of three packets from P + 2 on
  function automatic int three_packet_kind(int offset);
    case ((offset - 2) % 3)
      0: return FIRST;
      1: return MIDDLE;
      default: return LAST;
    endcase
  endfunction

  // Twelve messages of three packets, M1 to M12 at P + 2 to P + 37, are in flight when the request
  // entry of a flow in step is written again, and the flow takes E from Only Q at P + 38. The
  // responder lost M1's First after the tap. The NAK's resend is cut short after M12's Middle, and
  // M4's Middle is lost again after the tap, so a second NAK sends the requester back to P + 12. The
  // first resend counts the 12 Firsts. The second repeats only starts at or behind the last one
  // counted, so none counts, and it ends with Q at E - 1, which confirms the flow. The second NAK
  // retires M1 to M3 and the ACK of Q the other ten messages, each with one record in PSN order,
  // timed from its first transmission.
  task automatic resends_cut_short();
    string where = "resends cut short before E - 1";
    int f;
    bit [23:0] p;
    bit [23:0] m;
    bit [63:0] wanted [$];
    longint opening [11];
    send_item first [13];
    send_item nak;
    send_item ack;
    start_case(f, p, m, opening);
    in_step(f, p, m, wanted);
    for (int i = 2; i <= 37; i++)
      if (three_packet_kind(i) == FIRST) first[(i - 2) / 3] = request_sent(f, FIRST, p + 24'(i));
      else traffic.rq(f, three_packet_kind(i), p + 24'(i));
    settle();
    write_register(12'h400 + 12'(4 * address_of(0, request_qps[f])), {1'b1, 7'(f), request_qps[f]});
    first[12] = request_sent(f, ONLY, p + 38);
    settle();
    traffic.rs(f, NAK, p + 2, m + 2);
    settle();
    for (int i = 2; i <= 36; i++) if (i != 12) traffic.rq(f, three_packet_kind(i), p + 24'(i));
    settle();
    nak = ack_sent(f, p + 12, m + 5, NAK);
    settle();
    for (int i = 12; i <= 37; i++) traffic.rq(f, three_packet_kind(i), p + 24'(i));
    traffic.rq(f, ONLY, p + 38);
    settle();
    ack = ack_sent(f, p + 38, m + 15);
    settle();
    for (int i = 0; i < 3; i++) wanted.push_back(record_of(f, first[i], nak, 3, 0, p + 24'(3 * i + 4), NAK));
    for (int i = 3; i < 12; i++) wanted.push_back(record_of(f, first[i], ack, 3, 0, p + 24'(3 * i + 4)));
    wanted.push_back(record_of(f, first[12], ack, 1, 0, p + 38));
    end_case(f, wanted, opening, '{0, 61, 0, 0, 0, 0, 0, 15, 3, 2, 15}, where);
    traffic.agent[f].next_psn = p + 39;
    traffic.agent[f].msn = m + 15;
  endtask

  // A count that follows the word bypass. A fresh flow takes E from Only Q, and 14 pairs of Onlys
  // follow in consecutive request slots, Q - 29 then Q - 30, Q - 27 then Q - 28, up to Q - 3 then
  // Q - 4. The first of each pair lies ahead of every start counted and counts. The second lies
  // behind it and must not count, although it is ahead of the start that the macro still holds
  // when the two reach the assembler in consecutive cycles. The count stays at 14, and Q at E - 1
  // confirms the flow, so nothing starts it again. With a slot between the two of each pair, the
  // second mostly reaches the table stage while the first is in the write register, so it must take
  // the last counted start from that register. That runs on two fresh flows, with their PSNs in the
  // lower and the upper half of the serial space, so that a compare with a start that was never
  // written fails on one of them.
  task automatic starts_out_of_order(int slots, bit upper);
    string where = slots ? $sformatf("starts out of order a slot apart (%0d)", upper) : "starts out of order back to back";
    int f;
    bit [23:0] q;
    bit [23:0] m;
    bit [63:0] wanted [$];
    longint opening [11];
    send_item first [2];
    send_item ack;
    start_case(f, q, m, opening);
    if (slots) q = {upper, 1'b0, q[21:0]} + 24'h100;
    q = q + 30;
    first[0] = request_sent(f, ONLY, q);
    settle();
    for (int i = 29; i > 2; i -= 2) begin
      traffic.rq(f, ONLY, q - 24'(i));
      traffic.pause(0, slots);
      traffic.rq(f, ONLY, q - 24'(i + 1));
    end
    traffic.rq(f, ONLY, q);
    first[1] = request_sent(f, FIRST, q + 1);
    traffic.rq(f, LAST, q + 2);
    settle();
    ack = ack_sent(f, q + 2, m + 33);
    settle();
    wanted.push_back(record_of(f, first[0], ack, 1, 0, q));
    wanted.push_back(record_of(f, first[1], ack, 2, 0, q + 2));
    end_case(f, wanted, opening, '{0, 29, 0, 0, 0, 0, 0, 2, 1, 0, 2}, where);
    traffic.agent[f].next_psn = q + 3;
    traffic.agent[f].msn = m + 33;
  endtask

  // The request entry of a flow in step is written again with Onlys P + 2 and P + 3 in flight, and
  // the flow takes E from First P + 4, which opens a message. Only P + 2 comes back before any
  // other packet of that message, after a NAK (0) or as a timeout resend in the slot after the
  // First (1). P + 2 and P + 3 count and leave the message open, and P + 4 at E - 1 confirms the
  // flow, so the Middle and Last of the resent message at E complete it with three packets, timed
  // from First P + 4. The ACK of P + 6 gives the three records, and the next two messages give
  // theirs as usual.
  task automatic open_first_left_open(int variant);
    string where = $sformatf("open First left open by a resend (%0d)", variant);
    int f;
    bit [23:0] p;
    bit [23:0] m;
    bit [63:0] wanted [$];
    longint opening [11];
    send_item first [5];
    send_item ack;
    start_case(f, p, m, opening);
    in_step(f, p, m, wanted);
    first[2] = request_sent(f, ONLY, p + 2);
    first[3] = request_sent(f, ONLY, p + 3);
    settle();
    write_register(12'h400 + 12'(4 * address_of(0, request_qps[f])), {1'b1, 7'(f), request_qps[f]});
    first[4] = request_sent(f, FIRST, p + 4);
    if (variant == 0) begin
      settle();
      traffic.rs(f, NAK, p + 2, m + 2);
      settle();
    end
    traffic.rq(f, ONLY, p + 2);
    traffic.rq(f, ONLY, p + 3);
    traffic.rq(f, FIRST, p + 4);
    traffic.rq(f, MIDDLE, p + 5);
    traffic.rq(f, LAST, p + 6);
    settle();
    ack = ack_sent(f, p + 6, m + 5);
    settle();
    wanted.push_back(record_of(f, first[2], ack, 1, 0, p + 2));
    wanted.push_back(record_of(f, first[3], ack, 1, 0, p + 3));
    wanted.push_back(record_of(f, first[4], ack, 3, 0, p + 6));
    first[0] = request_sent(f, ONLY, p + 7);
    first[1] = request_sent(f, FIRST, p + 8);
    traffic.rq(f, LAST, p + 9);
    settle();
    ack = ack_sent(f, p + 9, m + 7);
    settle();
    wanted.push_back(record_of(f, first[0], ack, 1, 0, p + 7));
    wanted.push_back(record_of(f, first[1], ack, 2, 0, p + 9));
    end_case(f, wanted, opening, '{0, 3, 0, 0, 0, 0, 0, 7, 4, variant == 0, 7}, where);
    traffic.agent[f].next_psn = p + 10;
    traffic.agent[f].msn = m + 7;
  endtask

  // The request entry of a flow in step is written again, and the emptied flow takes a First far
  // ahead of its PSNs, as a descriptor joined from two packets can carry. The flow's next 16
  // messages, Onlys and messages of three packets in turn from P + 2 on, lie behind that E. Each
  // of the 16 starts counts and leaves the far First open, so none of these messages is queued.
  // The Only of the 17th message starts the flow again and abandons the far First, and the 18th,
  // at E, confirms the flow. Their ACK gives their two records, with one count in MSN_ERR for the
  // 16 messages that gave none. The next message gives its record as usual.
  task automatic joined_first_on_emptied_flow();
    string where = "joined First on an emptied flow";
    int f;
    bit [23:0] p;
    bit [23:0] m;
    bit [23:0] c;
    bit [63:0] wanted [$];
    longint opening [11];
    send_item first [2];
    send_item ack;
    start_case(f, p, m, opening);
    in_step(f, p, m, wanted);
    write_register(12'h400 + 12'(4 * address_of(0, request_qps[f])), {1'b1, 7'(f), request_qps[f]});
    traffic.rq(f, FIRST, p + 24'h4000);
    settle();
    c = p + 2;
    for (int i = 0; i < 18; i++) begin
      if (i % 2 == 0) begin
        if (i == 16) first[0] = request_sent(f, ONLY, c);
        else traffic.rq(f, ONLY, c);
        c++;
      end else begin
        if (i == 17) first[1] = request_sent(f, FIRST, c);
        else traffic.rq(f, FIRST, c);
        traffic.rq(f, MIDDLE, c + 1);
        traffic.rq(f, LAST, c + 2);
        c += 3;
      end
    end
    settle();
    ack = ack_sent(f, c - 1, m + 20);
    settle();
    wanted.push_back(record_of(f, first[0], ack, 1, 0, c - 4));
    wanted.push_back(record_of(f, first[1], ack, 3, 0, c - 1));
    first[0] = request_sent(f, ONLY, c);
    settle();
    ack = ack_sent(f, c, m + 21);
    settle();
    wanted.push_back(record_of(f, first[0], ack, 1, 0, c));
    end_case(f, wanted, opening, '{0, 33, 0, 1, 0, 0, 1, 5, 4, 0, 5}, where);
    traffic.agent[f].next_psn = c + 1;
    traffic.agent[f].msn = m + 21;
  endtask

  // The engine alone misses Middle P + 3 of a flow in step, so the flow holds at P + 3, and the ACK
  // of P + 4 retires the marker. The resynchronizing flow abandons First P + 2 and takes First
  // P + 5 with the gap flag. A timeout resend of message P + 2, which raced the ACK, then arrives
  // behind E. Its First is a counted start and must leave the open message and its gap flag as
  // they are, so Middle P + 6 and Last P + 7 complete it with three packets and the gap flag.
  task automatic gap_kept_through_counted_start();
    string where = "gap flag kept through a counted start";
    int f;
    bit [23:0] p;
    bit [23:0] m;
    bit [63:0] wanted [$];
    longint opening [11];
    send_item first;
    send_item ack;
    start_case(f, p, m, opening);
    in_step(f, p, m, wanted);
    traffic.rq(f, FIRST, p + 2);
    traffic.rq(f, LAST, p + 4);
    settle();
    traffic.rs(f, ACK, p + 4, m + 3);
    settle();
    first = request_sent(f, FIRST, p + 5);
    traffic.rq(f, FIRST, p + 2);
    traffic.rq(f, MIDDLE, p + 3);
    traffic.rq(f, LAST, p + 4);
    traffic.rq(f, MIDDLE, p + 6);
    traffic.rq(f, LAST, p + 7);
    settle();
    ack = ack_sent(f, p + 7, m + 4);
    settle();
    wanted.push_back(record_of(f, first, ack, 3, 1, p + 7));
    end_case(f, wanted, opening, '{1, 3, 0, 1, 0, 0, 1, 3, 4, 0, 3}, where);
    traffic.agent[f].next_psn = p + 8;
    traffic.agent[f].msn = m + 4;
  endtask

  // The engine starts to watch a flow at First P, and a timeout resend of First P at E - 1 confirms
  // the flow. The responder had lost P - 2, so a NAK sends the requester back to it, and the resend
  // of P - 2 to Last P + 2 follows. The flow is confirmed, so Only P - 2 is a retransmission and
  // leaves the open message as it is. Middle P + 1 and Last P + 2 complete it with three packets,
  // and it is timed from its first transmission.
  task automatic open_first_confirmed();
    string where = "open First confirmed at E - 1";
    int f;
    bit [23:0] p;
    bit [23:0] m;
    bit [63:0] wanted [$];
    longint opening [11];
    send_item first;
    send_item ack;
    start_case(f, p, m, opening);
    p = p + 2;
    first = request_sent(f, FIRST, p);
    settle();
    traffic.rq(f, FIRST, p);
    settle();
    traffic.rs(f, NAK, p - 2, m);
    settle();
    traffic.rq(f, ONLY, p - 2);
    traffic.rq(f, ONLY, p - 1);
    traffic.rq(f, FIRST, p);
    traffic.rq(f, MIDDLE, p + 1);
    traffic.rq(f, LAST, p + 2);
    settle();
    ack = ack_sent(f, p + 2, m + 3);
    settle();
    wanted.push_back(record_of(f, first, ack, 3, 0, p + 2));
    end_case(f, wanted, opening, '{0, 4, 0, 0, 0, 0, 1, 1, 1, 1, 1}, where);
    traffic.agent[f].next_psn = p + 3;
    traffic.agent[f].msn = m + 3;
  endtask

  // A go-back-N resend after a request-table write. The flow is in step at P, and the responder
  // loses Only A at P + 1 after the tap. The request entry is written again, and the emptied flow
  // takes E from First B at P + 2, which opens B. A NAK with PSN P + 1 sends the requester back to
  // A. The resent Only A is a counted start and leaves B open, First B at E - 1 confirms the flow,
  // and Middle P + 3 and Last P + 4 complete B, which gives one record with three packets, timed
  // from its first transmission, when the ACK of its Last comes.
  //   1: the responder also acknowledges B's Middle, which retires A alone.
  //   2: B's resent Middle is lost before the tap, so Last B holds the flow and B takes the gap
  //      flag. A NAK with PSN P + 3 brings the Middle and Last again, and the next message, Only C
  //      at P + 5, has no gap flag.
  task automatic go_back_n_after_table_write(int variant);
    string names [3] = '{"go-back-N after a table write", "go-back-N after a table write, Middle acknowledged",
                         "go-back-N after a table write, Middle lost"};
    string where = names[variant];
    int moves [3][11] = '{'{0, 2, 0, 0, 0, 0, 0, 3, 2, 1, 3}, '{0, 2, 0, 0, 0, 0, 0, 3, 3, 1, 3}, '{1, 2, 0, 0, 0, 0, 0, 4, 3, 2, 4}};
    int f;
    bit [23:0] p;
    bit [23:0] m;
    bit [63:0] wanted [$];
    longint opening [11];
    send_item first [3];
    send_item ack;
    start_case(f, p, m, opening);
    first[0] = request_sent(f, ONLY, p);
    settle();
    ack = ack_sent(f, p, m + 1);
    settle();
    wanted.push_back(record_of(f, first[0], ack, 1, 0, p));
    first[1] = request_sent(f, ONLY, p + 1);
    settle();
    write_register(12'h400 + 12'(4 * address_of(0, request_qps[f])), {1'b1, 7'(f), request_qps[f]});
    first[2] = request_sent(f, FIRST, p + 2);
    settle();
    traffic.rs(f, NAK, p + 1, m + 1);
    settle();

    // the resend, and the acknowledgement of B's Middle or the NAK of its loss
    traffic.rq(f, ONLY, p + 1);
    traffic.rq(f, FIRST, p + 2);
    if (variant < 2) traffic.rq(f, MIDDLE, p + 3);
    else traffic.rq(f, LAST, p + 4);
    settle();
    if (variant > 0) begin
      int kind = variant == 1 ? ACK : NAK;
      ack = ack_sent(f, p + 3, m + 2, kind);
      settle();
      wanted.push_back(record_of(f, first[1], ack, 1, 0, p + 1, kind));
      if (variant == 2) traffic.rq(f, MIDDLE, p + 3);
    end
    traffic.rq(f, LAST, p + 4);
    settle();
    ack = ack_sent(f, p + 4, m + 3);
    settle();
    if (variant == 0) wanted.push_back(record_of(f, first[1], ack, 1, 0, p + 1));
    wanted.push_back(record_of(f, first[2], ack, 3, variant == 2, p + 4));
    if (variant == 2) begin
      first[0] = request_sent(f, ONLY, p + 5);
      settle();
      ack = ack_sent(f, p + 5, m + 4);
      settle();
      wanted.push_back(record_of(f, first[0], ack, 1, 0, p + 5));
    end
    end_case(f, wanted, opening, moves[variant], where);
    traffic.agent[f].next_psn = variant == 2 ? p + 6 : p + 5;
    traffic.agent[f].msn = variant == 2 ? m + 4 : m + 3;
  endtask

  // A response-table write ends a resynchronization as it ends a hold. A flow in step holds at
  // P + 3, and the ACK of its next message retires the marker, so the flow resynchronizes. The
  // response entry is then written again.
  //   0: First P + 2 is open. Only P + 5 ahead of E starts a new hold, whose marker the next ACK
  //      retires, and the flow starts again at Only P + 6 with its gap flag and abandons P + 2.
  //   1: First P + 2 is open. Middle P + 3 and Last P + 4 at E continue it, and it is queued with
  //      three packets and the gap flag.
  //   2: Only P + 2 was queued. Only P + 3 at E is the next message, so it takes the gap flag.
  task automatic resync_ended_by_table_write(int variant);
    string where = $sformatf("resynchronization ended by a response-table write (%0d)", variant);
    int f;
    bit [23:0] p;
    bit [23:0] m;
    bit [63:0] wanted [$];
    longint opening [11];
    send_item first [2];
    send_item ack;
    start_case(f, p, m, opening);
    in_step(f, p, m, wanted);
    if (variant < 2) begin
      first[0] = request_sent(f, FIRST, p + 2);
      traffic.rq(f, LAST, p + 4);
    end else begin
      first[0] = request_sent(f, ONLY, p + 2);
      traffic.rq(f, ONLY, p + 4);
    end
    settle();
    ack = ack_sent(f, p + 4, variant < 2 ? m + 3 : m + 5);
    settle();
    if (variant == 2) wanted.push_back(record_of(f, first[0], ack, 1, 0, p + 2));
    write_register(12'h800 + 12'(4 * address_of(1, response_qps[f])), {1'b1, 7'(f), response_qps[f]});
    case (variant)
      0: begin
        traffic.rq(f, ONLY, p + 5);
        settle();
        traffic.rs(f, ACK, p + 5, m + 4);
        settle();
        first[1] = request_sent(f, ONLY, p + 6);
        settle();
        ack = ack_sent(f, p + 6, m + 5);
        settle();
        wanted.push_back(record_of(f, first[1], ack, 1, 1, p + 6));
        end_case(f, wanted, opening, '{2, 0, 0, 1, 0, 0, 1, 3, 5, 0, 3}, where);
        traffic.agent[f].next_psn = p + 7;
        traffic.agent[f].msn = m + 5;
      end
      1: begin
        traffic.rq(f, MIDDLE, p + 3);
        traffic.rq(f, LAST, p + 4);
        settle();
        ack = ack_sent(f, p + 4, m + 3);
        settle();
        wanted.push_back(record_of(f, first[0], ack, 3, 1, p + 4));
        end_case(f, wanted, opening, '{1, 0, 0, 0, 0, 0, 1, 3, 4, 0, 3}, where);
        traffic.agent[f].next_psn = p + 5;
        traffic.agent[f].msn = m + 3;
      end
      default: begin
        first[0] = request_sent(f, ONLY, p + 3);
        first[1] = request_sent(f, ONLY, p + 4);
        settle();
        ack = ack_sent(f, p + 4, m + 5);
        settle();
        wanted.push_back(record_of(f, first[0], ack, 1, 1, p + 3));
        wanted.push_back(record_of(f, first[1], ack, 1, 0, p + 4));
        end_case(f, wanted, opening, '{1, 0, 0, 0, 0, 0, 1, 5, 4, 0, 5}, where);
        traffic.agent[f].next_psn = p + 5;
        traffic.agent[f].msn = m + 5;
      end
    endcase
  endtask

  // Flow f moves from QP A to QP B in the order the specification gives, with acknowledgements
  // between the writes. QP B takes the table entries of QP A, so that B's requests miss on A's
  // invalid entry until B's request entry is written.
  task automatic remap(int f);
    bit [23:0] p = traffic.agent[f].next_psn;
    bit [23:0] old_request = traffic.agent[f].request_qp;
    bit [23:0] old_response = traffic.agent[f].response_qp;
    bit [23:0] new_request = same_address_qp(old_request);
    bit [23:0] new_response = same_address_qp(old_response);
    bit [11:0] request_entry = 12'h400 + 12'(4 * address_of(0, old_request));
    bit [11:0] response_entry = 12'h800 + 12'(4 * address_of(1, old_response));
    bit [23:0] q = 24'($urandom);
    traffic.agent[f].parked = 1;
    for (int i = 0; i < 5; i++) traffic.rq(f, ONLY, p + 24'(i));
    settle();
    traffic.rs(f, ACK, p + 1, 2);
    settle();
    write_register(request_entry, {1'b0, 7'(f), old_request});
    traffic.rq(f, ONLY, p + 5);
    settle();
    traffic.rs(f, ACK, p + 2, 3);
    settle();
    write_register(response_entry, {1'b0, 7'(f), old_response});
    traffic.rs(f, ACK, p + 4, 5);
    settle();

    write_register(response_entry, {1'b1, 7'(f), new_response});
    traffic.agent[f].request_qp = new_request;
    traffic.agent[f].response_qp = new_response;
    request_qps[f] = new_request;
    response_qps[f] = new_response;
    traffic.rs(f, ACK, q - 1, 24'hFFFFFF);
    traffic.rq(f, ONLY, q);
    settle();
    write_register(request_entry, {1'b1, 7'(f), new_request});
    traffic.rq(f, MIDDLE, q + 1);
    traffic.rq(f, ONLY, q + 2);
    traffic.rq(f, FIRST, q + 3);
    traffic.rq(f, LAST, q + 4);
    settle();
    traffic.rs(f, ACK, q + 4, 1);
    settle();
    traffic.agent[f].next_psn = q + 5;
    traffic.agent[f].msn = 1;
    traffic.agent[f].parked = 0;
  endtask

  // -- acknowledgements

  task automatic run_acks();
    int f;
    int g;
    bit [23:0] p;
    bit [23:0] q;
    bring_up(950);
    setup(16);
    warm_up();
    ready_low_percent = 15;
    ready_burst_max = 8;

    // f, g, f and f, f with stale and duplicate acknowledgements
    f = 0;
    g = 1;
    p = traffic.agent[f].next_psn;
    q = traffic.agent[g].next_psn;
    for (int i = 0; i < 12; i++) traffic.rq(f, ONLY, p + 24'(i));
    for (int i = 0; i < 6; i++) traffic.rq(g, ONLY, q + 24'(i));
    settle();
    traffic.rs(f, ACK, p + 1, 2);
    traffic.rs(g, ACK, q, 1);
    traffic.rs(f, ACK, p, 2);
    traffic.rs(f, ACK, p + 1, 2);
    traffic.rs(g, ACK, q + 2, 3);
    traffic.rs(f, ACK, p + 3, 4);
    traffic.rs(g, ACK, q + 1, 4);
    traffic.rs(f, ACK, p + 3, 4);
    traffic.rs(f, ACK, p + 4, 5);
    traffic.rs(f, ACK, p + 8, 9);
    traffic.rs(g, NAK, q + 5, 5);
    traffic.rs(f, ACK, p + 11, 12);
    traffic.rs(f, ACK, p + 9, 12);
    traffic.rs(g, ACK, q + 5, 6);
    traffic.rs(f, ACK, p + 11, 12);
    settle();
    expect_counter(STALE, 3, "f,g,f and f,f");

    // a full queue, an acknowledgement covering eight and one covering all sixteen right behind it
    f = 2;
    p = traffic.agent[f].next_psn;
    traffic.rq(f, ONLY, p);
    settle();
    traffic.rs(f, ACK, p, 1);
    settle();
    for (int i = 1; i <= 16; i++) traffic.rq(f, ONLY, p + 24'(i));
    settle();
    traffic.rs(f, ACK, p + 8, 9);
    traffic.rs(f, ACK, p + 16, 17);
    traffic.rs(f, ACK, p + 16, 17);
    settle();
    p += 17;
    for (int i = 0; i < 16; i++) traffic.rq(f, ONLY, p + 24'(i));
    settle();
    traffic.rs(f, ACK, p + 15, 33);
    traffic.rs(f, ACK, p + 15, 33);
    settle();

    // same-flow acknowledgements back to back, each holding for a few cycles
    for (f = 3; f < 7; f++) begin
      p = traffic.agent[f].next_psn;
      for (int i = 0; i < 14; i++) traffic.rq(f, ONLY, p + 24'(i));
    end
    settle();
    for (f = 3; f < 7; f++) begin
      p = traffic.agent[f].next_psn;
      traffic.rs(f, ACK, p + 4, 5);
      traffic.rs(f, ACK, p + 5, 6);
      traffic.rs(f, ACK, p + 12, 13);
      traffic.rs(f, ACK, p + 13, 14);
      traffic.pause(1, 4);
    end
    #10;
    write_register(12'h800 + 12'(4 * free_address(1, 0)), {1'b0, 7'd100, 24'($urandom)});
    settle();

    // NAK and RNR NAK, with stale ones
    f = 7;
    p = traffic.agent[f].next_psn;
    for (int i = 0; i < 6; i++) traffic.rq(f, ONLY, p + 24'(i));
    settle();
    traffic.rs(f, NAK, p + 2, 2);
    traffic.rs(f, RNR_NAK, p + 1, 2);
    traffic.rs(f, RNR_NAK, p + 4, 4);
    traffic.rs(f, NAK, p + 3, 4);
    traffic.rs(f, NAK, p + 6, 6);
    settle();

    // MSN mismatches, and an MSN that wraps
    f = 8;
    p = traffic.agent[f].next_psn;
    for (int i = 0; i < 8; i++) traffic.rq(f, ONLY, p + 24'(i));
    settle();
    traffic.rs(f, ACK, p, 24'hFFFFFE);
    traffic.rs(f, ACK, p + 2, 24'h000000);
    traffic.rs(f, ACK, p + 3, 24'h000002);
    traffic.rs(f, ACK, p + 6, 24'h000002);
    traffic.rs(f, ACK, p + 7, 24'h000003);
    settle();
    expect_counter(MSN_ERR, 2, "MSN mismatches");

    // PSNs that wrap
    f = 9;
    p = 24'hFFFFFD;
    traffic.rq(f, ONLY, p);
    traffic.rq(f, FIRST, p + 1);
    traffic.rq(f, MIDDLE, p + 2);
    traffic.rq(f, LAST, p + 3);
    traffic.rq(f, ONLY, p + 4);
    traffic.rq(f, ONLY, p + 5);
    settle();
    traffic.rs(f, ACK, p + 3, 2);
    traffic.rs(f, ACK, 24'hFFFFF0, 2);
    traffic.rs(f, ACK, p + 5, 4);
    settle();

    // the first acknowledgement of a flow, with nothing queued
    f = 10;
    traffic.rs(f, ACK, traffic.agent[f].next_psn - 1, 77);
    traffic.rs(f, ACK, traffic.agent[f].next_psn - 1, 77);
    settle();
    wait_records();

    packed_masks(11);
  endtask

  // With markers among the queued messages, the records of each retirement cycle are packed from
  // record 0, and a cycle that retires four markers makes no transfer. K is a marker, M a message.
  task automatic packed_masks(int f);
    string rounds [2] = '{"KMKMMMKMKKKKMMMM", "MKKKKKKM"};
    bit [23:0] e = traffic.agent[f].next_psn;
    bit [23:0] msn = 0;
    longint transfers = taken_transfers;
    traffic.rq(f, FIRST, e++);
    foreach (rounds[r]) begin
      int messages = 0;
      for (int i = 0; i < rounds[r].len(); i++) begin
        if (rounds[r][i] == "K") begin
          traffic.rq(f, MIDDLE, e + 1);
          traffic.rq(f, MIDDLE, e++);
        end else begin
          traffic.rq(f, LAST, e++);
          traffic.rq(f, FIRST, e++);
          messages++;
        end
      end
      settle();
      msn += 24'(messages);
      traffic.rs(f, ACK, e - 1, msn);
      settle();
      wait_records();
    end
    if (taken_transfers - transfers != 5)
      fail($sformatf("packed masks: %0d transfers, the model gives 5", taken_transfers - transfers));
    traffic.agent[f].next_psn = e;
    traffic.agent[f].msn = msn;
  endtask

  // -- tables

  task automatic run_tables();
    bit [31:0] value;
    bit [31:0] rdata;
    bit error;
    bit abandoned;
    real duration;
    int collisions = 0;
    int f;
    int h;
    int all;
    bring_up(1250);
    all = u_model.flows;
    setup(all, 1, 1);
    for (int i = 0; i < all; i++)
      for (int j = i + 1; j < all; j++) if (plain_hash(request_qps[i]) == plain_hash(request_qps[j])) collisions++;
    $display("tables: %0d pairs of request QPs share a plain hash", collisions);
    if (collisions < 64) fail("bench: too few colliding QPs");
    warm_up();

    // read back every seed and a sample of the entries
    for (int b = 0; b < 64; b++) begin
      check_register(12'h100 + 12'(4 * b));
      check_register(12'h200 + 12'(4 * b));
    end
    for (int i = 0; i < 8; i++) begin
      check_register(12'h400 + 12'(4 * $urandom_range(0, 255)));
      check_register(12'h800 + 12'(4 * $urandom_range(0, 255)));
    end
    check_register(12'h004);

    // one message and one acknowledgement on every flow
    for (f = 0; f < all; f++) begin
      traffic.rq(f, ONLY, traffic.agent[f].next_psn);
      traffic.rq(f, FIRST, traffic.agent[f].next_psn + 1);
    end
    for (f = 0; f < all; f++) traffic.rq(f, LAST, traffic.agent[f].next_psn + 2);
    settle();
    for (f = 0; f < all; f++) begin
      traffic.rs(f, ACK, traffic.agent[f].next_psn + 2, 2);
      traffic.agent[f].next_psn += 3;
      traffic.agent[f].msn = 2;
    end
    settle();
    wait_records();

    // misses and opcodes that are not handled
    for (int i = 0; i < 6; i++) begin
      bit [23:0] qp = request_qps[$urandom_range(0, all - 1)] ^ 24'h000100;
      traffic.send_raw(0, make_descriptor(0, qp, 0, SEND_ONLY, 0, 0, 0));
      qp = response_qps[$urandom_range(0, all - 1)] ^ 24'h010000;
      traffic.send_raw(1, make_descriptor(0, qp, 0, ACKNOWLEDGE, 0, SYNDROME_ACK, 0));
    end
    foreach (request_qps[i]) if (i < 12) begin
      bit [7:0] opcodes [6] = '{8'h0C, 8'h0D, 8'h11, 8'h24, 8'h64, 8'h1F};
      bit [7:0] responses [6] = '{8'h0D, 8'h10, 8'h04, 8'h31, 8'h11, 8'h12};
      traffic.send_raw(0, make_descriptor(0, request_qps[i], traffic.agent[i].next_psn, opcodes[i % 6], 0, 0, 0));
      traffic.send_raw(1, make_descriptor(0, response_qps[i], traffic.agent[i].acked, responses[i % 6], 0,
                                  i % 6 == 4 ? 8'h40 : SYNDROME_ACK, traffic.agent[i].msn));
    end
    settle();

    // lookups with an enable bit clear miss
    write_register(12'h004, 32'h2);
    traffic.rq(20, ONLY, traffic.agent[20].next_psn);
    settle();
    write_register(12'h004, 32'h1);
    traffic.rs(20, ACK, traffic.agent[20].next_psn, 3);
    settle();
    write_register(12'h004, 32'h3);
    traffic.rq(20, ONLY, traffic.agent[20].next_psn);
    settle();
    traffic.rs(20, ACK, traffic.agent[20].next_psn, 3);
    traffic.agent[20].next_psn++;
    traffic.agent[20].msn = 3;
    settle();
    beyond_flows();

    // unmapped addresses, read-only registers and the ignored address bits
    foreach (unmapped[i]) begin
      apb_transfer(1, unmapped[i], 32'hFFFF_FFFF, rdata, error, abandoned, duration);
      if (!error) fail($sformatf("write of unmapped address 0x%03x ended without apb_pslverr", unmapped[i]));
      apb_transfer(0, unmapped[i], 0, rdata, error, abandoned, duration);
      if (!error) fail($sformatf("read of unmapped address 0x%03x ended without apb_pslverr", unmapped[i]));
    end
    write_register(12'h000, 32'h0);
    write_register(12'h00C, 32'h0);
    write_register(12'h008, 32'hFFFF_FFFF);
    write_register(12'h0C4, 32'h1234);
    write_register(12'h040 + 12'(4 * MESSAGES), 32'h0);
    write_register(12'h040 + 12'(4 * RECORDS), 32'hFFFF_FFFF);
    check_register(12'h000);
    check_register(12'h00C);
    check_status(6'h3F, 6'h3F, "after a write to STATUS");
    check_counters("after writes to the counters");
    write_register(12'h004, 32'hFFFF_FE03);
    check_register(12'h004);
    write_register(12'h006, 32'h3);
    check_register(12'h007);
    h = free_address(0, 0);
    write_register(12'h400 + 12'(4 * h) + 3, {1'b0, 7'd127, 24'hABCDEF});
    check_register(12'h400 + 12'(4 * h) + 1);
    check_register(12'h100);
    check_register(12'h1FC);
    check_register(12'h2FC);
    check_register(12'h7FC);
    check_register(12'hBFC);

    // a response-table access while retirement is held by rec_ready is cancelled after 64
    // cycles and has no effect; a request-table access goes on
    h = 40;
    for (f = 0; f < 17; f++)
      for (int i = 0; i < 16; i++) traffic.rq(f, ONLY, traffic.agent[f].next_psn + 24'(i));
    for (int i = 0; i < 3; i++) traffic.rq(h, ONLY, traffic.agent[h].next_psn + 24'(i));
    settle();
    ready_hold_low = 1;
    #10;
    // each acknowledgement retires sixteen in four cycles: spaced so that the response lanes
    // stay below the overload threshold until the record FIFO is full
    for (f = 0; f < 17; f++) begin
      traffic.rs(f, ACK, traffic.agent[f].next_psn + 15, traffic.agent[f].msn + 16);
      traffic.pause(1, 4);
      traffic.agent[f].next_psn += 16;
      traffic.agent[f].msn += 16;
    end
    for (int i = 0; i < 8; i++) traffic.rs(41, ACK, traffic.agent[41].next_psn - 1, traffic.agent[41].msn);
    settle();
    #100;
    begin
      bit [11:0] address = 12'h800 + 12'(4 * address_of(1, response_qps[h]));
      apb_transfer(1, address, {1'b1, 7'(h), response_qps[h] ^ 24'h800000}, rdata, error, abandoned, duration);
      if (!error) fail("response-table write completed while retirement was held");
      if (duration < 64 * core_ns()) fail($sformatf("response-table write cancelled after %0.1f ns, before 64 cycles", duration));
      $display("tables: response-table write cancelled after %0.1f ns", duration);
      apb_transfer(0, address, 0, rdata, error, abandoned, duration);
      if (!error) fail("response-table read completed while retirement was held");
      check_register(12'h400 + 12'(4 * address_of(0, request_qps[h])));
      check_register(12'h004);
      ready_hold_low = 0;
      settle();
      wait_records();
      check_register(address);
    end
    traffic.rs(h, ACK, traffic.agent[h].next_psn + 2, traffic.agent[h].msn + 3);
    traffic.agent[h].next_psn += 3;
    traffic.agent[h].msn += 3;
    settle();
    wait_records();

    // counters cleared by CTRL bit 8
    check_counters("tables");
    write_register(12'h004, 32'h103);
    check_register(12'h004);
    check_counters("after the counter clear");
    for (f = all - 28; f < all - 18; f++) traffic.rq(f, ONLY, traffic.agent[f].next_psn);
    settle();
    for (f = all - 28; f < all - 18; f++) begin
      traffic.rs(f, ACK, traffic.agent[f].next_psn, traffic.agent[f].msn + 1);
      traffic.agent[f].next_psn++;
      traffic.agent[f].msn++;
    end
    settle();
    wait_records();

    flush_every_flow();
    resynchronize_every_flow();
    hold_every_flow();
  endtask

  // Every flow holds with a message open, and the packet at E ends the hold. The message goes on
  // and its record has the gap flag. The marker is retired after the hold ended, without effect.
  task automatic hold_every_flow();
    int all = u_model.flows;
    bit [23:0] p [128];
    for (int f = 0; f < all; f++) begin
      p[f] = traffic.agent[f].next_psn;
      traffic.rq(f, FIRST, p[f]);
      traffic.rq(f, MIDDLE, p[f] + 2);
    end
    for (int f = 0; f < all; f++) begin
      traffic.rq(f, MIDDLE, p[f] + 1);
      traffic.rq(f, LAST, p[f] + 2);
    end
    settle();
    for (int f = 0; f < all; f++) begin
      traffic.agent[f].msn += 1;
      traffic.rs(f, ACK, p[f] + 2, traffic.agent[f].msn);
      traffic.agent[f].next_psn = p[f] + 3;
    end
    settle();
    wait_records();
    check_counters("a hold on every flow, ended at E");
  endtask

  // Every flow has messages queued when software rewrites its two table entries. The queue is
  // emptied without records and the ACK context forgotten, so an acknowledgement far behind the
  // old one retires the next message and counts neither a stale ACK nor an MSN error. Flows f
  // and f ^ 32 queue different numbers of messages, so that their tails differ.
  task automatic flush_every_flow();
    int all = u_model.flows;
    bit [23:0] q [128];
    for (int f = 0; f < all; f++)
      for (int i = 0; i < (f[5] ? 3 : 1); i++) traffic.rq(f, ONLY, traffic.agent[f].next_psn + 24'(i));
    settle();
    for (int f = 0; f < all; f++) begin
      post_write(12'h400 + 12'(4 * address_of(0, request_qps[f])), {1'b1, 7'(f), request_qps[f]});
      post_write(12'h800 + 12'(4 * address_of(1, response_qps[f])), {1'b1, 7'(f), response_qps[f]});
    end
    apb_sync();
    for (int f = 0; f < all; f++) begin
      q[f] = traffic.agent[f].next_psn - 24'($urandom_range(1000, 100000));
      traffic.rq(f, ONLY, q[f]);
    end
    settle();
    for (int f = 0; f < all; f++) begin
      traffic.agent[f].msn = 24'($urandom);
      traffic.rs(f, ACK, q[f], traffic.agent[f].msn);
      traffic.agent[f].next_psn = q[f] + 1;
    end
    settle();
    wait_records();
    check_counters("queues flushed by table writes");
  endtask

  // Every flow but the last holds at a lost PSN, and the acknowledgement that covers the marker
  // resynchronizes it at a First ahead of the lost PSN. The last flow never holds, and its message
  // is the last request before the acknowledgements, so each flow's own hold number decides.
  task automatic resynchronize_every_flow();
    int all = u_model.flows;
    int z = all - 1;
    bit [23:0] p [128];
    bit [23:0] q [128];
    for (int f = 0; f < all; f++) p[f] = traffic.agent[f].next_psn;
    for (int f = 0; f < z; f++) begin
      traffic.rq(f, ONLY, p[f]);
      traffic.rq(f, ONLY, p[f] + 2);
    end
    traffic.rq(z, ONLY, p[z]);
    settle();
    for (int f = 0; f < z; f++) traffic.rs(f, ACK, p[f] + 1, traffic.agent[f].msn + 1);
    traffic.rs(z, ACK, p[z], traffic.agent[z].msn + 1);
    settle();
    for (int f = 0; f < all; f++) begin
      q[f] = f == z ? p[f] + 1 : p[f] + 24'($urandom_range(4, 100000));
      traffic.rq(f, FIRST, q[f]);
      traffic.rq(f, LAST, q[f] + 1);
    end
    settle();
    for (int f = 0; f < all; f++) begin
      traffic.agent[f].msn += 2;
      traffic.rs(f, ACK, q[f] + 1, traffic.agent[f].msn);
      traffic.agent[f].next_psn = q[f] + 2;
    end
    settle();
    wait_records();
    expect_counter(GAPS, all - 1, "a hold on every flow but one");
  endtask

  // valid entries that name a flow at or above FLOWS miss in both directions
  task automatic beyond_flows();
    int flow;
    bit [23:0] qp [2];
    bit [7:0] address [2];
    if (u_model.flows >= 128) begin
      $display("tables: FLOWS is 128, so every flow number of an entry is below it");
      return;
    end
    flow = $urandom_range(u_model.flows, 127);
    for (int d = 0; d < 2; d++) begin
      bit [23:0] taken [$];
      bit usable;
      if (d) taken = response_qps;
      else taken = request_qps;
      do begin
        qp[d] = fresh_qp(taken);
        address[d] = address_of(d, qp[d]);
        usable = !u_model.table_entry[d][address[d]][31];
        foreach (traffic.filler_qp[d][i]) if (address_of(d, traffic.filler_qp[d][i]) == address[d]) usable = 0;
      end while (!usable);
      write_register((d ? 12'h800 : 12'h400) + 12'(4 * address[d]), {1'b1, 7'(flow), qp[d]});
    end
    for (int kind = FIRST; kind <= ONLY; kind++)
      traffic.send_raw(0, make_descriptor(0, qp[0], 24'(100 + kind), request_opcode(kind, 0, 0), 0, 0, 0));
    settle();
    traffic.send_raw(1, make_descriptor(0, qp[1], 24'd103, ACKNOWLEDGE, 0, SYNDROME_ACK, 24'd1));
    traffic.send_raw(1, make_descriptor(0, qp[1], 24'd104, ACKNOWLEDGE, 0, SYNDROME_NAK, 24'd2));
    settle();
    check_counters($sformatf("entries naming flow %0d, FLOWS %0d", flow, u_model.flows));
    for (int d = 0; d < 2; d++) write_register((d ? 12'h800 : 12'h400) + 12'(4 * address[d]), {1'b0, 7'(flow), qp[d]});
  endtask

  bit [11:0] unmapped [8] = '{12'h01C, 12'h03C, 12'h0C8, 12'h0FC, 12'h300, 12'h3FC, 12'hC00, 12'hFFC};

  // -- races

  // Counted starts on every flow, with the last counted start read from the flow's own flops. Each
  // fresh flow takes E from Only Q and gets 15 pairs of starts out of order, L then L - 1 for L from
  // Q - 33 to Q - 5, and then Q - 3. Only the 16 L count, and the start after the 16th, Only Q + 5,
  // starts the flow again. The flows take their turns packet by packet, so every compare reads the flops. The last
  // counted starts lie just below 0x800000 on even flows and just below 0x1000000 on odd ones,
  // where they have bits 5 to 22 and in turn bits 1 to 4 set, so a flop bit that is lost or set, or
  // a flow's flops never written, moves the restart.
  task automatic counted_on_every_flow();
    string where = "starts out of order on every flow";
    int flows = u_model.flows;
    bit [23:0] q [$];
    send_item first [2][$];
    send_item ack [$];
    longint opening [11];
    read_moves(opening);
    record_log.delete();
    logging_records = 1;
    for (int f = 0; f < flows; f++) begin
      q.push_back(f % 2 ? 24'h000001 : 24'h800001);
      first[0].push_back(request_sent(f, ONLY, q[f]));
    end
    settle();
    for (int k = 0; k < 16; k++) begin
      for (int f = 0; f < flows; f++) traffic.rq(f, ONLY, q[f] - 24'(33 - 2 * k));
      if (k < 15) for (int f = 0; f < flows; f++) traffic.rq(f, ONLY, q[f] - 24'(34 - 2 * k));
    end
    for (int f = 0; f < flows; f++) first[1].push_back(request_sent(f, ONLY, q[f] + 5));
    settle();
    for (int f = 0; f < flows; f++) ack.push_back(ack_sent(f, q[f] + 5, traffic.agent[f].msn + 2));
    settle();
    wait_records();
    logging_records = 0;
    for (int f = 0; f < flows; f++) begin
      bit [63:0] wanted [$];
      wanted.push_back(record_of(f, first[0][f], ack[f], 1, 0, q[f]));
      wanted.push_back(record_of(f, first[1][f], ack[f], 1, 0, q[f] + 5));
      check_records(f, wanted, where);
      traffic.agent[f].next_psn = q[f] + 6;
      traffic.agent[f].msn += 2;
    end
    check_moves(opening, '{flows, 31 * flows, 0, 0, 0, 0, 0, 2 * flows, flows, 0, 2 * flows}, where);
    check_counters(where);
  endtask

  task automatic run_races();
    int single [3] = '{85, 19, 90};
    int paired [4] = '{33, 46, 61, 78};
    bring_up(1250);
    setup(u_model.flows);
    warm_up();
    counted_on_every_flow();

    // two Onlys confirm every flow, so that a later packet ahead of E holds it
    for (int f = 0; f < u_model.flows; f++) begin
      traffic.rq(f, ONLY, traffic.agent[f].next_psn);
      traffic.rq(f, ONLY, traffic.agent[f].next_psn + 1);
    end
    settle();
    for (int f = 0; f < u_model.flows; f++) begin
      traffic.agent[f].next_psn += 2;
      traffic.agent[f].msn += 2;
      traffic.rs(f, ACK, traffic.agent[f].next_psn - 1, traffic.agent[f].msn);
    end
    settle();
    wait_records();

    // streams of one flow, then of two flows that differ in one bit of the flow number
    foreach (single[i]) release_in_stream(single[i], -1);
    foreach (paired[i]) release_in_stream(paired[i], paired[i] ^ (paired[i] < 64 ? 32 : 64));

    resynchronize_rounds(6);
    write_under_backlog(24, 30);
  endtask

  // Flow f holds at a lost PSN while a stream of its packets ahead of E arrives, and a
  // response-table write that names it ends the hold mid-stream. The stream is of flow f alone, so
  // that a packet of f usually leaves the A stage as the release arrives, or alternates with flow g,
  // also held, so that the flow written one cycle earlier is f or g. The first packet of f after the
  // release starts a second hold, an acknowledgement of E retires that hold's marker, and f
  // resynchronizes at the next First. Flow g stays held until its own marker is retired.
  task automatic release_in_stream(int f, int g);
    int flows [$];
    bit [23:0] p [2];
    bit [23:0] msn [2];
    longint gaps_count;
    apb_request r;
    flows.push_back(f);
    if (g >= 0) flows.push_back(g);
    foreach (flows[i]) begin
      p[i] = traffic.agent[flows[i]].next_psn;
      msn[i] = traffic.agent[flows[i]].msn;
      traffic.rq(flows[i], ONLY, p[i]);
    end
    settle();
    foreach (flows[i]) traffic.rs(flows[i], ACK, p[i], msn[i] + 1);
    settle();
    gaps_count = u_model.count_low[GAPS];
    foreach (flows[i]) traffic.rq(flows[i], FIRST, p[i] + 2);
    for (int n = 0; n < 160; n++) begin
      int i = n % flows.size();
      traffic.rq(flows[i], MIDDLE, p[i] + 3 + 24'((n / flows.size()) % 8));
    end
    #(($urandom_range(10, 20)) * lane_ns());
    r = post(1, 12'h800 + 12'(4 * address_of(1, response_qps[f])), {1'b1, 7'(f), response_qps[f]}, 1);
    apb_wait(r);
    if (traffic.script[0].size() < 8) fail("bench: the packet stream ended before the response-table write completed");
    settle();
    if (u_model.count_low[GAPS] != gaps_count + flows.size() + 1)
      fail("bench: the packets after the release did not start a second hold");
    foreach (flows[i]) traffic.rs(flows[i], ACK, p[i] + 1, msn[i] + 1);
    settle();
    foreach (flows[i]) begin
      traffic.rq(flows[i], FIRST, p[i] + 12);
      traffic.rq(flows[i], LAST, p[i] + 13);
    end
    settle();
    foreach (flows[i]) traffic.rs(flows[i], ACK, p[i] + 13, msn[i] + 2);
    settle();
    wait_records();
    check_counters($sformatf("flow %0d released by a response-table write in a packet stream", f));
    foreach (flows[i]) begin
      traffic.agent[flows[i]].next_psn = p[i] + 14;
      traffic.agent[flows[i]].msn = msn[i] + 2;
    end
  endtask

  // Every flow holds at a lost PSN, and the acknowledgement that covers the marker resynchronizes it.
  // Idle slots between the acknowledgements shift each marker's retirement by whole cycles from one
  // round to the next.
  task automatic resynchronize_rounds(int rounds);
    int all = u_model.flows;
    bit [23:0] p [128];
    bit [23:0] q [128];
    for (int round = 0; round < rounds; round++) begin
      longint gaps_count = u_model.count_low[GAPS];
      for (int f = 0; f < all; f++) begin
        p[f] = traffic.agent[f].next_psn;
        traffic.rq(f, ONLY, p[f]);
        traffic.rq(f, ONLY, p[f] + 2);
      end
      settle();
      for (int f = 0; f < all; f++) begin
        traffic.pause(1, $urandom_range(0, 1));
        traffic.rs(f, ACK, p[f] + 1, traffic.agent[f].msn + 1);
      end
      settle();
      for (int f = 0; f < all; f++) begin
        q[f] = p[f] + 24'($urandom_range(4, 1000));
        traffic.rq(f, FIRST, q[f]);
        traffic.rq(f, LAST, q[f] + 1);
      end
      settle();
      for (int f = 0; f < all; f++) begin
        traffic.agent[f].msn += 2;
        traffic.rs(f, ACK, q[f] + 1, traffic.agent[f].msn);
        traffic.agent[f].next_psn = q[f] + 2;
      end
      settle();
      wait_records();
      if (u_model.count_low[GAPS] != gaps_count + all) fail("bench: a round did not hold every flow");
    end
    check_counters("rounds of a hold and resynchronization on every flow");
  endtask

  // A response-table write arrives while the response lanes keep the descriptor register busy in
  // every cycle. Acknowledgements that retire five entries (two cycles each) and duplicates (one
  // cycle) come at the lane rate: eight of five build a backlog of a few words, then one of five and
  // two duplicates in every four cycles match the lane rate, so the lane FIFOs neither empty nor
  // reach the threshold. With rec_ready high the write forces its own slot and completes. It names
  // flow z, whose three queued messages then give no record.
  task automatic write_under_backlog(int count, int z);
    apb_request r;
    bit [23:0] p;
    for (int f = 0; f < count; f++)
      for (int i = 0; i < 15; i++) traffic.rq(f, ONLY, traffic.agent[f].next_psn + 24'(i));
    p = traffic.agent[z].next_psn;
    for (int i = 0; i < 3; i++) traffic.rq(z, ONLY, p + 24'(i));
    settle();
    for (int n = 0; n < 3 * count; n++) begin
      int f = n % count;
      int g = (n + count - 1) % count;
      traffic.agent[f].next_psn += 5;
      traffic.agent[f].msn += 5;
      traffic.rs(f, ACK, traffic.agent[f].next_psn - 1, traffic.agent[f].msn);
      if (n >= 8) begin
        traffic.rs(g, ACK, traffic.agent[g].next_psn - 1, traffic.agent[g].msn);
        traffic.rs(g, ACK, traffic.agent[g].next_psn - 1, traffic.agent[g].msn);
      end
    end
    #(20 * lane_ns());
    r = post(1, 12'h800 + 12'(4 * address_of(1, response_qps[z])), {1'b1, 7'(z), response_qps[z]}, 1);
    apb_wait(r);
    $display("races: response-table write completed in %0.1f ns with %0d acknowledgements still to send", r.duration_ns,
             traffic.script[1].size());
    if (traffic.script[1].size() < 60) fail("bench: the acknowledgements ran out before the response-table write completed");
    settle();
    wait_records();
    traffic.rs(z, ACK, p + 2, traffic.agent[z].msn + 3);
    traffic.rq(z, ONLY, p + 3);
    settle();
    traffic.rs(z, ACK, p + 3, traffic.agent[z].msn + 4);
    settle();
    wait_records();
    check_counters("a response-table write under a sustained response backlog");
    traffic.agent[z].next_psn = p + 4;
    traffic.agent[z].msn += 4;
  endtask

  // -- the core at the lane rate

  task automatic run_saturated();
    bit [23:0] qp;
    int flow;
    bring_up(1250);
    setup(16);
    warm_up();
    flow = u_model.flows - 1;
    qp = unused_qp(0);
    write_register(12'h400 + 12'(4 * address_of(0, qp)), {1'b1, 7'(flow), qp});
    for (int trial = 0; trial < 10; trial++) table_write_in_stream(qp, flow);
    fifo_capacity();
    lost_before_ready(3);
  endtask

  // a QP whose request or response entry is free and apart from the fillers
  function automatic bit [23:0] unused_qp(int d);
    bit [23:0] qp;
    bit usable;
    do begin
      bit [23:0] taken [$];
      if (d) taken = response_qps;
      else taken = request_qps;
      qp = fresh_qp(taken);
      usable = !u_model.table_written[d][address_of(d, qp)] || !u_model.table_entry[d][address_of(d, qp)][31];
      foreach (traffic.filler_qp[d][i]) if (address_of(d, traffic.filler_qp[d][i]) == address_of(d, qp)) usable = 0;
    end while (!usable);
    return qp;
  endfunction

  // With core_clk at the lane period, the request lanes fill the descriptor register in every cycle
  // except at the idle slots that the stream leaves, one after every 14 descriptors. A request-table
  // write then finds an empty cycle within 14 cycles and never has to force one, so the lookups
  // switch from the old entry to the new one exactly at an idle slot. The old entry is valid and
  // the opcode unhandled (RQ_OTHER), the new one invalid (RQ_MISS).
  task automatic table_write_in_stream(bit [23:0] qp, int flow);
    int run_length = 14;
    int runs = 10;
    int numbers [2] = '{RQ_OTHER, RQ_MISS};
    longint opening [2];
    longint seen [2];
    bit [11:0] entry = 12'h400 + 12'(4 * address_of(0, qp));
    apb_request r [2];
    apb_request write;
    foreach (numbers[i]) r[i] = post(0, 12'h040 + 12'(4 * numbers[i]), 0, 0);
    apb_wait(r[1]);
    foreach (numbers[i]) opening[i] = r[i].rdata;
    traffic.pause(0, $urandom_range(0, run_length));
    for (int k = 0; k < runs; k++) begin
      for (int i = 0; i < run_length; i++) begin
        send_item item = new;
        item.descriptor = make_descriptor(0, qp, 24'($urandom), 8'h0C, 0, 0, 0);
        item.extra_cycles = -1;
        item.unmodeled = 1;
        traffic.script[0].push_back(item);
      end
      traffic.pause(0, 1);
    end
    #(($urandom_range(30, 45)) * lane_ns());
    write = post(1, entry, {1'b0, 7'(flow), qp}, 1);
    apb_wait(write);
    if (traffic.script[0].size() < 2 * run_length) fail("bench: the stream ended before the request-table write completed");
    drain(0);
    #20;
    foreach (numbers[i]) r[i] = post(0, 12'h040 + 12'(4 * numbers[i]), 0, 0);
    apb_wait(r[1]);
    foreach (numbers[i]) seen[i] = r[i].rdata - opening[i];
    $display("saturated: the request-table write took effect after %0d of %0d lookups", seen[0], runs * run_length);
    if (seen[0] + seen[1] != runs * run_length)
      fail($sformatf("saturated: %0d RQ_OTHER and %0d RQ_MISS for %0d descriptors", seen[0], seen[1], runs * run_length));
    else if (seen[0] % run_length != 0 || seen[0] == 0 || seen[1] == 0)
      fail($sformatf("saturated: the request-table write took effect after %0d lookups, not at an idle slot", seen[0]));

    // the stream was not modeled, so the model takes its counts and aligned lanes
    u_model.lanes_aligned(0, prbs[0]);
    u_model.count(WORDS, runs * run_length);
    u_model.count(WORDS + 1, runs * run_length);
    u_model.count(RQ_OTHER, int'(seen[0]));
    u_model.count(RQ_MISS, int'(seen[1]));
    write_register(entry, {1'b1, 7'(flow), qp});
    check_counters("a request-table write in a saturated request stream");
  endtask

  // With core_clk stopped, each request lane FIFO takes exactly 16 words and loses the 17th, which
  // OVERFLOW counts once core_clk runs again. One more word moves the read pointer on by one, so the
  // four rounds meet every read pointer value modulo 4.
  task automatic fifo_capacity();
    for (int round = 0; round < 4; round++) begin
      for (int words = 16; words <= 17; words++) begin
        core_clock_on = 0;
        #(2 * core_ns());
        for (int i = 0; i < words; i++) begin
          send_item item = traffic.filler(0);
          item.unmodeled = i == 16;
          traffic.script[0].push_back(item);
        end
        drain(0);
        #(4 * lane_ns());
        core_clock_on = 1;
        settle();
      end
      traffic.fillers_then(0, 1);
      settle();
      u_model.count(OVERFLOW);
      u_model.count(OVERFLOW + 1);
    end
    check_counters("request lane FIFOs filled with core_clk stopped");
  endtask

  // rst_n rises with core_clk stopped, so the request lanes leave reset while the core does not
  // yet see them ready. Each lane keeps 16 of the 16 + n words sent and loses n, which OVERFLOW
  // must count once core_clk runs and the lanes read ready.
  task automatic lost_before_ready(int n);
    string where = $sformatf("%0d words lost before the lanes read ready", n);
    bit [31:0] overflow [2];
    quiesce();
    rst_n = 0;
    #(4 * core_ns());
    core_clock_on = 0;
    #(2 * core_ns());
    u_model.reset();
    rst_n = 1;
    #(5 * lane_ns());
    for (int i = 0; i < 16 + n; i++) begin
      send_item item = traffic.filler(0);
      item.unmodeled = i >= 16;
      traffic.script[0].push_back(item);
    end
    drain(0);
    #(4 * lane_ns());
    core_clock_on = 1;
    settle();
    read_register(12'h040 + 12'(4 * OVERFLOW), overflow[0]);
    read_register(12'h040 + 12'(4 * (OVERFLOW + 1)), overflow[1]);
    $display("saturated: %s, OVERFLOW %0d and %0d", where, overflow[0], overflow[1]);
    if (overflow[0] != n || overflow[1] != n)
      fail($sformatf("%s: OVERFLOW.fa0 = %0d and OVERFLOW.fa1 = %0d, %0d words lost on each", where, overflow[0],
                     overflow[1], n));
    u_model.count(OVERFLOW, n);
    u_model.count(OVERFLOW + 1, n);
    check_counters(where);
    warm_up();
  endtask

  // -- overload thresholds and high-water marks

  function automatic bit [11:0] threshold_address(int d);
    return d ? 12'h014 : 12'h010;
  endfunction

  function automatic string marks_text(bit [31:0] value);
    return $sformatf("%0d %0d %0d %0d", value[4:0], value[12:8], value[20:16], value[28:24]);
  endfunction

  function automatic void compare_marks(bit [31:0] value, string where);
    if ((value & 32'hE0E0_E0E0) != 0) fail($sformatf("%s: HIGH_WATER 0x%08x has bits set outside its fields", where, value));
    for (int l = 0; l < 4; l++) begin
      int mark = int'(value[8 * l +: 5]);
      if (mark < u_model.mark_low[l] || mark > u_model.mark_high[l]) begin
        if (u_model.mark_low[l] == u_model.mark_high[l])
          fail($sformatf("%s: high-water mark of lane %0d is %0d, model %0d", where, l, mark, u_model.mark_low[l]));
        else
          fail($sformatf("%s: high-water mark of lane %0d is %0d, model %0d to %0d", where, l, mark, u_model.mark_low[l],
                         u_model.mark_high[l]));
      end
    end
  endfunction

  task automatic check_high_water(string where);
    bit [31:0] value;
    read_register(12'h018, value);
    compare_marks(value, where);
  endtask

  task automatic check_new_registers(string where);
    check_register(12'h010);
    check_register(12'h014);
    check_high_water(where);
  endtask

  // a few counters against the model between full checks
  task automatic check_some(int numbers [$], string where);
    apb_request r [$];
    foreach (numbers[i]) r.push_back(post(0, 12'h040 + 12'(4 * numbers[i]), 0, 0));
    apb_wait(r[r.size() - 1]);
    foreach (numbers[i])
      if (!u_model.counter_matches(numbers[i], r[i].rdata))
        fail($sformatf("%s: %s = %0d, model %0d", where, counter_name(numbers[i]), r[i].rdata,
                       u_model.count_low[numbers[i]]));
  endtask

  // Eighteen acknowledgements of sixteen messages make 72 transfers, more than the record FIFO and
  // the registers around it take behind rec_ready, so retirement holds on the last one. Nothing
  // follows it, so the response lane FIFOs are empty when the hold sets in and every later pair
  // waits in them.
  task automatic hold_responses();
    write_register(12'h014, 32'd10);
    for (int f = 0; f < 18; f++)
      for (int i = 0; i < 16; i++) traffic.rq(f, ONLY, traffic.agent[f].next_psn + 24'(i));
    settle();
    ready_hold_low = 1;
    #10;
    for (int f = 0; f < 18; f++) begin
      traffic.rs(f, ACK, traffic.agent[f].next_psn + 15, traffic.agent[f].msn + 16);
      traffic.pause(1, 4);
      traffic.agent[f].next_psn += 16;
      traffic.agent[f].msn += 16;
    end
    settle();
    #100;
    u_model.held[1] = 1;
  endtask

  // The records still in the record FIFO are counted when they are sent, and the held
  // acknowledgement when it completes, both after this clear.
  task automatic clear_in_hold();
    int waiting = 0;
    clear_counters();
    foreach (u_model.expected[i]) waiting += u_model.expected[i].records;
    u_model.count(RECORDS, waiting);
    u_model.allow(ACKS);
  endtask

  // one acknowledgement per flow from flow 20 on, each of one message queued earlier, nine idle
  // lane periods apart so that every level settles before the next word
  function automatic void slow_acks(int first, int count);
    for (int i = 0; i < count; i++) begin
      int f = 20 + (first + i) % 24;
      traffic.rs(f, ACK, traffic.agent[f].next_psn, traffic.agent[f].msn + 1);
      traffic.agent[f].next_psn++;
      traffic.agent[f].msn++;
      traffic.pause(1, 9);
    end
  endfunction

  function automatic void queue_messages(int first, int count);
    for (int i = 0; i < count; i++) begin
      int f = 20 + (first + i) % 24;
      traffic.rq(f, ONLY, traffic.agent[f].next_psn);
    end
  endfunction

  // the held pairs go on, and one more pair follows them
  task automatic release_responses(string where);
    int f = 20;
    ready_hold_low = 0;
    u_model.take_held(1);
    settle();
    wait_records();
    traffic.rs(f, ACK, traffic.agent[f].next_psn - 1, traffic.agent[f].msn);
    settle();
    counter_skip[STALL] = 1;
    check_counters(where);
  endtask

  // Words or pairs a lane keeps at a threshold once the discard has settled, as the interface
  // states it: 0 acts as 1, and from 17 on the FIFO keeps 16. The checks below hold the counts to
  // this as well as to the model, so an error shared by the model and the RTL still shows.
  function automatic int kept_at(int value);
    if (value < 0) value = 10;
    if (value == 0) value = 1;
    return value > 16 ? 16 : value - 1;
  endfunction

  function automatic int mark_at(int value);
    if (value < 0) value = 10;
    if (value == 0) value = 1;
    return value > 16 ? 16 : value;
  endfunction

  task automatic check_kept(int value, int count, int numbers [$], string where);
    bit [31:0] drops;
    bit [31:0] marks;
    int expected = count > kept_at(value) ? count - kept_at(value) : 0;
    if (value > 16) expected = 0;
    foreach (numbers[i]) begin
      read_register(12'h040 + 12'(4 * numbers[i]), drops);
      if (drops != expected)
        fail($sformatf("%s: %s = %0d, the interface gives %0d of %0d", where, counter_name(numbers[i]), drops,
                       expected, count));
    end
    read_register(12'h018, marks);
    foreach (numbers[i])
      if (marks[8 * (numbers[i] - DROPS) +: 5] != 5'(mark_at(value)))
        fail($sformatf("%s: high-water marks %s, the interface gives %0d for lane %0d", where, marks_text(marks),
                       mark_at(value), numbers[i] - DROPS));
  endtask

  // Twenty acknowledgements reach a held response direction. Below 17 the lanes keep the newest
  // threshold - 1 pairs and drop the others. From 17 on the FIFOs keep the first 16 and lose the rest.
  task automatic held_pass(int value);
    string where = value < 0 ? "response threshold after reset" : $sformatf("response threshold %0d", value);
    int drops;
    queue_messages(0, 20);
    hold_responses();
    clear_in_hold();
    if (value >= 0) write_register(12'h014, 32'(value));
    slow_acks(0, 20);
    drain(1);
    #50;
    check_some('{DROPS + 2, DROPS + 3, OVERFLOW + 2, OVERFLOW + 3}, where);
    check_high_water(where);
    check_kept(value, 20, '{DROPS + 2, DROPS + 3}, where);
    drops = int'(u_model.count_low[DROPS + 2]);
    release_responses(where);
    $display("thresholds: %s, %0d of 20 pairs dropped, high-water marks %0d and %0d", where, drops,
             u_model.mark_low[2], u_model.mark_low[3]);
  endtask

  // Words on fa0 alone. Its partner never has a word to pair, so fa0 sheds its head from the
  // threshold on and keeps threshold - 1 words, or 16 from 17 on. The lane reset bit then
  // realigns the direction.
  task automatic lone_words(int value, int count, int lower = -1);
    string where = value < 0 ? "request threshold after reset" : $sformatf("fa0 alone, request threshold %0d", value);
    clear_counters();
    if (value >= 0) write_register(12'h010, 32'(value));
    for (int i = 0; i < count; i++) begin
      traffic.fault_item(0, 1, 0);
      traffic.pause(0, 9);
    end
    drain(0);
    #30;
    check_some('{DROPS, DROPS + 1, OVERFLOW, OVERFLOW + 1}, where);
    check_high_water(where);
    check_kept(value, count, '{DROPS}, where);

    // a lower threshold sheds the backlog at once
    if (lower >= 0) begin
      where = $sformatf("fa0 backlog, request threshold lowered to %0d", lower);
      write_register(12'h010, 32'(lower));
      #30;
      check_some('{DROPS, DROPS + 1}, where);
      check_high_water(where);
    end
    $display("thresholds: %s, %0d of %0d words dropped, %0d kept, high-water mark %0d", where, u_model.count_low[DROPS],
             count, u_model.lane[0].half.size(), u_model.mark_low[0]);

    exact[0] = 0;
    write_register(12'h004, {28'd0, u_model.control | 4'h4});
    #40;
    write_register(12'h004, {28'd0, u_model.control & ~4'h4});
    traffic.fillers_then(0, 20);
    settle();
    resume_exact(0);
    clear_counters();
  endtask

  // Both directions at thresholds 0 and 1 with nothing held: each pair arrives whole in one cycle
  // and is taken, so nothing is dropped. Acknowledgements retire at most four messages, which
  // holds no cycle.
  task automatic free_flow(int value);
    string where = $sformatf("thresholds %0d with nothing held", value);
    clear_counters();
    write_register(12'h010, 32'(value));
    write_register(12'h014, 32'(value));
    for (int f = 0; f < 8; f++) begin
      traffic.rq(f, ONLY, traffic.agent[f].next_psn);
      traffic.rq(f, FIRST, traffic.agent[f].next_psn + 1);
      traffic.rq(f, MIDDLE, traffic.agent[f].next_psn + 2);
      traffic.rq(f, LAST, traffic.agent[f].next_psn + 3);
    end
    traffic.fillers_then(0, 20);
    settle();
    for (int f = 0; f < 8; f++) begin
      traffic.rs(f, ACK, traffic.agent[f].next_psn + 3, traffic.agent[f].msn + 2);
      traffic.agent[f].next_psn += 4;
      traffic.agent[f].msn += 2;
    end
    traffic.fillers_then(1, 20);
    settle();
    wait_records();
    check_counters(where);
    check_high_water(where);
    if (u_model.count_low[RECORDS] != 16) fail($sformatf("bench: %s gave %0d records", where, u_model.count_low[RECORDS]));
  endtask

  // The response threshold moves while words arrive at the held direction and the request lanes
  // carry a stream of misses. Each write falls in a pause of the response words, so the model
  // can place it between them.
  task automatic threshold_changes();
    int steps [6][2] = '{'{6, 8}, '{3, 0}, '{14, 4}, '{20, 12}, '{16, 0}, '{5, 0}};
    int request_steps [6] = '{0, 1, 31, 16, 17, 10};
    int sent = 0;
    queue_messages(0, 24);
    hold_responses();
    clear_in_hold();
    traffic.fillers[0] = 1;
    foreach (steps[i]) begin
      write_register(12'h014, 32'(steps[i][0]));
      write_register(12'h010, 32'(request_steps[i]));
      slow_acks(sent, steps[i][1]);
      sent += steps[i][1];
      drain(1);
      #50;
      check_some('{DROPS + 2, DROPS + 3, OVERFLOW + 2, OVERFLOW + 3}, $sformatf("response threshold changed to %0d", steps[i][0]));
      $display("thresholds: response threshold changed to %0d, %0d pairs held, %0d dropped so far", steps[i][0],
               u_model.lane[2].half.size(), u_model.count_low[DROPS + 2]);
    end
    check_high_water("threshold changes in traffic");
    traffic.fillers[0] = 0;
    release_responses("threshold changes in traffic");
    write_register(12'h010, 32'd10);
    write_register(12'h014, 32'd10);
  endtask

  // A counter clear races a new maximum. The held FIFOs stand one below the threshold, and each
  // trial sends one more pair, which reaches the threshold for one cycle and drops the oldest pair
  // in that cycle. The level and the drops are events of one cycle, so the clear keeps both or
  // loses both: the mark is the threshold exactly when DROPS counted the pair. The trials move
  // the pair across the clear in steps of one lane period and must land on both sides of it.
  task automatic clear_races(int value);
    int taken_out = 0;
    int kept = 0;
    int f = 19;
    queue_messages(0, 8);
    hold_responses();
    write_register(12'h014, 32'(value));
    slow_acks(0, 8);
    drain(1);
    #50;

    // a level that stays is taken again after a clear
    clear_in_hold();
    #30;
    check_high_water("a clear with the held level standing");

    for (int trial = 0; trial < 48; trial++) begin
      apb_request r [4];
      bit [31:0] marks;
      @(posedge apb_clk);
      r[0] = post(1, 12'h004, {23'd0, 1'b1, 4'd0, u_model.control}, 0);
      traffic.pause(1, trial);
      traffic.rs(f, ACK, traffic.agent[f].next_psn - 1, traffic.agent[f].msn);
      apb_wait(r[0]);
      drain(1);
      #40;
      r[1] = post(0, 12'h040 + 12'(4 * (DROPS + 2)), 0, 0);
      r[2] = post(0, 12'h040 + 12'(4 * (DROPS + 3)), 0, 0);
      r[3] = post(0, 12'h018, 0, 0);
      apb_wait(r[3]);
      marks = r[3].rdata;
      if (r[1].rdata > 1 || r[2].rdata != r[1].rdata || marks[20:16] != marks[28:24] ||
          marks[20:16] != 5'(value - 1 + r[1].rdata) || marks[12:0] != 0)
        fail($sformatf("clear race %0d: DROPS %0d and %0d with high-water marks %s, threshold %0d", trial, r[1].rdata,
                       r[2].rdata, marks_text(marks), value));
      if (r[1].rdata == 0) taken_out++;
      else kept++;
    end
    $display("thresholds: %0d clears took the new maximum out, %0d kept it", taken_out, kept);
    if (taken_out == 0 || kept == 0) fail("bench: the clear races did not fall on both sides of the clear");

    // the races left the counters apart from the model
    clear_in_hold();
    #30;
    check_high_water("after the clear races");
  endtask

  // -- resets and the new registers

  // A lane reset bit flushes the FIFOs and leaves the marks, and its lanes read level 0 while it
  // is set. The first access after the bit clears goes to one of the new registers.
  task automatic lane_reset_marks(int d, int access, bit traffic_on);
    string where = $sformatf("lane reset %0d", d);
    bit [31:0] value = 32'($urandom_range(0, 31));
    if (traffic_on) traffic.fillers[d] = 1;
    #(10 * lane_ns());
    exact[d] = 0;
    write_register(12'h004, {28'd0, u_model.control | 4'(4 << d)});
    traffic.fillers[d] = 0;
    u_model.lane_restart(2 * d);
    u_model.lane_restart(2 * d + 1);
    if (traffic_on) u_model.marks_unknown(2 * d);
    if (traffic_on) u_model.marks_unknown(2 * d + 1);
    #40;
    if (!traffic_on) check_high_water({where, " held"});
    if (ready_hold_low) clear_in_hold();
    else clear_counters();
    check_high_water({where, " held, after a clear"});
    check_register(threshold_address(1 - d));
    write_register(12'h004, {28'd0, u_model.control & ~4'(4 << d)});
    case (access)
      0: post_write(12'h010, value);
      1: post_write(12'h014, value);
      default: check_high_water({where, ", first access"});
    endcase
    check_new_registers({where, " ended"});
    if (d == 1 && ready_hold_low) begin
      ready_hold_low = 0;
      u_model.held[1] = 0;
      settle();
      wait_records();
    end
    traffic.fillers_then(d, 20);
    settle();
    resume_exact(d);
    u_model.marks_unknown(2 * d);
    u_model.marks_unknown(2 * d + 1);
  endtask

  // An apb_rst_n pulse in traffic abandons a threshold write, which may or may not have been
  // performed. The core keeps both thresholds and the marks, and the access in the first apb_clk
  // cycle after the pulse completes normally.
  task automatic apb_reset_registers(int access);
    bit [31:0] rdata;
    bit error;
    bit abandoned;
    real duration;
    int d = access % 2;
    bit [31:0] old_value = {27'd0, u_model.threshold[d]};
    bit [31:0] value = {27'd0, 5'(u_model.threshold[d] + $urandom_range(1, 31))};
    traffic.fillers[0] = 1;
    traffic.fillers[1] = 1;
    #(20 * lane_ns());
    fork
      apb_transfer(1, threshold_address(d), value, rdata, error, abandoned, duration);
      begin
        wait (apb_psel);
        #($urandom_range(500, 30000) / 1000.0);
        apb_rst_n = 0;
      end
    join
    #($urandom_range(1000, 9000) / 1000.0);
    @(posedge apb_clk);
    #($urandom_range(1000, 9000) / 1000.0);
    apb_rst_n = 1;
    case (access)
      0, 1: begin
        apb_transfer(0, threshold_address(d), 0, rdata, error, abandoned, duration);
        if (error || (rdata != old_value && rdata != value))
          fail($sformatf("first access after apb_rst_n: threshold %0d reads 0x%08x (apb_pslverr %0d), written 0x%08x over 0x%08x",
                         d, rdata, error, value, old_value));
        else if (rdata == value) $display("thresholds: the threshold write abandoned by apb_rst_n took effect");
        else $display("thresholds: the threshold write abandoned by apb_rst_n had no effect");
        u_model.set_threshold(d, rdata[4:0]);
      end
      default: begin
        apb_transfer(0, 12'h018, 0, rdata, error, abandoned, duration);
        if (error) fail("first access after apb_rst_n: HIGH_WATER read ended with apb_pslverr");
        else compare_marks(rdata, "first access after apb_rst_n");
        apb_transfer(0, threshold_address(d), 0, rdata, error, abandoned, duration);
        if (error || (rdata != old_value && rdata != value))
          fail($sformatf("threshold %0d reads 0x%08x (apb_pslverr %0d) after an abandoned write of 0x%08x over 0x%08x", d,
                         rdata, error, value, old_value));
        u_model.set_threshold(d, rdata[4:0]);
      end
    endcase
    traffic.fillers[0] = 0;
    traffic.fillers[1] = 0;
    settle();
    check_new_registers("after apb_rst_n");
  endtask

  // rst_n in traffic, with a held response backlog and thresholds away from 10. The lanes stay
  // idle after the fall, so the marks read 0 until new words arrive. The first access after the
  // rise may end with apb_pslverr and then has no effect.
  task automatic core_reset_registers(int access);
    bit [31:0] rdata;
    bit error;
    bit abandoned;
    real duration;
    bit [31:0] value = 32'($urandom_range(0, 31));
    if (access == 0) begin
      queue_messages(0, 8);
      hold_responses();
    end
    write_register(12'h010, 32'd3);
    write_register(12'h014, 32'd23);
    if (access == 0) slow_acks(0, 8);
    traffic.fillers[0] = 1;
    #(30 * lane_ns());
    exact[0] = 0;
    exact[1] = 0;
    lose_records();
    fork
      apb_transfer(1, 12'h010, 32'd7, rdata, error, abandoned, duration);
      begin
        wait (apb_psel);
        #($urandom_range(500, 40000) / 1000.0);
        rst_n = 0;
      end
    join
    traffic.fillers[0] = 0;
    traffic.script[1].delete();
    ready_hold_low = 0;
    u_model.reset();
    #($urandom_range(5, 15));
    @(posedge apb_clk);
    #($urandom_range(100, 9000) / 1000.0);
    rst_n = 1;
    case (access)
      0, 1: begin
        apb_transfer(1, threshold_address(access), value, rdata, error, abandoned, duration);
        if (!error) u_model.set_threshold(access, value[4:0]);
      end
      default: begin
        apb_transfer(0, 12'h018, 0, rdata, error, abandoned, duration);
        if (!error && rdata != 0) fail($sformatf("first access after rst_n: HIGH_WATER reads 0x%08x", rdata));
      end
    endcase
    $display("thresholds: the first access after rst_n ended %s", error ? "with apb_pslverr" : "normally");
    u_model.expected.delete();
    #50;
    check_new_registers("after rst_n");

    // software sets the core up again, and the lanes realign
    for (int d = 0; d < 2; d++)
      for (int b = 0; b < 64; b++)
        if (seeds[d][b] != 0) write_register((d ? 12'h200 : 12'h100) + 12'(4 * b), {24'd0, seeds[d][b]});
    write_register(12'h004, 32'h3);
    traffic.fillers[0] = 1;
    traffic.fillers[1] = 1;
    #(30 * lane_ns());
    traffic.fillers[0] = 0;
    traffic.fillers[1] = 0;
    settle();
    resume_exact(0);
    resume_exact(1);
    traffic.renew_agents();
    clear_counters();
    check_status(6'h3F, 6'h3F, "after rst_n");
  endtask

  // -- the ends of the working range

  task automatic restart_lane(int l, int phase_ps);
    case (l)
      0: u_fa0.start(lane_period_ps, phase_ps);
      1: u_fa1.start(lane_period_ps, phase_ps);
      2: u_fb0.start(lane_period_ps, phase_ps);
      default: u_fb1.start(lane_period_ps, phase_ps);
    endcase
  endtask

  // The clocks of direction d stop between words and start again with lane 1 late by skew_ps, or
  // lane 0 late for a negative skew. Idle periods first carry the last words into the FIFOs, and
  // the sender then follows the early lane.
  task automatic lanes_apart(int d, int skew_ps);
    int early = skew_ps < 0 ? 1 : 0;
    int phase = $urandom_range(0, lane_period_ps - 1);
    drain(d);
    #(4 * lane_ns());
    if (d) begin
      u_fb0.stop();
      u_fb1.stop();
    end else begin
      u_fa0.stop();
      u_fa1.stop();
    end
    #(2 * lane_ns());
    pacing_lane[d] = early;
    u_fa0.next_edge = 1;
    u_fa1.next_edge = 1;
    u_fb0.next_edge = 1;
    u_fb1.next_edge = 1;
    fork
      restart_lane(2 * d + early, phase);
      restart_lane(2 * d + 1 - early, phase + (skew_ps < 0 ? -skew_ps : skew_ps));
    join_none
    #(3 * lane_ns());
  endtask

  // Threshold 3 with the request lanes apart: descriptors at the lane rate, each compared with
  // the model, which drops nothing on a direction that is not held. The counters also hold the
  // Onlys sent one at a time just before, and the run checks all of them after the last skew.
  task automatic apart_stream(int skew_ps);
    string where = $sformatf("request lanes %0d ps apart, thresholds 1 and 3", skew_ps);
    longint records = u_model.count_low[RECORDS];
    write_register(12'h010, 32'd3);
    for (int round = 0; round < 2; round++)
      for (int f = 44; f < 48; f++) begin
        traffic.rq(f, ONLY, traffic.agent[f].next_psn);
        traffic.rq(f, FIRST, traffic.agent[f].next_psn + 1);
        traffic.rq(f, MIDDLE, traffic.agent[f].next_psn + 2);
        traffic.rq(f, LAST, traffic.agent[f].next_psn + 3);
        traffic.agent[f].next_psn += 4;
      end
    traffic.fillers_then(0, 24);
    settle();
    for (int f = 44; f < 48; f++) begin
      traffic.rs(f, ACK, traffic.agent[f].next_psn - 1, traffic.agent[f].msn + 4);
      traffic.agent[f].msn += 4;
    end
    settle();
    wait_records();
    check_some('{WORDS, WORDS + 1, SEQ_ERR, SEQ_ERR + 1, DROPS, DROPS + 1, RQ_PAIR_ERR, RQ_MISS, MESSAGES, RECORDS}, where);
    if (u_model.count_low[RECORDS] != records + 16)
      fail($sformatf("bench: %s gave %0d records after %0d", where, u_model.count_low[RECORDS] - records, records));

    // a lane ahead of its partner may stand at two words
    u_model.marks_unknown(0);
    u_model.marks_unknown(1);
  endtask

  int apart_lost = 0;

  // Threshold 1 with the request lanes apart. Each Only goes out alone and MESSAGES tells whether
  // it was joined. Otherwise the word seen first was dropped as a lone word above the threshold and
  // its partner after it, and the model is given the same outcome.
  task automatic apart_singles(int skew_ps, int count);
    string where = $sformatf("request lanes %0d ps apart, threshold 1", skew_ps);
    int f = skew_ps < 0 ? 46 : 44;
    int joined = 0;
    int records_before;
    int numbers [6] = '{WORDS, WORDS + 1, DROPS, DROPS + 1, MESSAGES, RECORDS};
    apb_request r [6];
    longint value [6];
    longint words_lost;
    clear_counters();
    write_register(12'h010, 32'd1);
    records_before = taken_records;
    exact[0] = 0;
    for (int i = 0; i < count; i++) begin
      send_item item = traffic.request_item(traffic.agent[f], request_opcode(ONLY, 1'($urandom), 1'($urandom)),
                                            traffic.agent[f].next_psn);
      bit [31:0] messages;
      bit lane_bit;
      traffic.script[0].push_back(item);
      drain(0);
      #15;
      read_register(12'h040 + 12'(4 * MESSAGES), messages);
      lane_bit = prbs[0][0];
      u_model.lane_word(0, item.descriptor[63:0], lane_bit, item.tag, 0);
      if (messages == u_model.count_low[MESSAGES] + 1) begin
        u_model.lane_word(1, item.descriptor[127:64], lane_bit, item.tag, 0);
        traffic.agent[f].next_psn++;
        joined++;
      end else begin
        if (messages != u_model.count_low[MESSAGES])
          fail($sformatf("%s: MESSAGES went from %0d to %0d on one Only", where, u_model.count_low[MESSAGES], messages));
        u_model.lone_lane_drops(0);
        u_model.lane_word(1, item.descriptor[127:64], lane_bit, item.tag, 0);
        u_model.lone_lane_drops(1);
        apart_lost++;
      end
    end
    exact[0] = 1;
    if (joined > 0) begin
      traffic.rs(f, ACK, traffic.agent[f].next_psn - 1, traffic.agent[f].msn + 24'(joined));
      traffic.agent[f].msn += 24'(joined);
    end
    settle();
    wait_records();
    check_high_water(where);

    // the counts among themselves, and against the model with the stream that follows
    foreach (numbers[i]) r[i] = post(0, 12'h040 + 12'(4 * numbers[i]), 0, 0);
    apb_wait(r[5]);
    foreach (numbers[i]) value[i] = r[i].rdata;
    words_lost = value[0] + value[1] - 2 * value[4];
    if (value[2] + value[3] != words_lost)
      fail($sformatf("%s: DROPS %0d and %0d, but %0d words delivered and %0d joined", where, value[2], value[3],
                     value[0] + value[1], 2 * value[4]));
    if (taken_records - records_before != joined || value[5] != joined)
      fail($sformatf("%s: %0d records taken and RECORDS %0d for %0d Onlys joined", where, taken_records - records_before,
                     value[5], joined));
    $display("thresholds: %s, %0d of %0d descriptors lost, DROPS %0d and %0d", where, count - joined, count, value[2],
             value[3]);
  endtask

  int burst_shed_at_two = 0;
  int burst_two_words = 0;

  // Fillers at the lane rate with the request lanes apart and nothing held. At the larger skews the
  // lane ahead stands at two words, so threshold 3 must keep every descriptor, and a loss at 2
  // must be a word shed by that lane. The 96 words walk through every phase of core_clk. Every
  // filler misses, so RQ_MISS counts the pairs joined, and the model takes the counts and marks.
  task automatic apart_burst(int skew_ps, int value);
    string where = $sformatf("request lanes %0d ps apart, threshold %0d, fillers at the lane rate", skew_ps, value);
    int early = skew_ps < 0 ? 1 : 0;
    int count = 96;
    int sent [2];
    int numbers [8] = '{WORDS, WORDS + 1, SEQ_ERR, SEQ_ERR + 1, DROPS, DROPS + 1, RQ_PAIR_ERR, RQ_MISS};
    apb_request r [9];
    longint seen [8];
    bit [31:0] marks;
    longint lost;
    clear_counters();
    write_register(12'h010, 32'(value));
    sent[0] = lane_words(0);
    sent[1] = lane_words(1);
    exact[0] = 0;
    traffic.fillers_then(0, count);
    drain(0);
    #30;
    foreach (numbers[i]) r[i] = post(0, 12'h040 + 12'(4 * numbers[i]), 0, 0);
    r[8] = post(0, 12'h018, 0, 0);
    apb_wait(r[8]);
    foreach (numbers[i]) seen[i] = r[i].rdata;
    marks = r[8].rdata;
    sent[0] = lane_words(0) - sent[0];
    sent[1] = lane_words(1) - sent[1];
    lost = count - seen[7];
    $display("thresholds: %s, %0d of %0d descriptors lost, DROPS %0d and %0d, %0d pairing errors, high-water marks %0d and %0d",
             where, lost, count, seen[4], seen[5], seen[6], marks[4:0], marks[12:8]);

    // words reach the core whole, and a loss is a shed word
    if (seen[0] != sent[0] || seen[1] != sent[1] || seen[2] != 0 || seen[3] != 0)
      fail($sformatf("%s: WORDS %0d and %0d for %0d and %0d sent, SEQ_ERR %0d and %0d", where, seen[0], seen[1],
                     sent[0], sent[1], seen[2], seen[3]));
    if (lost < 0 || (lost > 0) != (seen[4 + early] > 0) || (lost == 0 && seen[4] + seen[5] + seen[6] != 0))
      fail($sformatf("%s: %0d descriptors lost with DROPS %0d and %0d and %0d pairing errors", where, lost, seen[4],
                     seen[5], seen[6]));
    if (marks[8 * early +: 5] > (value <= 2 ? 2 : value - 1) || marks[8 * (1 - early) +: 5] > 2)
      fail($sformatf("%s: high-water marks %s", where, marks_text(marks)));

    // 3 is the lowest threshold that keeps every descriptor of a direction that is not held
    if (value >= 3 && lost != 0)
      fail($sformatf("%s: %0d of %0d descriptors lost on a direction that is not held", where, lost, count));
    if (value >= 3 && marks[8 * early +: 5] == 2) burst_two_words++;
    if (value == 2 && lost > 0) burst_shed_at_two++;

    foreach (numbers[i]) begin
      u_model.count_low[numbers[i]] = seen[i];
      u_model.count_high[numbers[i]] = seen[i];
    end
    for (int l = 0; l < 2; l++) begin
      u_model.mark_low[l] = int'(marks[8 * l +: 5]);
      u_model.mark_high[l] = int'(marks[8 * l +: 5]);
    end
    check_status(6'h10, 6'h10, where);
    resume_exact(0);
  endtask

  real core_edge_ns = 0;
  always @(posedge core_clk) core_edge_ns = $realtime;

  // Returns just after a rising edge of the lane that paces direction d, when the next edge of that
  // lane falls phase_ps to phase_ps + 40 ps after a rising edge of core_clk. The lane edges walk
  // through the core_clk period in steps of 309 ps, so every window comes up within a few dozen.
  task automatic wait_lane_phase(int d, int phase_ps);
    forever begin
      longint gap;
      case (2 * d + pacing_lane[d])
        0: @(posedge fa0_clk);
        1: @(posedge fa1_clk);
        2: @(posedge fb0_clk);
        default: @(posedge fb1_clk);
      endcase
      #0.1;
      gap = longint'(($realtime - 0.1 + lane_ns() - core_edge_ns) * 1000.0 + 0.5);
      if (gap % core_period_ps >= phase_ps && gap % core_period_ps < phase_ps + 40) break;
    end
  endtask

  int overflowing_fills = 0;

  // A held direction fed a word every lane period with acknowledgements that retire nothing. The
  // core sees each level about five words late, so up to 11 the FIFOs find room and the discard
  // takes whole pairs, and from 12 on they can fill and lose words on each lane on its own. Whether
  // they fill depends on where the words fall in the core_clk period, so the first word leaves at
  // a chosen phase. All words are alike, so a pair joined across a slip is one more acknowledgement.
  task automatic full_rate_hold(int value, int skew_ps, int phase_ps);
    string where = $sformatf("held at the lane rate, response lanes %0d ps apart, first word %0d ps into the core_clk period, threshold %0d",
                             skew_ps, phase_ps, value);
    int f = 20;
    int count = 48;
    int tail = 40;
    int lane_numbers [10];
    int numbers [11];
    apb_request r [11];
    longint opening [11];
    longint closing [11];
    longint seen [11];
    longint lost [2];
    longint joined;
    longint discarded;
    bit [31:0] marks;
    int highest;
    int sent [2];
    fault_counters(1, lane_numbers);
    foreach (lane_numbers[i]) numbers[i] = lane_numbers[i];
    numbers[10] = ACKS;
    if (!u_model.flow[f].context_valid || u_model.flow[f].entries.size() != 0)
      fail($sformatf("bench: flow %0d has no ACK context or a queued entry", f));

    hold_responses();
    write_register(12'h014, 32'(value));
    foreach (numbers[i]) opening[i] = u_model.count_low[numbers[i]];
    sent[0] = lane_words(2);
    sent[1] = lane_words(3);
    wait_lane_phase(1, phase_ps);
    for (int i = 0; i < count; i++) begin
      send_item item = traffic.ack_item(traffic.agent[f], ACK, traffic.agent[f].next_psn - 1, traffic.agent[f].msn);
      item.unmodeled = 1;
      traffic.script[1].push_back(item);
    end
    drain(1);
    #50;
    read_register(12'h018, marks);
    highest = marks[20:16] > marks[28:24] ? int'(marks[20:16]) : int'(marks[28:24]);

    // the held pairs go on, and the tail realigns the lanes
    ready_hold_low = 0;
    u_model.take_held(1);
    settle();
    wait_records();
    for (int i = 0; i < tail; i++) begin
      send_item item = traffic.ack_item(traffic.agent[f], ACK, traffic.agent[f].next_psn - 1, traffic.agent[f].msn);
      item.unmodeled = 1;
      traffic.script[1].push_back(item);
    end
    settle();
    foreach (numbers[i]) r[i] = post(0, 12'h040 + 12'(4 * numbers[i]), 0, 0);
    apb_wait(r[10]);
    foreach (numbers[i]) begin
      closing[i] = r[i].rdata;
      seen[i] = closing[i] - opening[i];
    end
    sent[0] = lane_words(2) - sent[0];
    sent[1] = lane_words(3) - sent[1];
    lost[0] = sent[0] - seen[0];
    lost[1] = sent[1] - seen[1];
    joined = closing[10] - u_model.count_low[ACKS];
    discarded = seen[0] + seen[1] - 2 * joined - seen[4] - seen[5];
    $display("thresholds: %s, %0d and %0d words lost, OVERFLOW %0d and %0d, DROPS %0d and %0d, %0d pairing errors, %0d of %0d pairs joined, high-water marks %0d and %0d",
             where, lost[0], lost[1], seen[6], seen[7], seen[4], seen[5], seen[8], joined, count + tail, marks[20:16],
             marks[28:24]);

    // every word is joined, dropped or discarded to realign
    if (seen[9] != 0 || discarded < seen[8] || discarded > 2 * seen[8])
      fail($sformatf("%s: %0d words neither joined nor dropped, %0d pairing errors, RS_MISS %0d", where, discarded,
                     seen[8], seen[9]));
    if (seen[4] + seen[5] == 0 || highest < value || marks[20:16] > 16 || marks[28:24] > 16)
      fail($sformatf("%s: DROPS %0d and %0d with high-water marks %s", where, seen[4], seen[5], marks_text(marks)));
    if (value <= 11) begin
      if (lost[0] != 0 || lost[1] != 0 || seen[6] != 0 || seen[7] != 0 || seen[2] != 0 || seen[3] != 0)
        fail($sformatf("%s: %0d and %0d words lost, OVERFLOW %0d and %0d, SEQ_ERR %0d and %0d", where, lost[0], lost[1],
                       seen[6], seen[7], seen[2], seen[3]));
      if (seen[4] != seen[5] || seen[8] != 0 || joined != count + tail - seen[4])
        fail($sformatf("%s: DROPS %0d and %0d, %0d pairing errors and %0d pairs joined of %0d", where, seen[4], seen[5],
                       seen[8], joined, count + tail));
    end else begin
      if (seen[6] + seen[7] > 0) overflowing_fills++;
      for (int l = 0; l < 2; l++)
        if (seen[6 + l] > lost[l] || (lost[l] > 0 && seen[6 + l] == 0) || (lost[l] == 0 && seen[2 + l] != 0))
          fail($sformatf("%s: lane %0d lost %0d words, OVERFLOW %0d, SEQ_ERR %0d", where, 2 + l, lost[l], seen[6 + l],
                         seen[2 + l]));
      if (lost[0] != lost[1] && seen[8] == 0)
        fail($sformatf("%s: the lanes lost %0d and %0d words without a pairing error", where, lost[0], lost[1]));
    end

    // the model takes the counts, and exact checking resumes on realigned lanes
    check_status(6'h3F, 6'h3F, where);
    u_model.lanes_aligned(1, prbs[1]);
    foreach (numbers[i]) begin
      u_model.count_low[numbers[i]] = closing[i];
      u_model.count_high[numbers[i]] = closing[i];
    end
    u_model.marks_unknown(2);
    u_model.marks_unknown(3);
  endtask

  task automatic run_thresholds();
    int values [10] = '{0, 1, 2, 3, 9, 11, 15, 16, 17, 31};
    int lone_values [7] = '{0, 1, 2, 3, 16, 17, 31};
    int request_skews [6] = '{150, 500, 850, 1150, -400, -1000};
    int response_skews [3] = '{0, 700, -1000};

    // reset values, before any word
    lanes_in_phase = 1;
    bring_up(1250);
    check_new_registers("after reset");
    write_register(12'h018, 32'hFFFF_FFFF);
    check_high_water("after a write to HIGH_WATER");
    setup(48);
    warm_up();
    clear_counters();
    check_high_water("after a clear with idle lanes");

    // the reset value in use, then the boundaries
    lone_words(-1, 20);
    foreach (lone_values[i]) lone_words(lone_values[i], 20, lone_values[i] == 31 ? 4 : -1);
    write_register(12'h010, 32'hFFFF_FFEA);
    check_register(12'h010);
    held_pass(-1);
    foreach (values[i]) held_pass(values[i]);
    free_flow(0);
    free_flow(1);

    // the ends of the working range with the lanes of a direction apart
    foreach (request_skews[i]) begin
      lanes_apart(0, request_skews[i]);
      apart_burst(request_skews[i], 3);
      apart_burst(request_skews[i], 2);
      apart_singles(request_skews[i], 10);
      apart_stream(request_skews[i]);
    end
    check_counters("request lanes apart");
    if (apart_lost == 0) fail("threshold 1 with the request lanes apart lost no descriptor");
    if (burst_two_words == 0) fail("bench: the lane ahead never stood at two words at threshold 3");
    $display("thresholds: threshold 2 with the request lanes apart lost descriptors at %0d of 6 skews", burst_shed_at_two);
    lanes_apart(0, 0);
    write_register(12'h010, 32'd10);
    foreach (response_skews[i]) begin
      lanes_apart(1, response_skews[i]);
      for (int p = 3 * i; p < 3 * i + 3; p++) begin
        full_rate_hold(11, response_skews[i], p * core_period_ps / 9);
        full_rate_hold(12, response_skews[i], p * core_period_ps / 9);
      end
    end
    counter_skip[STALL] = 1;
    check_counters("held at the lane rate");
    $display("thresholds: at threshold 12 a FIFO overflowed in %0d of 9 fills", overflowing_fills);
    if (overflowing_fills == 0) fail("threshold 12 with the response direction held: no FIFO overflowed in 9 fills");
    lanes_apart(1, 0);
    write_register(12'h014, 32'd10);
    threshold_changes();

    // marks across clears and lane resets
    clear_races(6);
    lane_reset_marks(1, 2, 0);
    lane_reset_marks(0, 2, 1);
    for (int access = 0; access < 2; access++) begin
      lane_reset_marks(0, access, 0);
      lane_reset_marks(1, access, 1);
    end

    // the bridge and core resets
    for (int access = 0; access < 3; access++) apb_reset_registers(access);
    for (int access = 0; access < 3; access++) core_reset_registers(access);
    held_pass(-1);
    lone_words(-1, 20);
  endtask

  // -- descriptors joined from two packets

  // a watched flow added to the running setup, on free entries of both tables
  task automatic add_flow(output int f);
    bit [23:0] request_qp = unused_qp(0);
    bit [23:0] response_qp = unused_qp(1);
    flow_agent a;
    f = traffic.agent.size();
    a = new(f, request_qp, response_qp);
    traffic.agent.push_back(a);
    request_qps.push_back(request_qp);
    response_qps.push_back(response_qp);
    write_register(12'h400 + 12'(4 * address_of(0, request_qp)), {1'b1, 7'(f), request_qp});
    write_register(12'h800 + 12'(4 * address_of(1, response_qp)), {1'b1, 7'(f), response_qp});
  endtask

  // PSNs of x low in a 64K block and those of y high in the same block, so that a PSN joined from
  // bits 23:16 of x and bits 15:0 of y lies far ahead of x's own
  function automatic void split_psns(int x, int y);
    bit [7:0] block = 8'($urandom);
    traffic.agent[x].next_psn = {block, 16'h0100 + 16'($urandom_range(0, 16'h0C00))};
    traffic.agent[y].next_psn = {block, 16'h8000 + 16'($urandom_range(0, 16'h6000))};
  endfunction

  function automatic void next_message(int f);
    traffic.agent[f].next_psn++;
    traffic.agent[f].msn++;
  endfunction

  send_item checked_only [$];
  send_item checked_ack [$];

  // Rounds of two flows in step: an Only of each on the request lanes, and 30 lane slots later an
  // ACK of each in consecutive response slots, then 30 idle slots. The Onlys and ACKs of x are kept
  // when its records are checked.
  task automatic rounds_in_step(int x, int y, int rounds, bit keep);
    for (int r = 0; r < rounds; r++) begin
      send_item only;
      send_item ack;
      only = traffic.request_item(traffic.agent[x], request_opcode(ONLY, 1'($urandom), 1'($urandom)),
                                  traffic.agent[x].next_psn);
      ack = traffic.ack_item(traffic.agent[x], ACK, traffic.agent[x].next_psn, traffic.agent[x].msn + 1);
      traffic.script[0].push_back(only);
      traffic.rq(y, ONLY, traffic.agent[y].next_psn);
      traffic.pause(1, 32);
      traffic.script[1].push_back(ack);
      traffic.rs(y, ACK, traffic.agent[y].next_psn, traffic.agent[y].msn + 1);
      traffic.pause(1, 30);
      if (keep) begin
        checked_only.push_back(only);
        checked_ack.push_back(ack);
      end
      next_message(x);
      next_message(y);
      drain(0);
      drain(1);
    end
  endtask

  // The records of flow f since logging began must be exactly those of the kept Onlys and ACKs, in
  // order, each with the latency between the timestamps launched.
  function automatic void check_flow_records(int f, string where);
    bit [63:0] seen [$];
    int right = 0;
    bit reported = 0;
    foreach (record_log[i]) if (int'(record_log[i][31:25]) == f) seen.push_back(record_log[i]);
    foreach (checked_only[i]) begin
      bit [63:0] expect_record;
      expect_record = {checked_ack[i].descriptor[127:96] - checked_only[i].descriptor[127:96], 7'(f), 7'd1, 1'b0,
                       2'(ACK), checked_only[i].descriptor[62:48]};
      if (i < seen.size() && seen[i] == expect_record) right++;
      else if (!reported) begin
        reported = 1;
        fail($sformatf("%s: record %0d of flow %0d is %s, expected %s", where, i, f,
                       i < seen.size() ? record_text(seen[i]) : "missing", record_text(expect_record)));
      end
    end
    $display("%s: flow %0d gave %0d records for its %0d acknowledged messages, %0d of them right", where, f,
             seen.size(), checked_only.size(), right);
    if (seen.size() != checked_only.size() || right != checked_only.size())
      fail($sformatf("%s: flow %0d gave %0d records for its %0d acknowledged messages, %0d of them right", where, f,
                     seen.size(), checked_only.size(), right));
  endfunction

  // The round in which fb0 loses the word of x's ACK. Fillers ahead of it steer the PRBS so that the
  // bits of the two ACKs are equal and the next bit differs. Lane fb0's window after y's word then
  // equals fb1's after x's, and the pairing stage joins x's half with y's at its first compare.
  // Twenty misses follow, so that the lanes realign.
  task automatic lost_ack_word(int x, int y, output bit [127:0] joined);
    send_item only;
    send_item ack;
    send_item ack_other;
    bit [6:0] window = prbs[1];
    int steer = 0;
    forever begin
      bit [6:0] first = prbs_step(window);
      bit [6:0] second = prbs_step(first);
      bit [6:0] third = prbs_step(second);
      if (first[0] == second[0] && second[0] != third[0]) break;
      window = first;
      steer++;
    end
    only = traffic.request_item(traffic.agent[x], request_opcode(ONLY, 1'($urandom), 1'($urandom)),
                                traffic.agent[x].next_psn);
    ack = traffic.ack_item(traffic.agent[x], ACK, traffic.agent[x].next_psn, traffic.agent[x].msn + 1);
    ack_other = traffic.ack_item(traffic.agent[y], ACK, traffic.agent[y].next_psn, traffic.agent[y].msn + 1);
    ack.lose_lane = 0;
    traffic.script[0].push_back(only);
    traffic.rq(y, ONLY, traffic.agent[y].next_psn);
    traffic.pause(1, steer < 32 ? 32 - steer : 0);
    traffic.fillers_then(1, steer);
    traffic.script[1].push_back(ack);
    traffic.script[1].push_back(ack_other);
    traffic.fillers_then(1, 20);
    traffic.pause(1, 10);
    checked_only.push_back(only);
    checked_ack.push_back(ack);
    next_message(x);
    next_message(y);
    drain(0);
    drain(1);
    joined = {ack.descriptor[127:64], ack_other.descriptor[63:0]};
  endtask

  // the same round with the joined ACK sent as one valid word on each lane in place of both ACKs
  task automatic joined_ack_sent(int x, int y, output bit [127:0] joined);
    send_item only;
    send_item ack;
    send_item ack_other;
    send_item mixed = new;
    only = traffic.request_item(traffic.agent[x], request_opcode(ONLY, 1'($urandom), 1'($urandom)),
                                traffic.agent[x].next_psn);
    ack = traffic.ack_item(traffic.agent[x], ACK, traffic.agent[x].next_psn, traffic.agent[x].msn + 1);
    ack_other = traffic.ack_item(traffic.agent[y], ACK, traffic.agent[y].next_psn, traffic.agent[y].msn + 1);
    mixed.descriptor = {ack.descriptor[127:64], ack_other.descriptor[63:0]};
    mixed.extra_cycles = -1;
    traffic.script[0].push_back(only);
    traffic.rq(y, ONLY, traffic.agent[y].next_psn);
    traffic.pause(1, 32);
    traffic.script[1].push_back(mixed);
    traffic.pause(1, 31);
    checked_only.push_back(only);
    checked_ack.push_back(mixed);
    next_message(x);
    next_message(y);
    drain(0);
    drain(1);
    joined = mixed.descriptor;
  endtask

  // An ACK of x joined from two packets covers a PSN far ahead of x's own. Flow x must record the
  // message it covers and each of its next 40 acknowledged messages.
  task automatic joined_ack();
    int x;
    int y;
    bit [127:0] joined;
    bit found;
    string where;
    write_register(12'h014, 32'd31);
    for (int sent = 0; sent < 2; sent++) begin
      where = sent ? "joined_ack, sent as one descriptor" : "joined_ack, a word lost on fb0";
      add_flow(x);
      add_flow(y);
      split_psns(x, y);
      rounds_in_step(x, y, 3, 0);
      checked_only.delete();
      checked_ack.delete();
      record_log.delete();
      logging_records = 1;
      if (sent) joined_ack_sent(x, y, joined);
      else lost_ack_word(x, y, joined);
      found = sent;
      for (int i = 0; i < u_model.mixed_joins[1].size(); i++) if (u_model.mixed_joins[1][i] == joined) found = 1;
      $display("%s: an ACK of flow %0d joined with the half of flow %0d's, PSN 0x%06x, %0d ahead of flow %0d's own",
               where, x, y, joined[71:48], joined[71:48] - checked_only[0].descriptor[71:48], x);
      if (!found)
        fail($sformatf("bench: %s: the pairing stage joined no ACK of flow %0d with flow %0d's half", where, x, y));
      rounds_in_step(x, y, 40, 1);
      settle();
      wait_records();
      logging_records = 0;
      check_flow_records(x, where);
      check_counters(where);
    end
  endtask

  // Flow x is emptied, and a request descriptor joined from fa1's half of x's First and fa0's half
  // of y's Only takes their place. The joined Only of x lies far ahead of x's own PSNs, so x's next
  // 16 Onlys are retransmissions and give no record. The 17th starts x again, and x must record it
  // and every later acknowledged message, and never the joined Only.
  task automatic joined_request();
    string where = "joined_request";
    int x;
    int y;
    send_item first;
    send_item only;
    send_item mixed = new;
    add_flow(x);
    add_flow(y);
    split_psns(x, y);
    rounds_in_step(x, y, 3, 0);
    write_register(12'h400 + 12'(4 * address_of(0, request_qps[x])), {1'b1, 7'(x), request_qps[x]});

    // the joined Only, x's Last and the ACKs of both messages
    checked_only.delete();
    checked_ack.delete();
    record_log.delete();
    logging_records = 1;
    first = traffic.request_item(traffic.agent[x], request_opcode(FIRST, 1'($urandom), 0), traffic.agent[x].next_psn);
    only = traffic.request_item(traffic.agent[y], request_opcode(ONLY, 1'($urandom), 1'($urandom)),
                                traffic.agent[y].next_psn);
    mixed.descriptor = {first.descriptor[127:64], only.descriptor[63:0]};
    mixed.extra_cycles = -1;
    traffic.script[0].push_back(mixed);
    traffic.rq(x, LAST, traffic.agent[x].next_psn + 1);
    traffic.pause(1, 32);
    traffic.rs(x, ACK, traffic.agent[x].next_psn + 1, traffic.agent[x].msn + 1);
    traffic.rs(y, ACK, traffic.agent[y].next_psn, traffic.agent[y].msn + 1);
    traffic.pause(1, 30);
    next_message(x);
    traffic.agent[x].next_psn++;
    next_message(y);
    drain(0);
    drain(1);
    $display("%s: flow %0d emptied, then an Only of it joined with the half of flow %0d's, PSN 0x%06x, %0d ahead of its own",
             where, x, y, mixed.descriptor[71:48], mixed.descriptor[71:48] - first.descriptor[71:48]);

    rounds_in_step(x, y, 16, 0);
    rounds_in_step(x, y, 24, 1);
    settle();
    wait_records();
    logging_records = 0;
    check_flow_records(x, where);
    check_counters(where);
  endtask

  // -- OVERFLOW for a run of lost words

  // one acknowledgement of one queued message per flow from flow 20 on, at the lane rate
  function automatic void lane_rate_acks(int first, int count);
    for (int i = 0; i < count; i++) begin
      int f = 20 + first + i;
      traffic.rs(f, ACK, traffic.agent[f].next_psn, traffic.agent[f].msn + 1);
      next_message(f);
    end
  endfunction

  task automatic read_response_overflow(output bit [31:0] value [2]);
    read_register(12'h040 + 12'(4 * (OVERFLOW + 2)), value[0]);
    read_register(12'h040 + 12'(4 * (OVERFLOW + 3)), value[1]);
  endtask

  // Retirement is held behind a full record FIFO at RS_THRESHOLD 31, so the response lanes discard
  // nothing. Acknowledgements at the lane rate fill both FIFOs to 16 words, and the next n find both
  // full and are lost. Then rec_ready rises and every flow is acknowledged once more, which records
  // the messages whose acknowledgements were lost.
  task automatic lost_run(int n);
    string where = $sformatf("lost_words, %0d in a run", n);
    bit [31:0] marks;
    bit [31:0] overflow [2];
    int records [24];
    queue_messages(0, 16 + n);
    hold_responses();
    clear_in_hold();
    write_register(12'h014, 32'd31);
    lane_rate_acks(0, 16);
    drain(1);
    #50;
    read_register(12'h018, marks);
    compare_marks(marks, where);
    if (marks[20:16] != 16 || marks[28:24] != 16)
      fail($sformatf("%s: high-water marks %s before the run, fb0 and fb1 must read 16", where, marks_text(marks)));

    lane_rate_acks(16, n);
    drain(1);
    #50;
    read_response_overflow(overflow);
    $display("%s: OVERFLOW %0d and %0d with both response FIFOs held full", where, overflow[0], overflow[1]);
    if (overflow[0] != n || overflow[1] != n)
      fail($sformatf("%s: OVERFLOW.fb0 = %0d and OVERFLOW.fb1 = %0d with both FIFOs held full, %0d words lost on each",
                     where, overflow[0], overflow[1], n));

    ready_hold_low = 0;
    u_model.take_held(1);
    settle();
    wait_records();
    record_log.delete();
    logging_records = 1;
    for (int i = 0; i < 16 + n; i++) begin
      int f = 20 + i;
      traffic.rs(f, ACK, traffic.agent[f].next_psn - 1, traffic.agent[f].msn);
    end
    settle();
    wait_records();
    logging_records = 0;
    foreach (records[i]) records[i] = 0;
    foreach (record_log[i]) begin
      int f = int'(record_log[i][31:25]);
      if (f >= 20 && f < 44) records[f - 20]++;
    end
    for (int i = 0; i < 16 + n; i++)
      if (records[i] != (i >= 16 ? 1 : 0))
        fail($sformatf("%s: flow %0d gave %0d records for its repeated acknowledgement, expected %0d", where, 20 + i,
                       records[i], i >= 16 ? 1 : 0));
    read_response_overflow(overflow);
    $display("%s: OVERFLOW %0d and %0d after release, %0d records for the %0d acknowledgements lost", where,
             overflow[0], overflow[1], record_log.size(), n);
    if (overflow[0] != n || overflow[1] != n)
      fail($sformatf("%s: OVERFLOW.fb0 = %0d and OVERFLOW.fb1 = %0d after release, %0d words lost on each", where,
                     overflow[0], overflow[1], n));
    counter_skip[STALL] = 1;
    check_counters(where);
    clear_counters();
  endtask

  task automatic lost_words();
    for (int n = 2; n <= 7; n++) lost_run(n);
  endtask

  task automatic run_joined_ack();
    bring_up(1250);
    setup(16);
    warm_up();
    joined_ack();
  endtask

  task automatic run_joined_request();
    bring_up(1250);
    setup(16);
    warm_up();
    joined_request();
  endtask

  task automatic run_lost_words();
    bring_up(1250);
    setup(48);
    warm_up();
    lost_words();
  endtask

  // run control

  bit started = 0;
  string then_test = "";

  initial begin
    string period_text;
    real period_ns;
    int core_ps;
    if ($value$plusargs("test=%s", test)) begin
    end
    if ($value$plusargs("seed=%d", seed)) begin
    end
    // a directed case that runs on after the test, on the engine as the test leaves it
    if ($value$plusargs("then=%s", then_test)) begin
    end
    if ($value$plusargs("period_ns=%s", period_text)) begin
      period_ns = period_text.atoreal();
      if (period_ns > 0.1) core_period_ps = int'(period_ns * 1000.0);
    end
    // a run of its own core period keeps it over the one the runner adds
    if ($value$plusargs("core_ps=%d", core_ps)) core_period_ps = core_ps;
    void'($urandom(seed));
    u_model.build();
    u_model.trace = $test$plusargs("trace");
    traffic = new;
    rst_n = 0;
    apb_rst_n = 0;
    apb_psel = 0;
    apb_penable = 0;
    apb_pwrite = 0;
    apb_paddr = 0;
    apb_pwdata = 0;
    rec_ready = 1;
    scan_en = 0;
    test_mode = 0;
    scan_in = 0;
    exact[0] = 1;
    exact[1] = 1;
    prbs[0] = 7'($urandom_range(1, 127));
    prbs[1] = 7'($urandom_range(1, 127));
    timestamp_base = longint'(32'hFFFF_FFFF - 32'($urandom_range(0, 40000)));
    core_clock_on = 1;

    fork
      begin
        #300000;
        fail("watchdog: the run did not end within 300 us");
        $display("BENCH FAIL %0d checks failed", errors);
        $finish;
      end
    join_none

    case (then_test)
      "", "joined_ack", "joined_request", "lost_words": ;
      default: begin
        fail($sformatf("unknown test '%s' to follow", then_test));
        finish_run();
      end
    endcase
    case (test)
      "workload", "rate", "latency", "resets", "lanes", "messages", "acks", "tables", "overflow", "races", "saturated",
      "thresholds", "joined_ack", "joined_request", "lost_words":
        started = 1;
      default: begin
        fail($sformatf("unknown test '%s'", test));
        finish_run();
      end
    endcase
  end

  // each run in its own process, which keeps the generated code of each small
  initial begin
    wait (started);
    if (test == "workload") begin
      run_workload();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test == "rate") begin
      run_rate();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test == "latency") begin
      run_latency();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test == "resets") begin
      run_resets();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test == "lanes") begin
      run_lanes();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test == "messages") begin
      run_messages();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test == "acks") begin
      run_acks();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test == "tables") begin
      run_tables();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test == "overflow") begin
      run_overflow();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test == "races") begin
      run_races();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test == "saturated") begin
      run_saturated();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test == "thresholds") begin
      run_thresholds();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test == "joined_ack") begin
      run_joined_ack();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test == "joined_request") begin
      run_joined_request();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test == "lost_words") begin
      run_lost_words();
      finish_run();
    end
  end

  task automatic finish_run();
    if (started)
      case (then_test)
        "joined_ack": joined_ack();
        "joined_request": joined_request();
        "lost_words": lost_words();
        default: ;
      endcase
    quiesce();
    check_counters("end of run");
    check_status(6'h3F, 6'h3F, "end of run");
    $display("%s: %0d transfers with %0d records taken, %0d stall cycles", test, taken_transfers, taken_records, stall_count);
    $display("%s: since the last clear %0d messages, %0d ACKs, %0d NAKs, %0d retransmissions, %0d stale, %0d records",
             test, counter_value[MESSAGES], counter_value[ACKS], counter_value[NAKS], counter_value[RETRANS],
             counter_value[STALE], counter_value[RECORDS]);
    if (test == "workload") $display("FIGURE cycles %0d", cycle - start_cycle);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d checks failed", errors);
    $finish;
  endtask

endmodule
