`timescale 1ns/1ps

module reset_xprop_tb;

  localparam integer SAMPLE_CYCLES = 200;
  localparam [31:0] ID_VALUE = 32'h4D434C31;
  localparam [23:0] REQUEST_QP = 24'h000012;
  localparam [23:0] RESPONSE_QP = 24'h000034;
  localparam [6:0] FLOW = 7'd5;
  localparam [23:0] PSN = 24'd100;

  logic core_clk = 1'b0;
  logic apb_clk = 1'b0;
  logic [3:0] lane_clk = 4'b0000;
  logic rst_n = 1'bx;
  logic apb_rst_n = 1'bx;

  logic [31:0] lane_data [0:3];
  logic [3:0] lane_frame = 4'bxxxx;

  logic rec_ready = 1'bx;
  logic apb_psel = 1'bx;
  logic apb_penable = 1'bx;
  logic apb_pwrite = 1'bx;
  logic [11:0] apb_paddr = 12'bx;
  logic [31:0] apb_pwdata = 32'bx;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [12:0] scan_in = 13'bx;

  wire rec_valid;
  wire [3:0] rec_mask;
  wire [255:0] rec_data;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  wire [12:0] scan_out;

  initial begin
    for (int i = 0; i < 4; i++) lane_data[i] = 32'bx;
  end

  mcl_engine dut (
    .core_clk    (core_clk),
    .rst_n       (rst_n),
    .fa0_clk     (lane_clk[0]),
    .fa0_data    (lane_data[0]),
    .fa0_frame   (lane_frame[0]),
    .fa1_clk     (lane_clk[1]),
    .fa1_data    (lane_data[1]),
    .fa1_frame   (lane_frame[1]),
    .fb0_clk     (lane_clk[2]),
    .fb0_data    (lane_data[2]),
    .fb0_frame   (lane_frame[2]),
    .fb1_clk     (lane_clk[3]),
    .fb1_data    (lane_data[3]),
    .fb1_frame   (lane_frame[3]),
    .rec_valid   (rec_valid),
    .rec_ready   (rec_ready),
    .rec_mask    (rec_mask),
    .rec_data    (rec_data),
    .apb_clk     (apb_clk),
    .apb_rst_n   (apb_rst_n),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  integer errors = 0;

  function automatic void fail(input string reason);
    errors++;
    if (errors <= 20) $display("XPROP ERROR %0.3f ns: %s", $realtime, reason);
  endfunction

  // clocks
  initial forever begin
    #0.470 core_clk = 1'b1;
    #0.471 core_clk = 1'b0;
  end

  always #5 apb_clk = ~apb_clk;

  // The two lanes of a direction share a period at a fixed offset, and the
  // directions are unrelated.
  task automatic run_lane_clock(input integer lane, input real phase_ns);
    #(phase_ns);
    forever begin
      lane_clk[lane] = 1'b1;
      #0.625 lane_clk[lane] = 1'b0;
      #0.625;
    end
  endtask

  initial run_lane_clock(0, 0.110);
  initial run_lane_clock(1, 0.430);
  initial run_lane_clock(2, 0.270);
  initial run_lane_clock(3, 0.980);

  // lane senders
  logic [63:0] queue_half [0:3][0:63];
  logic queue_prbs [0:3][0:63];
  integer queued [0:3];
  integer sent [0:3];
  logic [6:0] prbs [0:1];
  bit lanes_on = 0;

  initial begin
    for (int i = 0; i < 4; i++) begin
      queued[i] = 0;
      sent[i] = 0;
    end
    prbs[0] = 7'h5A;
    prbs[1] = 7'h33;
  end

  function automatic void send(input integer direction, input logic [127:0] descriptor);
    logic bit_next;
    bit_next = prbs[direction][6] ^ prbs[direction][5];
    prbs[direction] = {prbs[direction][5:0], bit_next};
    for (int half = 0; half < 2; half++) begin
      queue_half[2 * direction + half][queued[2 * direction + half]] = descriptor[64 * half +: 64];
      queue_prbs[2 * direction + half][queued[2 * direction + half]] = bit_next;
      queued[2 * direction + half]++;
    end
  endfunction

  // Idle words carry unknown data. Each beat launches 0.3 ns after its edge,
  // inside the interface's 281 to 344 ps window.
  task automatic launch(input integer lane);
    logic valid;
    logic [63:0] half;
    logic prbs_bit;
    valid = sent[lane] < queued[lane];
    half = valid ? queue_half[lane][sent[lane]] : 64'bx;
    prbs_bit = valid ? queue_prbs[lane][sent[lane]] : 1'b0;
    if (valid) sent[lane]++;
    #0.3;
    lane_data[lane] = half[31:0];
    lane_frame[lane] = valid;
    #0.625;
    lane_data[lane] = half[63:32];
    lane_frame[lane] = valid & prbs_bit;
  endtask

  always @(posedge lane_clk[0]) if (lanes_on) launch(0);
  always @(posedge lane_clk[1]) if (lanes_on) launch(1);
  always @(posedge lane_clk[2]) if (lanes_on) launch(2);
  always @(posedge lane_clk[3]) if (lanes_on) launch(3);

  function automatic logic [127:0] descriptor(input logic [31:0] timestamp, input logic [23:0] qp,
                                              input logic [23:0] psn, input logic [7:0] opcode,
                                              input logic [7:0] syndrome, input logic [23:0] msn);
    return {timestamp, qp, psn, opcode, 1'b0, syndrome, msn, 7'd0};
  endfunction

  function automatic logic [7:0] table_address(input logic [23:0] qp);
    return qp[7:0] ^ qp[15:8] ^ qp[23:16];
  endfunction

  // apb master
  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic error);
    integer waited;
    @(posedge apb_clk);
    #1;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? wdata : 32'bx;
    @(posedge apb_clk);
    #1;
    apb_penable = 1'b1;
    waited = 0;
    do begin
      @(posedge apb_clk);
      waited++;
    end while (apb_pready !== 1'b1 && waited < 100);
    rdata = apb_prdata;
    error = apb_pslverr;
    if (apb_pready !== 1'b1) fail($sformatf("APB access to 0x%03x not completed in 100 apb_clk cycles", address));
    else if (!write && error === 1'b0 && $isunknown(rdata))
      fail($sformatf("apb_prdata unknown (0x%08x) at the end of a read of 0x%03x", rdata, address));
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'bx;
    apb_paddr = 12'bx;
    apb_pwdata = 32'bx;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] value);
    logic [31:0] rdata;
    logic error;
    apb_access(1'b1, address, value, rdata, error);
    if (error !== 1'b0) fail($sformatf("write of 0x%03x ended with apb_pslverr %b", address, error));
  endtask

  task automatic apb_read(input logic [11:0] address, input logic expect_error, output logic [31:0] value);
    logic error;
    apb_access(1'b0, address, 32'bx, value, error);
    if (error !== expect_error)
      fail($sformatf("read of 0x%03x ended with apb_pslverr %b, expected %b", address, error, expect_error));
  endtask

  // control outputs
  integer reset_edges = 0;
  integer cycle = 0;
  bit sampling = 0;
  integer sampled = 0;
  bit [6:0] reported = 7'd0;
  integer records_seen = 0;

  function automatic void check_known(input integer index, input string name, input logic [3:0] value);
    if ($isunknown(value) && !reported[index]) begin
      reported[index] = 1'b1;
      fail($sformatf("%s unknown (%b) at core_clk cycle %0d after rst_n rose", name, value, cycle));
    end
  endfunction

  // Inside the resets, rec_valid is low from the third core_clk edge, as the
  // interface states, and apb_pready from the first apb_clk edge, because no
  // port may accept a transfer while the logic behind it is in reset.
  integer apb_reset_edges = 0;

  always @(posedge core_clk) begin
    if (!rst_n) reset_edges++;
    else cycle++;
  end

  always @(posedge apb_clk) begin
    if (!apb_rst_n) apb_reset_edges++;
  end

  // record sink, low in every third cycle after the reset
  always @(posedge core_clk) begin
    if (rst_n === 1'b1) begin
      #0.2;
      rec_ready = cycle % 3 != 0;
    end
  end

  always @(negedge core_clk) begin
    if (!rst_n && reset_edges >= 3 && rec_valid !== 1'b0 && !reported[5]) begin
      reported[5] = 1'b1;
      fail($sformatf("rec_valid %b at core_clk edge %0d of rst_n, not low", rec_valid, reset_edges));
    end
    if (!apb_rst_n && apb_reset_edges >= 1 && apb_pready !== 1'b0 && !reported[6]) begin
      reported[6] = 1'b1;
      fail($sformatf("apb_pready %b at apb_clk edge %0d of apb_rst_n, not low", apb_pready, apb_reset_edges));
    end
    if (sampling) begin
      sampled++;
      check_known(0, "rec_valid", {3'b000, rec_valid});
      check_known(1, "rec_mask", rec_mask);
      check_known(2, "apb_pready", {3'b000, apb_pready});
      check_known(3, "apb_pslverr", {3'b000, apb_pslverr});
      if (rec_valid === 1'b1) begin
        if ($isunknown(rec_data) && !reported[4]) begin
          reported[4] = 1'b1;
          fail($sformatf("rec_data unknown with rec_valid high at core_clk cycle %0d", cycle));
        end
        if (rec_ready === 1'b1) begin
          records_seen++;
          $display("XPROP record at cycle %0d: mask %b, record 0 0x%016x", cycle, rec_mask, rec_data[63:0]);
          if (rec_mask !== 4'b0001 || rec_data[63:32] !== 32'd500 || rec_data[31:0] !== {FLOW, 7'd1, 1'b0, 2'd1, PSN[14:0]})
            fail("the record is not the one the stimulus makes (latency 500, flow 5, one packet, ACK, PSN 100)");
        end
      end
    end
  end

  // sequence
  initial begin
    logic [31:0] value;
    integer apb_edges;

    // Both resets fall before the first clock edge and are held for four
    // apb_clk cycles, over 40 core_clk cycles and 30 cycles of each lane clock.
    #0.1;
    rst_n = 1'b0;
    apb_rst_n = 1'b0;
    #40.2;
    rst_n = 1'b1;
    lanes_on = 1;
    #3.0;
    apb_rst_n = 1'b1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;

    // APB accesses that start within four apb_clk cycles of the rise of
    // rst_n may still be refused, and the lanes are ready sooner.
    apb_edges = 0;
    while (apb_edges < 4) begin
      @(posedge apb_clk);
      apb_edges++;
    end
    sampling = 1;
    $display("XPROP sampling from core_clk cycle %0d after rst_n rose", cycle);

    apb_read(12'h000, 1'b0, value);
    if (value !== ID_VALUE) fail($sformatf("ID reads 0x%08x", value));
    apb_read(12'h01C, 1'b1, value);

    // Lanes fill their windows and pair, and every descriptor misses with
    // the lookups disabled.
    for (int n = 0; n < 12; n++) begin
      send(0, descriptor(32'(n), 24'h100000 + 24'(n), 24'(n), 8'h06, 8'h00, 24'd0));
      send(1, descriptor(32'(n), 24'h200000 + 24'(n), 24'(n), 8'h11, 8'h00, 24'(n)));
    end
    apb_read(12'h008, 1'b0, value);

    // One message of one packet and its acknowledgement. Only the two table
    // entries that the descriptors reach are written.
    apb_write(12'h400 + {2'b00, table_address(REQUEST_QP), 2'b00}, {1'b1, FLOW, REQUEST_QP});
    apb_write(12'h800 + {2'b00, table_address(RESPONSE_QP), 2'b00}, {1'b1, FLOW, RESPONSE_QP});
    apb_write(12'h004, 32'h0000_0003);
    send(0, descriptor(32'd1000, REQUEST_QP, PSN, 8'h04, 8'h00, 24'd0));
    repeat (20) @(posedge core_clk);
    send(1, descriptor(32'd1500, RESPONSE_QP, PSN, 8'h11, 8'h00, 24'd1));
    repeat (40) @(posedge core_clk);

    apb_read(12'h088, 1'b0, value);
    $display("XPROP RQ_MISS reads %0d", value);
    apb_read(12'h0C0, 1'b0, value);
    if (value !== 32'd1) fail($sformatf("RECORDS reads 0x%08x, expected 1", value));

    while (sampled < SAMPLE_CYCLES) @(posedge core_clk);
    @(negedge core_clk);
    if (records_seen != 1) fail($sformatf("%0d records taken, the stimulus makes one", records_seen));
    $display("XPROP %0d core_clk cycles sampled, %0d records", sampled, records_seen);
    if (errors == 0) $display("XPROP PASS");
    else $display("XPROP FAIL %0d errors", errors);
    $finish;
  end

  initial begin
    #5000;
    fail("watchdog: the sequence did not end within 5 us");
    $display("XPROP FAIL %0d errors", errors);
    $finish;
  end

endmodule
