module mcl_pair (
  input              clk,
  input              reset,

  input      [1:0]   ready,
  input      [1:0]   head_valid,
  input      [127:0] head_word,
  input      [1:0]   head_prbs,
  input      [1:0]   next_prbs,
  input      [9:0]   level,
  input      [4:0]   threshold,
  output     [1:0]   pop,

  input              hold,
  input              bubble,
  output reg         desc_valid,
  output reg [127:0] desc,

  output     [1:0]   words,
  output     [1:0]   seq_err,
  output     [1:0]   drops,
  output             pair_err,
  output reg         aligned
);

  genvar j;

  // equal windows, lane 0 behind, lane 1 behind by up to 15 words
  function [2:0] relation;
    input [6:0] window0;
    input [6:0] window1;
    reg   [6:0] advanced0;
    reg   [6:0] advanced1;
    integer     d;
    begin
      relation = {window0 == window1, 2'b00};
      advanced0 = window0;
      advanced1 = window1;
      for (d = 1; d < 16; d = d + 1) begin
        advanced0 = {advanced0[5:0], advanced0[6] ^ advanced0[5]};
        advanced1 = {advanced1[5:0], advanced1[6] ^ advanced1[5]};
        relation[1] = relation[1] | (advanced0 == window1);
        relation[0] = relation[0] | (advanced1 == window0);
      end
    end
  endfunction

  // head windows and words taken since the lane became ready
  wire [13:0] window;
  wire [1:0]  filled;
  wire [1:0]  checking;
  wire [1:0]  mismatch;
  wire [1:0]  over;

  // span holds the window of the last word taken in bits 7:1 and the head's own bit in bit 0, loaded a cycle
  // ahead from next_prbs or head_prbs so that the window compare starts from flops
  generate
    for (j = 0; j < 2; j = j + 1) begin : g_lane
      reg [7:0] span;
      reg [2:0] taken;

      always @(posedge clk) begin
        if (pop[j])
          span <= {span[6:0], next_prbs[j]};
        else
          span <= {span[7:1], head_prbs[j]};
      end

      always @(posedge clk) begin
        if (reset | ~ready[j])
          taken <= 3'd0;
        else if (pop[j] & ~&taken)
          taken <= taken + 3'd1;
      end

      assign window[7*j+6:7*j] = span[6:0];
      assign filled[j] = taken[2] & taken[1];
      assign checking[j] = &taken;
      assign mismatch[j] = span[0] ^ span[6] ^ span[7];

      assign over[j] = level[5*j+4:5*j] >= threshold;
    end
  endgenerate

  // action of the cycle
  wire [2:0] relation_heads = relation(window[6:0], window[13:7]);
  wire [1:0] pairable = head_valid & filled;
  wire [1:0] filling = head_valid & ~filled;
  wire       both = &pairable;
  wire       equal = relation_heads[2];
  wire       lane0_behind = relation_heads[1];
  wire       lane1_behind = relation_heads[0];
  wire       take = ~hold & ~bubble;
  wire       load = both & equal & take;
  wire       shed_pair = both & equal & ~take & |over;
  wire       realign = both & ~equal;
  wire       realign_lane1 = lane1_behind & ~lane0_behind;
  wire       realign_none = ~lane1_behind & ~lane0_behind;

  // with no match both heads go, so a window that still holds a slip is flushed on both lanes
  wire [1:0] realign_pop = {2{realign}} & {realign_lane1 | realign_none, ~realign_lane1};
  wire [1:0] shed_single = pairable & ~{pairable[0], pairable[1]} & over;

  // a lane kept waiting by the realignment still sheds above the threshold
  wire [1:0] shed_realign = {2{realign}} & ~realign_pop & over;

  assign drops = {2{shed_pair}} | shed_single | shed_realign;
  assign pop = filling | {2{load}} | drops | realign_pop;

  // events
  assign words = pop;
  assign seq_err = pop & checking & mismatch;
  assign pair_err = realign;

  // descriptor register
  always @(posedge clk) begin
    if (reset)
      desc_valid <= 1'b0;
    else if (~hold)
      desc_valid <= load;
  end

  // the data follow the heads whenever D is free, so only desc_valid waits for the decision
  always @(posedge clk) begin
    if (~hold)
      desc <= head_word;
  end

  // aligned status
  always @(posedge clk) begin
    if (reset | ~&ready)
      aligned <= 1'b0;
    else if (both)
      aligned <= equal;
  end

endmodule
