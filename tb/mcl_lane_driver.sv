`timescale 1ns/1ps

module mcl_lane_driver (
  output logic clk,
  output logic [31:0] data,
  output logic frame
);

  int period_ps = 1250;
  bit running = 0;
  int words = 0;

  bit [63:0] queue_half [$];
  bit queue_prbs [$];
  bit queue_valid [$];
  int queue_tag [$];
  real queue_ns [$];
  real launch_ns [int];

  // A word handed over after this lane's rising edge waits for the next edge, so a lane
  // whose clock lags its partner's by less than a period sends every word that much later.
  // Without it such a word still goes out with the beat A launched after that edge.
  bit next_edge = 0;

  initial begin
    clk = 0;
    data = 0;
    frame = 0;
  end

  task automatic start(int period, int phase);
    period_ps = period;
    #(phase / 1000.0);
    running = 1;
  endtask

  task automatic stop();
    running = 0;
  endtask

  function automatic void push(bit [63:0] half, bit prbs, int tag);
    queue_half.push_back(half);
    queue_prbs.push_back(prbs);
    queue_valid.push_back(1);
    queue_tag.push_back(tag);
    queue_ns.push_back($realtime);
  endfunction

  // an idle slot ahead of the queued words puts this lane one word behind its partner
  function automatic void push_idle();
    queue_half.push_back(0);
    queue_prbs.push_back(0);
    queue_valid.push_back(0);
    queue_tag.push_back(-1);
    queue_ns.push_back($realtime);
  endfunction

  function automatic real launch_time(int tag);
    return launch_ns.exists(tag) ? launch_ns[tag] : 0.0;
  endfunction

  always begin
    wait (running);
    clk = 1;
    #((period_ps / 2) / 1000.0);
    clk = 0;
    #((period_ps - period_ps / 2) / 1000.0);
  end

  // Beat A is launched 281 to 344 ps after the rising edge and beat B as long after the
  // falling edge, the window of the input delays. Each beat therefore holds only around
  // the opposite edge: a capture of beat A on a rising edge, or of beat B on a falling
  // edge, takes the other beat's data or frame bit and fails the run's checks, which is
  // what the same-edge false paths of the lane constraints rely on.
  always @(posedge clk) begin : launch
    real edge_ns;
    bit [63:0] half;
    bit prbs;
    bit valid;
    edge_ns = $realtime;
    #((281 + $urandom_range(0, 63)) / 1000.0);
    valid = 0;
    half = 0;
    prbs = 0;
    if (queue_half.size() > 0 && (!next_edge || queue_ns[0] <= edge_ns)) begin
      half = queue_half.pop_front();
      prbs = queue_prbs.pop_front();
      valid = queue_valid.pop_front();
      if (valid) begin
        launch_ns[queue_tag[0]] = edge_ns;
        words++;
      end
      void'(queue_tag.pop_front());
      void'(queue_ns.pop_front());
    end
    if (valid) data = half[31:0];
    frame = valid;
    @(negedge clk);
    #((281 + $urandom_range(0, 63)) / 1000.0);
    if (valid) data = half[63:32];
    frame = valid & prbs;
  end

endmodule
