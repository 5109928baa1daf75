module mcl_outq (
  input              clk,
  input              reset,

  input              rr_valid,
  input      [3:0]   rr_mask,
  input      [255:0] rr_data,
  output             rr_ready,

  output reg         rec_valid,
  input              rec_ready,
  output reg [3:0]   rec_mask,
  output reg [255:0] rec_data,

  output reg [2:0]   records,
  output reg         stall
);

  // record FIFO pointers and pending read
  reg  [5:0]  fifo_write;
  reg  [5:0]  fifo_read;
  reg  [6:0]  fifo_level;
  reg         fifo_full;
  reg         fifo_out_valid;

  // Two prefetch registers are needed for the FIFO to drain one transfer per cycle, because a
  // read is issued only when its data are sure to find a register.
  reg  [1:0]   prefetch_valid;
  reg  [3:0]   prefetch_mask [0:1];
  reg  [255:0] prefetch_data [0:1];
  reg          prefetch_read;
  reg          prefetch_write;

  wire [255:0] fifo_data;
  wire [3:0]   fifo_mask;

  wire        prefetch_any = prefetch_valid != 2'b00;
  wire        prefetch_full = prefetch_valid == 2'b11;
  wire        fifo_empty = fifo_level == 7'd0;

  // The full flag is a register of its own, placed near the retirement that it stalls, and the
  // level stays by the output port that its empty flag drives.
  assign rr_ready = ~fifo_full;

  // A transfer comes from the macros, or straight from the records register while nothing older
  // waits. Both decisions use registered state only.
  wire        bypass = rr_valid & fifo_empty & ~fifo_out_valid & ~(rec_valid & prefetch_full);
  wire        fifo_push = rr_valid & rr_ready & ~bypass;
  wire [2:0]  held = {2'd0, rec_valid} + {2'd0, prefetch_valid[0]} + {2'd0, prefetch_valid[1]} +
                     {2'd0, fifo_out_valid};
  wire        fifo_pop = ~fifo_empty & (held < 3'd3);
  wire [6:0]  fifo_level_next = fifo_level + {6'd0, fifo_push} - {6'd0, fifo_pop};

  wire         arrive_valid = fifo_out_valid | bypass;
  wire [3:0]   arrive_mask = fifo_out_valid ? fifo_mask : rr_mask;
  wire [255:0] arrive_data = fifo_out_valid ? fifo_data : rr_data;

  // rec_ready reaches only these enables
  wire        output_load = ~rec_valid | rec_ready;
  wire        output_from_prefetch = output_load & prefetch_any;
  wire        output_from_arrival = output_load & ~prefetch_any;
  wire        prefetch_load = arrive_valid & ~output_from_arrival;

  always @(posedge clk) begin
    if (reset) begin
      rec_valid <= 1'b0;
      rec_mask <= 4'd0;
      rec_data <= 256'd0;
    end else if (output_from_prefetch) begin
      rec_valid <= 1'b1;
      rec_mask <= prefetch_mask[prefetch_read];
      rec_data <= prefetch_data[prefetch_read];
    end else if (output_from_arrival) begin
      rec_valid <= arrive_valid;
      rec_mask <= arrive_mask;
      rec_data <= arrive_data;
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      prefetch_valid <= 2'b00;
      prefetch_read <= 1'b0;
      prefetch_write <= 1'b0;
    end else begin
      if (output_from_prefetch) begin
        prefetch_valid[prefetch_read] <= 1'b0;
        prefetch_read <= ~prefetch_read;
      end
      if (prefetch_load) begin
        prefetch_valid[prefetch_write] <= 1'b1;
        prefetch_write <= ~prefetch_write;
      end
    end
  end

  // An arrival is always written into the free prefetch slot, and only the valid bit and pointer
  // depend on whether the output register took it, so rec_ready reaches few flops here.
  always @(posedge clk) begin
    if (arrive_valid) begin
      prefetch_mask[prefetch_write] <= arrive_mask;
      prefetch_data[prefetch_write] <= arrive_data;
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      fifo_write <= 6'd0;
      fifo_read <= 6'd0;
      fifo_level <= 7'd0;
      fifo_full <= 1'b0;
      fifo_out_valid <= 1'b0;
    end else begin
      if (fifo_push)
        fifo_write <= fifo_write + 6'd1;
      if (fifo_pop)
        fifo_read <= fifo_read + 6'd1;
      fifo_level <= fifo_level_next;
      fifo_full <= fifo_level_next == 7'd64;
      fifo_out_valid <= fifo_pop;
    end
  end

  // An absent record is all zeros, so the mask is kept in the FIFO as a kind field of zero.
  genvar i;
  generate
    for (i = 0; i < 4; i = i + 1) begin : g_lane
      mcl_sram_2p_64x64 u_ram (
        .clk     (clk),
        .rd_en   (fifo_pop),
        .rd_addr (fifo_read),
        .rd_data (fifo_data[64*i+63:64*i]),
        .wr_en   (fifo_push),
        .wr_addr (fifo_write),
        .wr_data (rr_data[64*i+63:64*i])
      );

      assign fifo_mask[i] = fifo_data[64*i+16] | fifo_data[64*i+15];
    end
  endgenerate

  // events
  always @(posedge clk) begin
    if (reset) begin
      records <= 3'd0;
      stall <= 1'b0;
    end else begin
      records <= (rec_valid & rec_ready) ?
                 {2'd0, rec_mask[0]} + {2'd0, rec_mask[1]} + {2'd0, rec_mask[2]} + {2'd0, rec_mask[3]} :
                 3'd0;
      stall <= rec_valid & ~rec_ready;
    end
  end

endmodule
