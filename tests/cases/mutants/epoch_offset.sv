module epoch_offset (
  input         clk,
  input         reset,
  input         t_valid,
  input  [1:0]  t_kind,
  input  [6:0]  t_flow,
  input  [23:0] t_psn,
  input  [31:0] t_ts,
  input         t_clear,
  input         marker_valid,
  input  [6:0]  marker_flow,
  input  [1:0]  marker_epoch,
  input  [1:0]  marker_epoch_idle,
  input         dropped_valid,
  input  [6:0]  dropped_flow,
  input  [1:0]  dropped_epoch,
  input  [1:0]  dropped_epoch_idle,
  input         release_valid,
  input  [6:0]  release_flow,
  input  [63:0] word
);

  localparam FLOWS = 96;
  localparam [6:0] MOVED = 7'd50;
  localparam [1:0] OFFSET = 2'd`EPOCH_OFFSET;

  // The first edge resets both copies, whose registers start apart. The last counted starts have no
  // reset, and neither has the write register that loads them, so a start counted at the reset edge
  // would leave a value that the cut-out word can expose. Both copies therefore start with the same
  // last counted starts, with no packet in A and no counted start in the write register.
  reg started = 1'b0;
  always @(posedge clk) if (reset) started <= 1'b1;
  always @* if (!started) assume (reset);
  always @* if (!started) assume (u_mutant.counted == u_design.counted);
  always @* if (!started) assume (!u_design.r_packet && !u_mutant.r_packet && !u_design.w_count && !u_mutant.w_count);

  // markers of flow 50 reach the mutant 2 ahead, and a report names its hold number only while valid
  wire [1:0] marker_shift = marker_flow == MOVED ? OFFSET : 2'd0;
  wire [1:0] dropped_shift = dropped_flow == MOVED ? OFFSET : 2'd0;
  wire [1:0] mutant_marker_epoch = marker_valid ? marker_epoch + marker_shift : marker_epoch_idle;
  wire [1:0] mutant_dropped_epoch = dropped_valid ? dropped_epoch + dropped_shift : dropped_epoch_idle;

  wire        enq_valid;
  wire [6:0]  enq_flow;
  wire [63:0] enq_entry;
  wire [3:0]  events;
  wire        mutant_enq_valid;
  wire [6:0]  mutant_enq_flow;
  wire [63:0] mutant_enq_entry;
  wire [3:0]  mutant_events;

  mcl_assembler #(.FLOWS(FLOWS)) u_design (
    .clk (clk), .reset (reset),
    .t_valid (t_valid), .t_kind (t_kind), .t_flow (t_flow), .t_psn (t_psn), .t_ts (t_ts), .t_clear (t_clear),
    .marker_valid (marker_valid), .marker_flow (marker_flow), .marker_epoch (marker_epoch),
    .dropped_valid (dropped_valid), .dropped_flow (dropped_flow), .dropped_epoch (dropped_epoch),
    .release_valid (release_valid), .release_flow (release_flow),
    .enq_valid (enq_valid), .enq_flow (enq_flow), .enq_entry (enq_entry),
    .gaps (events[0]), .retrans (events[1]), .ignored (events[2]), .abandoned (events[3])
  );

  mcl_assembler_mutant #(.FLOWS(FLOWS)) u_mutant (
    .clk (clk), .reset (reset),
    .t_valid (t_valid), .t_kind (t_kind), .t_flow (t_flow), .t_psn (t_psn), .t_ts (t_ts), .t_clear (t_clear),
    .marker_valid (marker_valid), .marker_flow (marker_flow), .marker_epoch (mutant_marker_epoch),
    .dropped_valid (dropped_valid), .dropped_flow (dropped_flow), .dropped_epoch (mutant_dropped_epoch),
    .release_valid (release_valid), .release_flow (release_flow),
    .enq_valid (mutant_enq_valid), .enq_flow (mutant_enq_flow), .enq_entry (mutant_enq_entry),
    .gaps (mutant_events[0]), .retrans (mutant_events[1]), .ignored (mutant_events[2]), .abandoned (mutant_events[3])
  );

  // queue entry as the mutant must write it, 2 ahead in bits 9:8 of a marker of flow 50
  wire        enq_marker = enq_entry[7:1] == 7'd0;
  wire [1:0]  entry_shift = (enq_flow == MOVED && enq_marker) ? OFFSET : 2'd0;
  wire [63:0] enq_entry_moved = {enq_entry[63:10], enq_entry[9:8] + entry_shift, enq_entry[7:0]};

  always @* begin
    if (started) begin
      assert (mutant_enq_valid == enq_valid);
      assert (mutant_events == events);
      if (enq_valid) begin
        assert (mutant_enq_flow == enq_flow);
        assert (mutant_enq_entry == enq_entry_moved);
      end

      // both copies drive the word macro alike, so one read word serves both
      assert (u_mutant.u_word.rd_en == u_design.u_word.rd_en);
      assert (u_mutant.u_word.rd_addr == u_design.u_word.rd_addr);
      assert (u_mutant.u_word.wr_en == u_design.u_word.wr_en);
      if (u_design.u_word.wr_en) begin
        assert (u_mutant.u_word.wr_addr == u_design.u_word.wr_addr);
        assert (u_mutant.u_word.wr_data == u_design.u_word.wr_data);
      end
    end
  end

endmodule

// word macro cut out: its read data is a free input that both copies share
module mcl_sram_2p_128x64 (
  input         clk,
  input         rd_en,
  input  [6:0]  rd_addr,
  output [63:0] rd_data,
  input         wr_en,
  input  [6:0]  wr_addr,
  input  [63:0] wr_data
);
  assign rd_data = epoch_offset.word;
endmodule
