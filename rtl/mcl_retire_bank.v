module mcl_retire_bank (
  input      [23:0]  cover_psn,
  input      [31:0]  ack_ts,
  input      [255:0] entries,
  output     [3:0]   covered,
  output     [219:0] candidates
);

  genvar i;
  generate
    for (i = 0; i < 4; i = i + 1) begin : g_entry
      wire [63:0] entry = entries[64*i+63:64*i];
      wire [23:0] last_psn = entry[63:40];
      wire [31:0] latency = ack_ts - entry[39:8];
      wire        marker = entry[7:1] == 7'd0;

      // at or behind in serial order when bit 23 of the difference is clear
      assign covered[i] = ~(cover_psn[23] ^ last_psn[23] ^ (cover_psn[22:0] < last_psn[22:0]));

      // A marker gives no record, so its latency bits 1:0 carry the hold epoch instead.
      assign candidates[55*i+54:55*i] = {latency[31:2],
                                         marker ? entry[9:8] : latency[1:0],
                                         entry[7:0],
                                         entry[54:40]};
    end
  endgenerate

endmodule
