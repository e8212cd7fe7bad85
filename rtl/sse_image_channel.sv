// Image feed for one row of four tiles, in the channel between the row's two image SRAMs (group 0
// and group 1). In each period the SRAM of the pass's group is read for tile 0 to 3 in turn, and
// each word walks down a triangle of registers that sends row r of it in the r-th cycle after
// capture, so tile q gets its four chunks from cycle q on. Between runs the first stage of the
// triangle collects the two 128-bit beats of an image word, and the second beat writes it.
module sse_image_channel (
  input  logic         clk,
  input  logic         reset,
  input  logic         test_mode,
  input  logic         feed_enable,

  input  logic         read_valid,
  input  logic [1:0]   read_tile,
  input  logic [5:0]   read_chunk,
  input  logic         read_group,

  input  logic         write_valid,
  input  logic         write_half,
  input  logic         write_group,
  input  logic [7:0]   write_address,
  input  logic [127:0] write_data,

  output logic [1:0]   sram_enable,
  output logic         sram_write,
  output logic [7:0]   sram_address,
  output logic [255:0] sram_write_data,
  input  logic [255:0] sram_read_data [2],

  output logic [63:0]  chunk [4]
);

  // SRAM controls
  logic       read_pending;
  logic [1:0] read_pending_tile;
  logic       read_pending_group;

  always_ff @(posedge clk) begin
    if (reset) begin
      sram_enable <= '0;
      sram_write <= 1'b0;
      sram_address <= '0;
      read_pending <= 1'b0;
      read_pending_tile <= '0;
      read_pending_group <= 1'b0;
    end else begin
      read_pending <= read_valid;
      read_pending_tile <= read_tile;
      read_pending_group <= read_group;
      sram_write <= 1'b0;
      if (read_valid) begin
        sram_enable <= 2'b01 << read_group;
        sram_address <= {read_tile, read_chunk};
      end else if (write_valid && write_half) begin
        sram_enable <= 2'b01 << write_group;
        sram_write <= 1'b1;
        sram_address <= write_address;
      end else begin
        sram_enable <= '0;
      end
    end
  end

  // Triangle on the feeder clock
  logic feed_clk;

  sse_clock_gate u_feed_gate (
    .clk        (clk),
    .enable     (feed_enable || reset),
    .test_enable(test_mode),
    .gated_clk  (feed_clk)
  );

  logic         capture;
  logic [1:0]   capture_tile;
  logic [255:0] stage_0;
  logic [191:0] stage_1;
  logic [127:0] stage_2;
  logic [63:0]  stage_3;
  logic [3:0]   tag_valid;
  logic [1:0]   tag_tile [4];

  always_ff @(posedge feed_clk) begin
    if (reset) begin
      capture <= 1'b0;
      capture_tile <= '0;
      tag_valid <= '0;
    end else begin
      capture <= read_pending;
      capture_tile <= read_pending_tile;
      tag_valid <= {tag_valid[2:0], capture};
    end
  end

  always_ff @(posedge feed_clk) begin
    tag_tile[0] <= capture_tile;
    tag_tile[1] <= tag_tile[0];
    tag_tile[2] <= tag_tile[1];
    tag_tile[3] <= tag_tile[2];
  end

  // First stage in two halves, each on a gated clock that opens for a capture or a write beat of its
  // half. Every 64 bits decode their own one-hot copy of the source select a cycle ahead, which
  // keeps the select of 256 bits off a single register.
  for (genvar half = 0; half < 2; half++) begin : g_stage_0
    logic         half_clk;
    logic [127:0] held;
    logic [1:0]   from_sram [2];
    logic [1:0]   from_write;

    always_ff @(posedge feed_clk) begin
      if (reset) begin
        from_sram[0] <= '0;
        from_sram[1] <= '0;
        from_write <= 2'b11;
      end else begin
        from_sram[0] <= read_pending ? (2'b01 << read_pending_group) : 2'b00;
        from_sram[1] <= read_pending ? (2'b01 << read_pending_group) : 2'b00;
        from_write <= {2{!read_pending}};
      end
    end

    sse_clock_gate u_half_gate (
      .clk        (clk),
      .enable     (capture || (write_valid && (write_half == 1'(half))) || reset),
      .test_enable(test_mode),
      .gated_clk  (half_clk)
    );

    always_ff @(posedge half_clk) begin
      for (int c = 0; c < 2; c++) begin
        held[64*c+:64] <= ({64{from_sram[c][0]}} & sram_read_data[0][128*half+64*c+:64]) |
                          ({64{from_sram[c][1]}} & sram_read_data[1][128*half+64*c+:64]) |
                          ({64{from_write[c]}} & write_data[64*c+:64]);
      end
    end

    assign stage_0[128*half+:128] = held;
  end

  always_ff @(posedge feed_clk) begin
    stage_1 <= stage_0[255:64];
    stage_2 <= stage_1[191:64];
    stage_3 <= stage_2[127:64];
  end

  assign sram_write_data = stage_0;

  // Row r of the word in stage r goes to the tile it was read for
  logic [63:0] row [4];

  assign row[0] = stage_0[63:0];
  assign row[1] = stage_1[63:0];
  assign row[2] = stage_2[63:0];
  assign row[3] = stage_3[63:0];

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      chunk[q] = '0;
      for (int r = 0; r < 4; r++) begin
        if (tag_valid[r] && (tag_tile[r] == 2'(q))) begin
          chunk[q] = chunk[q] | row[r];
        end
      end
    end
  end

endmodule
