module mcl_classify #(
  parameter RESPONSE = 0,
  parameter FLOWS    = 128
) (
  input             clk,
  input             reset,

  input             desc_valid,
  // the reserved bits and the fields of the other direction are not decoded
  /* verilator lint_off UNUSEDSIGNAL */
  input      [127:0] desc,
  /* verilator lint_on UNUSEDSIGNAL */
  output            desc_hold,
  output            desc_bubble,

  input             enable,
  input      [511:0] seeds,
  input             tbl_req,
  input             tbl_write,
  input      [7:0]  tbl_addr,
  input      [31:0] tbl_wdata,
  output reg        tbl_done,
  output reg        tbl_error,
  output     [31:0] tbl_rdata,

  input             hold,
  output reg        t_valid,
  output reg [1:0]  t_kind,
  output reg [6:0]  t_flow,
  output reg [23:0] t_psn,
  output reg [31:0] t_ts,
  output     [23:0] t_msn,
  output reg        t_clear,
  output reg        miss,
  output reg        other
);

  localparam [7:0] FLOW_LIMIT = FLOWS[7:0];

  // the request direction is never held
  wire stall = (RESPONSE != 0) & hold;

  assign desc_hold = stall;

  // descriptor fields
  wire [31:0] desc_ts     = desc[127:96];
  wire [23:0] desc_qp     = desc[95:72];
  wire [23:0] desc_psn    = desc[71:48];
  wire [7:0]  desc_opcode = desc[47:40];

  // opcode decode
  reg       decode_handled;
  reg [1:0] decode_kind;

  generate
    if (RESPONSE != 0) begin : g_decode_response
      always @(*) begin
        decode_handled = 1'b0;
        decode_kind    = 2'd0;
        if (desc_opcode == 8'h11) begin
          case (desc[37:36])
            2'b00: begin
              decode_handled = 1'b1;
              decode_kind    = 2'd1;
            end
            2'b11: begin
              decode_handled = 1'b1;
              decode_kind    = 2'd2;
            end
            2'b01: begin
              decode_handled = 1'b1;
              decode_kind    = 2'd3;
            end
            default: begin
              decode_handled = 1'b0;
              decode_kind    = 2'd0;
            end
          endcase
        end
      end
    end else begin : g_decode_request
      always @(*) begin
        decode_handled = 1'b1;
        case (desc_opcode)
          8'h00, 8'h06:
            decode_kind = 2'd0;
          8'h01, 8'h07:
            decode_kind = 2'd1;
          8'h02, 8'h03, 8'h08, 8'h09:
            decode_kind = 2'd2;
          8'h04, 8'h05, 8'h0A, 8'h0B:
            decode_kind = 2'd3;
          default: begin
            decode_handled = 1'b0;
            decode_kind    = 2'd0;
          end
        endcase
      end
    end
  endgenerate

  // seeded hash
  wire [5:0] bucket       = desc_qp[13:8] ^ desc_qp[19:14] ^ {2'b00, desc_qp[23:20]};
  wire [7:0] seed         = seeds[{bucket, 3'b000} +: 8];
  wire [7:0] hash_address = desc_qp[7:0] ^ desc_qp[15:8] ^ desc_qp[23:16] ^ seed;

  // table access slot
  localparam WAIT_BITS = (RESPONSE != 0) ? 6 : 5;
  localparam [WAIT_BITS-1:0] WAIT_BUBBLE = 16;
  localparam [WAIT_BITS-1:0] WAIT_LIMIT  = (RESPONSE != 0) ? {WAIT_BITS{1'b1}} : WAIT_BUBBLE;

  reg                 served;
  reg [WAIT_BITS-1:0] wait_count;

  wire pending = tbl_req & ~served;
  wire perform = pending & ~desc_valid & ~stall;
  wire overdue = wait_count >= WAIT_BUBBLE;
  wire cancel  = (RESPONSE != 0) & pending & ~perform & (wait_count == WAIT_LIMIT);

  assign desc_bubble = pending & overdue & desc_valid & ~stall;

  always @(posedge clk) begin
    if (reset) begin
      served     <= 1'b0;
      wait_count <= {WAIT_BITS{1'b0}};
      tbl_done   <= 1'b0;
      tbl_error  <= 1'b0;
    end else begin
      served    <= tbl_req & (served | perform | cancel);
      tbl_done  <= perform;
      tbl_error <= cancel;
      if (!pending || perform || cancel)
        wait_count <= {WAIT_BITS{1'b0}};
      else if (wait_count != WAIT_LIMIT)
        wait_count <= wait_count + 1'b1;
    end
  end

  // index table, read again at the held address while stalled
  // the hash arrives last, so it takes the last multiplexer
  reg  [7:0]  lookup_address;
  wire        use_hash      = ~stall & ~perform;
  wire [7:0]  other_address = stall ? lookup_address : tbl_addr;
  wire [7:0]  table_address = use_hash ? hash_address : other_address;
  wire        table_enable  = stall | perform | desc_valid;
  wire        table_write   = perform & tbl_write;
  wire [31:0] table_data;

  mcl_sram_1p_256x32 u_table (
    .clk     (clk),
    .enable  (table_enable),
    .write   (table_write),
    .addr    (table_address),
    .wr_data (tbl_wdata),
    .rd_data (table_data)
  );

  assign tbl_rdata = table_data;

  // lookup register beside the macro
  reg        lookup_valid;
  reg        lookup_clear;
  reg        lookup_enable;
  reg        lookup_handled;
  reg [1:0]  lookup_kind;
  reg [6:0]  lookup_clear_flow;
  reg [23:0] lookup_qp;
  reg [23:0] lookup_psn;
  reg [31:0] lookup_ts;

  always @(posedge clk) begin
    if (reset) begin
      lookup_valid <= 1'b0;
      lookup_clear <= 1'b0;
    end else if (!stall) begin
      lookup_valid <= desc_valid;
      lookup_clear <= table_write;
    end
  end

  always @(posedge clk) begin
    lookup_address <= table_address;
    if (!stall) begin
      lookup_enable     <= enable;
      lookup_handled    <= decode_handled;
      lookup_kind       <= decode_kind;
      lookup_clear_flow <= tbl_wdata[30:24];
      lookup_qp         <= desc_qp;
      lookup_psn        <= desc_psn;
      lookup_ts         <= desc_ts;
    end
  end

  // tag compare
  wire [6:0] entry_flow = table_data[30:24];
  wire       entry_hit  = table_data[31] & (table_data[23:0] == lookup_qp) & ({1'b0, entry_flow} < FLOW_LIMIT);
  wire       lookup_hit = lookup_enable & entry_hit;

  // T register
  always @(posedge clk) begin
    if (reset) begin
      t_valid <= 1'b0;
      t_clear <= 1'b0;
      miss    <= 1'b0;
      other   <= 1'b0;
    end else begin
      if (!stall) begin
        t_valid <= lookup_valid & lookup_hit & lookup_handled;
        t_clear <= lookup_clear;
      end
      miss  <= ~stall & lookup_valid & ~lookup_hit;
      other <= ~stall & lookup_valid & lookup_hit & ~lookup_handled;
    end
  end

  always @(posedge clk) begin
    if (!stall) begin
      t_kind <= lookup_kind;
      t_flow <= lookup_clear ? lookup_clear_flow : entry_flow;
      t_psn  <= lookup_psn;
      t_ts   <= lookup_ts;
    end
  end

  // only acknowledgements carry an MSN
  generate
    if (RESPONSE != 0) begin : g_msn
      reg [23:0] lookup_msn;
      reg [23:0] msn;

      always @(posedge clk) begin
        if (!stall) begin
          lookup_msn <= desc[30:7];
          msn        <= lookup_msn;
        end
      end

      assign t_msn = msn;
    end else begin : g_no_msn
      assign t_msn = 24'd0;
    end
  endgenerate

endmodule
