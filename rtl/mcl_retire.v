module mcl_retire #(
  parameter FLOWS = 128
) (
  input               clk,
  input               reset,

  input               t_valid,
  input      [1:0]    t_kind,
  input      [6:0]    t_flow,
  input      [23:0]   t_psn,
  input      [31:0]   t_ts,
  input      [23:0]   t_msn,
  input               t_clear,
  output              hold,

  output              rd_en,
  output     [6:0]    rd_flow,
  input      [1023:0] rd_data,
  output     [6:0]    ptr_flow,
  input      [4:0]    head,
  input      [4:0]    tail,
  output              head_we,
  output     [6:0]    head_flow,
  output     [4:0]    head_value,
  output              flush_valid,
  output     [6:0]    flush_flow,

  output reg          marker_valid,
  output     [6:0]    marker_flow,
  output reg [1:0]    marker_epoch,
  output reg          release_valid,
  output     [6:0]    release_flow,

  output reg          rr_valid,
  output reg [3:0]    rr_mask,
  output reg [255:0]  rr_data,
  input               rr_ready,

  output reg          acks,
  output reg          naks,
  output reg          stale,
  output reg          msn_err
);

  localparam KIND_ACK = 2'd1;

  integer i;
  integer j;
  integer k;
  integer run;
  integer slot;
  integer flow;

  // R register
  reg         r_valid;
  reg         r_clear;
  reg  [1:0]  r_kind;
  reg  [6:0]  r_flow;
  reg  [23:0] r_cover;
  reg  [31:0] r_ts;
  reg  [23:0] r_msn;
  reg  [4:0]  r_head;
  reg  [4:0]  r_tail;

  // window register
  reg         w_valid;
  reg         w_clear;
  reg  [1:0]  w_kind;
  reg  [6:0]  w_flow;
  reg  [23:0] w_cover;
  reg  [23:0] w_msn;
  reg         w_stale;
  reg         w_check;
  reg         w_msn_far;
  reg  [4:0]  w_msn_left;
  reg  [4:0]  w_head;
  reg  [15:0] w_head_select;
  reg  [15:0] w_entry_select;
  reg  [4:0]  w_level;
  reg  [15:0] w_run [0:4];
  reg  [15:0] w_pass;
  reg  [54:0] w_candidate [0:15];

  // ACK context state
  reg  [FLOWS-1:0] ack_valid;
  reg         last_valid;
  reg  [6:0]  last_flow;
  reg  [23:0] last_psn;
  reg  [23:0] last_msn;

  wire [63:0] context_word;

  // M stage controls used earlier. A stale acknowledgement that still reaches the head entry shows a
  // wrong context, so it retires and replaces the context.
  wire        m_head;
  wire        m_ack = w_valid & (~w_stale | m_head);
  wire        m_go = ~rr_valid | rr_ready;
  wire        m_exec = m_ack & m_go;
  wire        context_we = m_ack & ~hold;
  wire [3:0]  m_retire;
  reg  [15:0] m_select_next;
  reg  [4:0]  m_level_next;
  reg  [4:0]  m_msn_left_next;
  reg  [2:0]  m_messages;

  // R stage
  assign ptr_flow = t_flow;
  assign rd_en = hold ? r_valid : t_valid;
  assign rd_flow = hold ? r_flow : t_flow;

  wire [23:0] t_cover = (t_kind == KIND_ACK) ? t_psn : t_psn - 24'd1;

  // The head is forwarded into the stage registers as M writes it. A held R register needs no
  // forwarding, because M always writes the head again at the edge that releases the hold.
  reg  [4:0]  t_head;
  always @* begin
    if (head_we && head_flow == t_flow)
      t_head = head_value;
    else if (flush_valid && flush_flow == t_flow)
      t_head = tail;
    else
      t_head = head;
  end

  always @(posedge clk) begin
    if (reset) begin
      r_valid <= 1'b0;
      r_clear <= 1'b0;
    end else if (!hold) begin
      r_valid <= t_valid;
      r_clear <= t_clear;
    end
  end

  always @(posedge clk) begin
    if (!hold) begin
      r_head <= t_head;
      r_kind <= t_kind;
      r_flow <= t_flow;
      r_cover <= t_cover;
      r_ts <= t_ts;
      r_msn <= t_msn;
      r_tail <= tail;
    end
  end

  // C stage compare units
  wire [15:0]  c_covered;
  wire [879:0] c_candidates;

  genvar b;
  generate
    for (b = 0; b < 4; b = b + 1) begin : g_bank
      wire [3:0]   covered;
      wire [219:0] candidates;

      mcl_retire_bank u_bank (
        .cover_psn  (r_cover),
        .ack_ts     (r_ts),
        .entries    ({rd_data[64*(b+12)+63:64*(b+12)],
                      rd_data[64*(b+8)+63:64*(b+8)],
                      rd_data[64*(b+4)+63:64*(b+4)],
                      rd_data[64*b+63:64*b]}),
        .covered    (covered),
        .candidates (candidates)
      );

      assign c_covered[b] = covered[0];
      assign c_covered[b+4] = covered[1];
      assign c_covered[b+8] = covered[2];
      assign c_covered[b+12] = covered[3];
      assign c_candidates[55*b+54:55*b] = candidates[54:0];
      assign c_candidates[55*(b+4)+54:55*(b+4)] = candidates[109:55];
      assign c_candidates[55*(b+8)+54:55*(b+8)] = candidates[164:110];
      assign c_candidates[55*(b+12)+54:55*(b+12)] = candidates[219:165];
    end
  endgenerate

  // An entry that is not covered is passed over when the entry queued after it is covered. In PSN order
  // this never happens, but an entry from a descriptor joined from two packets would otherwise block
  // its flow. The slot at the tail holds no entry.
  wire [15:0] c_tail_select = 16'd1 << r_tail[3:0];
  wire [15:0] c_covered_next = {c_covered[0], c_covered[15:1]} & ~{c_tail_select[0], c_tail_select[15:1]};
  wire [15:0] c_pass = ~c_covered & c_covered_next;
  wire [15:0] c_retirable = c_covered | c_covered_next;

  // Runs of retirable slots of every length from 1 to 5 at every start slot, so that M only selects
  // them by the head. This keeps the M loop and the hold short.
  wire [31:0] c_retirable_twice = {c_retirable, c_retirable};
  reg  [15:0] c_run [0:4];

  always @* begin
    c_run[0] = c_retirable;
    for (k = 1; k < 5; k = k + 1)
      c_run[k] = c_run[k-1] & c_retirable_twice[k +: 16];
  end

  // ACK context with bypass, younger write first
  wire        m_same_flow = w_flow == r_flow;
  wire        last_same_flow = last_valid && last_flow == r_flow;
  reg  [23:0] c_context_psn;
  reg  [23:0] c_context_msn;
  reg         c_context_valid;

  always @* begin
    if (m_ack && m_same_flow) begin
      c_context_psn = w_cover;
      c_context_msn = w_msn;
    end else if (last_same_flow) begin
      c_context_psn = last_psn;
      c_context_msn = last_msn;
    end else begin
      c_context_psn = context_word[63:40];
      c_context_msn = context_word[39:16];
    end
  end

  always @* begin
    if (w_clear && m_same_flow)
      c_context_valid = 1'b0;
    else if (m_ack && m_same_flow)
      c_context_valid = 1'b1;
    else
      c_context_valid = ack_valid[r_flow];
  end

  // stale when the covered PSN is behind the context's
  wire [23:0] c_context_distance = c_context_psn - r_cover;
  wire        c_stale = c_context_valid & (c_context_distance != 24'd0) & ~c_context_distance[23];
  wire [23:0] c_msn_advance = r_msn - c_context_msn;

  // window head and occupancy
  wire        c_forward = head_we && head_flow == r_flow;
  wire        c_flushed = flush_valid && flush_flow == r_flow;
  wire [4:0]  c_level = r_tail - r_head;
  wire [4:0]  c_level_ahead = r_tail - w_head;
  reg  [4:0]  c_level_forward;
  reg  [4:0]  w_head_next;
  reg  [15:0] w_select_next;
  reg  [4:0]  w_level_next;

  always @* begin
    if (m_retire[3])
      c_level_forward = c_level_ahead - 5'd4;
    else if (m_retire[2])
      c_level_forward = c_level_ahead - 5'd3;
    else if (m_retire[1])
      c_level_forward = c_level_ahead - 5'd2;
    else
      c_level_forward = c_level_ahead - 5'd1;
  end

  always @* begin
    if (hold) begin
      if (head_we) begin
        w_head_next = head_value;
        w_select_next = m_select_next;
        w_level_next = m_level_next;
      end else begin
        w_head_next = w_head;
        w_select_next = w_head_select;
        w_level_next = w_level;
      end
    end else if (c_forward) begin
      w_head_next = head_value;
      w_select_next = m_select_next;
      w_level_next = c_level_forward;
    end else if (c_flushed) begin
      w_head_next = r_tail;
      w_select_next = 16'd1 << r_tail[3:0];
      w_level_next = 5'd0;
    end else begin
      w_head_next = r_head;
      w_select_next = 16'd1 << r_head[3:0];
      w_level_next = c_level;
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      w_valid <= 1'b0;
      w_clear <= 1'b0;
    end else if (!hold) begin
      w_valid <= r_valid;
      w_clear <= r_clear;
    end
  end

  // The record select is a second copy of the one-hot head, cleared while no ACK is in the
  // window, so that its large fanout stays off the loop copy.
  wire        w_valid_next = hold ? w_valid : r_valid;

  always @(posedge clk) begin
    w_head <= w_head_next;
    w_head_select <= w_select_next;
    w_entry_select <= w_select_next & {16{w_valid_next}};
    w_level <= w_level_next;
    if (hold) begin
      if (m_exec)
        w_msn_left <= m_msn_left_next;
    end else begin
      w_kind <= r_kind;
      w_flow <= r_flow;
      w_cover <= r_cover;
      w_msn <= r_msn;
      w_stale <= r_valid & c_stale;
      w_check <= c_context_valid;
      w_msn_far <= c_msn_advance[23:5] != 19'd0;
      w_msn_left <= c_msn_advance[4:0];
      for (run = 0; run < 5; run = run + 1)
        w_run[run] <= c_run[run];
      w_pass <= c_pass;
      for (slot = 0; slot < 16; slot = slot + 1)
        w_candidate[slot] <= c_candidates[55*slot +: 55];
    end
  end

  // M stage
  wire [4:0]  m_limit = {w_level > 5'd4, w_level > 5'd3, w_level > 5'd2, w_level > 5'd1, w_level != 5'd0};
  reg  [4:0]  m_run;

  always @* begin
    for (k = 0; k < 5; k = k + 1)
      m_run[k] = m_limit[k] & ((w_head_select & w_run[k]) != 16'd0);
  end

  assign m_head = m_run[0];

  // Every run holds the head entry, so a run retires whether or not the acknowledgement is stale, and
  // the stale bit and the head check stay off the retire selects and the longer runs' hold.
  wire        m_more = w_valid & m_run[4];

  assign hold = m_more | m_ack & ~m_go;
  assign m_retire = {4{w_valid & m_go}} & m_run[3:0];

  // head write
  assign head_we = m_retire[0];
  assign head_flow = w_flow;
  assign head_value = m_retire[3] ? w_head + 5'd4 :
                      m_retire[2] ? w_head + 5'd3 :
                      m_retire[1] ? w_head + 5'd2 :
                                    w_head + 5'd1;

  always @* begin
    if (m_retire[3]) begin
      m_select_next = {w_head_select[11:0], w_head_select[15:12]};
      m_level_next = w_level - 5'd4;
    end else if (m_retire[2]) begin
      m_select_next = {w_head_select[12:0], w_head_select[15:13]};
      m_level_next = w_level - 5'd3;
    end else if (m_retire[1]) begin
      m_select_next = {w_head_select[13:0], w_head_select[15:14]};
      m_level_next = w_level - 5'd2;
    end else begin
      m_select_next = {w_head_select[14:0], w_head_select[15]};
      m_level_next = w_level - 5'd1;
    end
  end

  assign flush_valid = w_clear;
  assign flush_flow = w_flow;

  // Records are packed from record 0 with the markers and passed-over entries removed. The packing
  // depends on those bits alone, and the retired count only masks the result.
  reg  [54:0] m_entry [0:3];
  reg  [3:0]  m_pass;
  reg  [3:0]  m_message;
  reg  [3:0]  m_record;
  reg  [3:0]  m_marker;
  reg  [2:0]  m_position [0:3];
  reg  [2:0]  m_count;
  reg  [3:0]  m_mask;
  reg  [63:0] m_word [0:3];
  reg  [63:0] m_packed [0:3];

  always @* begin
    m_count = 3'd0;
    for (j = 0; j < 4; j = j + 1) begin
      m_entry[j] = 55'd0;
      m_pass[j] = 1'b0;
      for (i = 0; i < 16; i = i + 1) begin
        m_entry[j] = m_entry[j] | ({55{w_entry_select[i]}} & w_candidate[(i + j) % 16]);
        m_pass[j] = m_pass[j] | w_entry_select[i] & w_pass[(i + j) % 16];
      end
      m_message[j] = (m_entry[j][22:16] != 7'd0) & ~m_pass[j];
      m_record[j] = m_retire[j] & m_message[j];
      m_marker[j] = m_retire[j] & (m_entry[j][22:16] == 7'd0);
      m_word[j] = {m_entry[j][54:23], w_flow, m_entry[j][22:15], w_kind, m_entry[j][14:0]};
      m_position[j] = m_count;
      m_count = m_count + {2'd0, m_message[j]};
    end
    for (i = 0; i < 4; i = i + 1) begin
      m_packed[i] = 64'd0;
      m_mask[i] = 1'b0;
      for (j = i; j < 4; j = j + 1) begin
        if (m_message[j] && m_position[j] == i[2:0]) begin
          m_packed[i] = m_packed[i] | m_word[j];
          m_mask[i] = m_mask[i] | m_retire[j];
        end
      end
    end
    m_messages = {2'd0, m_record[0]} + {2'd0, m_record[1]} + {2'd0, m_record[2]} + {2'd0, m_record[3]};
    m_msn_left_next = w_msn_left - {2'd0, m_messages};
  end

  // the youngest marker of the cycle
  reg  [1:0]  m_epoch;
  always @* begin
    m_epoch = 2'd0;
    for (j = 0; j < 4; j = j + 1) begin
      if (m_marker[j])
        m_epoch = m_entry[j][24:23];
    end
  end

  // records register
  always @(posedge clk) begin
    if (reset) begin
      rr_valid <= 1'b0;
      rr_mask <= 4'd0;
    end else if (m_go) begin
      rr_valid <= m_record != 4'd0;
      rr_mask <= m_mask;
    end
  end

  always @(posedge clk) begin
    if (m_go)
      rr_data <= {m_packed[3] & {64{m_mask[3]}}, m_packed[2] & {64{m_mask[2]}},
                  m_packed[1] & {64{m_mask[1]}}, m_packed[0] & {64{m_mask[0]}}};
  end

  // ACK context write and valid bits
  always @(posedge clk) begin
    for (flow = 0; flow < FLOWS; flow = flow + 1) begin
      if (reset)
        ack_valid[flow] <= 1'b0;
      else if (context_we && w_flow == flow[6:0])
        ack_valid[flow] <= 1'b1;
      else if (w_clear && w_flow == flow[6:0])
        ack_valid[flow] <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (reset)
      last_valid <= 1'b0;
    else
      last_valid <= context_we;
  end

  always @(posedge clk) begin
    if (context_we) begin
      last_flow <= w_flow;
      last_psn <= w_cover;
      last_msn <= w_msn;
    end
  end

  mcl_sram_2p_128x64 u_context (
    .clk     (clk),
    .rd_en   (rd_en),
    .rd_addr (rd_flow),
    .rd_data (context_word),
    .wr_en   (context_we),
    .wr_addr (w_flow),
    .wr_data ({w_cover, w_msn, 16'd0})
  );

  wire [15:0] unused_context = context_word[15:0];

  // marker and release reports and events
  always @(posedge clk) begin
    if (reset) begin
      marker_valid <= 1'b0;
      release_valid <= 1'b0;
      acks <= 1'b0;
      naks <= 1'b0;
      stale <= 1'b0;
      msn_err <= 1'b0;
    end else begin
      marker_valid <= m_marker != 4'd0;
      release_valid <= w_clear;
      acks <= w_valid & ~hold & (w_kind == KIND_ACK);
      naks <= w_valid & ~hold & (w_kind != KIND_ACK);
      stale <= w_valid & w_stale & ~m_head;
      msn_err <= w_valid & ~w_stale & m_go & ~m_run[4] & w_check & (w_msn_far | (w_msn_left != {2'd0, m_messages}));
    end
  end

  // both reports name the flow that was in M
  reg  [6:0]  report_flow;

  always @(posedge clk) begin
    report_flow <= w_flow;
    marker_epoch <= m_epoch;
  end

  assign marker_flow = report_flow;
  assign release_flow = report_flow;

endmodule
