module mcl_lane_rx (
  input         lane_clk,
  input  [31:0] lane_data,
  input         lane_frame,
  input         arst_n,
  input         test_mode,
  input         scan_en,

  input         core_clk,
  input         core_reset,
  input         pop,
  output        ready,
  output        head_valid,
  output [63:0] head_word,
  output        head_prbs,
  output        next_prbs,
  output [1:0]  overflow,
  output [4:0]  level
);

  genvar i;

  function [4:0] gray_to_binary;
    input [4:0] gray;
    integer k;
    begin
      gray_to_binary[4] = gray[4];
      for (k = 3; k >= 0; k = k - 1)
        gray_to_binary[k] = gray_to_binary[k + 1] ^ gray[k];
    end
  endfunction

  // lane reset and ready
  wire lane_reset;

  mcl_reset_sync u_reset_sync (
    .clk        (lane_clk),
    .arst_n     (arst_n),
    .test_mode  (test_mode),
    .test_rst_n (arst_n),
    .reset      (lane_reset)
  );

  reg lane_ready;

  always @(posedge lane_clk or negedge arst_n) begin
    if (!arst_n)
      lane_ready <= 1'b0;
    else
      lane_ready <= ~lane_reset;
  end

  mcl_sync2 u_ready_sync (
    .clk   (core_clk),
    .reset (core_reset),
    .d     (lane_ready),
    .q     (ready)
  );

  // capture, beat A on the falling edge and beat B on the rising edge
  reg [31:0] beat_a_data;
  reg        beat_a_frame;
  reg [31:0] beat_b_data;
  reg        beat_b_frame;

  always @(negedge lane_clk) begin
    beat_a_data <= lane_data;
    beat_a_frame <= lane_frame;
  end

  always @(posedge lane_clk) begin
    beat_b_data <= lane_data;
    beat_b_frame <= lane_frame;
  end

  // beat A into the rising domain
  reg [31:0] staged_data;
  reg        staged_valid;

  always @(posedge lane_clk) begin
    staged_data <= beat_a_data;
  end

  always @(posedge lane_clk) begin
    if (lane_reset)
      staged_valid <= 1'b0;
    else
      staged_valid <= beat_a_frame;
  end

  // write pointer and full check
  reg  [4:0] write_bin;
  reg  [4:0] write_gray;
  wire [4:0] read_gray_lane;

  wire [4:0]  write_bin_next = write_bin + 5'd1;
  wire        full = write_gray == {~read_gray_lane[4:3], read_gray_lane[2:0]};
  wire        write = staged_valid & ~full;
  wire [15:0] write_select = 16'd1 << write_bin[3:0];
  wire [64:0] write_word = {beat_b_frame, beat_b_data, staged_data};

  always @(posedge lane_clk) begin
    if (lane_reset) begin
      write_bin <= 5'd0;
      write_gray <= 5'd0;
    end else if (write) begin
      write_bin <= write_bin_next;
      write_gray <= write_bin_next ^ {1'b0, write_bin_next[4:1]};
    end
  end

  // lost words, counted in Gray code for the core
  reg  [4:0] lost_bin;
  reg  [4:0] lost_gray;

  wire [4:0] lost_bin_next = lost_bin + 5'd1;

  always @(posedge lane_clk) begin
    if (lane_reset) begin
      lost_bin <= 5'd0;
      lost_gray <= 5'd0;
    end else if (staged_valid & full) begin
      lost_bin <= lost_bin_next;
      lost_gray <= lost_bin_next ^ {1'b0, lost_bin_next[4:1]};
    end
  end

  // entries
  wire [64:0] entry_word [0:15];
  wire [15:0] entry_prbs;

  generate
    for (i = 0; i < 16; i = i + 1) begin : g_entry
      wire       entry_clk;
      reg [64:0] word;

      mcl_icg u_icg (
        .clk         (lane_clk),
        .enable      (write & write_select[i]),
        .test_enable (scan_en),
        .gclk        (entry_clk)
      );

      always @(posedge entry_clk) begin
        word <= write_word;
      end

      assign entry_word[i] = word;
      assign entry_prbs[i] = word[64];
    end
  endgenerate

  // pointer and lost-count synchronizers
  reg  [4:0] read_gray;
  wire [4:0] write_gray_core;
  wire [4:0] lost_gray_core;

  generate
    for (i = 0; i < 5; i = i + 1) begin : g_pointer_sync
      mcl_sync2 u_read_sync (
        .clk   (lane_clk),
        .reset (lane_reset),
        .d     (read_gray[i]),
        .q     (read_gray_lane[i])
      );

      mcl_sync2 u_write_sync (
        .clk   (core_clk),
        .reset (core_reset),
        .d     (write_gray[i]),
        .q     (write_gray_core[i])
      );

      mcl_sync2 u_lost_sync (
        .clk   (core_clk),
        .reset (core_reset),
        .d     (lost_gray[i]),
        .q     (lost_gray_core[i])
      );
    end
  endgenerate

  // read pointer, held at zero until the lane is ready
  reg  [4:0] read_bin;

  wire       read_reset = core_reset | ~ready;
  wire [4:0] read_bin_next = read_bin + 5'd1;
  wire [4:0] available = gray_to_binary(write_gray_core) - read_bin;

  always @(posedge core_clk) begin
    if (read_reset) begin
      read_bin <= 5'd0;
      read_gray <= 5'd0;
    end else if (pop) begin
      read_bin <= read_bin_next;
      read_gray <= read_bin_next ^ {1'b0, read_bin_next[4:1]};
    end
  end

  // the occupancy trails the synchronized write pointer by one cycle, so every word it counts was qualified a
  // cycle earlier and the pairing stage can take head_prbs and next_prbs a cycle ahead of their use; a write
  // pointer that jumps back at a lane reset only reaches it once ready has fallen
  reg  [4:0] occupancy;
  wire [4:0] available_after_pop = available - 5'd1;

  always @(posedge core_clk) begin
    if (read_reset)
      occupancy <= 5'd0;
    else if (pop)
      occupancy <= available_after_pop;
    else
      occupancy <= available;
  end

  // Lost words are counted up to three a cycle, which keeps up with a lane that runs up to three times
  // as fast as the core. The synchronized count is registered once more, like the occupancy, so that
  // its jump back at a lane reset only arrives once ready has fallen.
  reg  [4:0] lost_core;
  reg  [4:0] lost_counted;

  wire [4:0] lost_behind = lost_core - lost_counted;
  wire [1:0] lost_step = (lost_behind > 5'd3) ? 2'd3 : lost_behind[1:0];

  always @(posedge core_clk) begin
    if (read_reset) begin
      lost_core <= 5'd0;
      lost_counted <= 5'd0;
    end else begin
      lost_core <= gray_to_binary(lost_gray_core);
      lost_counted <= lost_counted + {3'd0, lost_step};
    end
  end

  assign overflow = lost_step & {2{ready}};

  // head of the fifo
  wire [64:0] head_entry = entry_word[read_bin[3:0]];

  assign level = occupancy & {5{ready}};
  assign head_valid = |level;
  assign head_word = head_entry[63:0];
  assign head_prbs = head_entry[64];
  assign next_prbs = entry_prbs[read_bin_next[3:0]];

endmodule
