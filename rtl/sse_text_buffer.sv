// Channel logic of one text buffer, four SRAMs in two facing pairs, one pair on each side of the
// central strip. Each pair's read data is registered in its own channel: feed words into the pair's
// window and exchange out words into the pair's word register, which also collects the exchange in
// beats of a word before it is written. Only 64-bit chunks and beats leave a channel, and the
// selects between the two pairs work on those. Windows and words load on gated clocks of their own.
module sse_text_buffer
  import sse_pkg::*;
#(
  parameter bit BUFFER = 1'b0
) (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  test_mode,
  input  logic                  feed_enable,

  input  logic                  beat_valid,
  input  logic                  beat_buffer,
  input  logic [1:0]            beat_slice,
  input  logic [63:0]           beat_data,
  input  logic                  word_write,
  input  logic [1:0]            word_sram,
  input  logic [7:0]            word_address,

  input  logic                  feed_read_valid,
  input  logic                  feed_read_buffer,
  input  logic                  feed_read_word,
  input  logic [1:0]            feed_read_sram,
  input  logic [7:0]            feed_read_address,

  input  logic                  select_valid,
  input  logic                  select_buffer,
  input  logic [1:0]            select_step,
  input  logic [1:0]            select_offset,
  output logic [TEXT_WIDTH-1:0] text_out,

  input  logic                  forward_read_valid,
  input  logic                  forward_read_buffer,
  input  logic [1:0]            forward_read_sram,
  input  logic [7:0]            forward_read_address,
  input  logic                  forward_take,
  input  logic                  forward_buffer,
  output logic [63:0]           forward_beat,

  output logic [3:0]            sram_enable,
  output logic                  sram_write,
  output logic [7:0]            sram_address,
  output logic [255:0]          sram_write_data [2],
  input  logic [255:0]          sram_read_data [4]
);

  localparam int FEED_WORDS = (TEXT_ROWS == 4) ? 1 : 2;
  localparam int WINDOW = 4 * FEED_WORDS;
  localparam int WINDOW_WIDTH = $clog2(WINDOW);

  typedef enum logic [1:0] {
    TARGET_FEED_0,
    TARGET_FEED_1,
    TARGET_WORD
  } target_t;

  logic feed_read;
  logic forward_read;
  logic fill_write;

  assign feed_read = feed_read_valid && (feed_read_buffer == BUFFER);
  assign forward_read = forward_read_valid && (forward_read_buffer == BUFFER) && !feed_read;
  assign fill_write = word_write && (beat_buffer == BUFFER);

  // SRAM controls
  logic [1:0] read_sram;
  logic       read_pending;
  target_t    read_target;
  logic       capture_pair;
  logic       capture;
  target_t    capture_target;

  always_ff @(posedge clk) begin
    if (reset) begin
      sram_enable <= '0;
      sram_write <= 1'b0;
      sram_address <= '0;
      read_sram <= '0;
      read_pending <= 1'b0;
      read_target <= TARGET_WORD;
    end else begin
      read_pending <= feed_read || forward_read;
      sram_write <= 1'b0;
      if (feed_read) begin
        sram_enable <= 4'b0001 << feed_read_sram;
        sram_address <= feed_read_address;
        read_sram <= feed_read_sram;
        read_target <= feed_read_word ? TARGET_FEED_1 : TARGET_FEED_0;
      end else if (forward_read) begin
        sram_enable <= 4'b0001 << forward_read_sram;
        sram_address <= forward_read_address;
        read_sram <= forward_read_sram;
        read_target <= TARGET_WORD;
      end else if (fill_write) begin
        sram_enable <= 4'b0001 << word_sram;
        sram_write <= 1'b1;
        sram_address <= word_address;
      end else begin
        sram_enable <= '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      capture <= 1'b0;
      capture_pair <= 1'b0;
      capture_target <= TARGET_WORD;
    end else begin
      capture <= read_pending;
      capture_pair <= read_sram[1];
      capture_target <= read_target;
    end
  end

  // The read data of each pair is chosen next to its pins. Every 64 bits of a word register or
  // window have their own registered one-hot copy of the choice, which keeps a select of 1,024
  // loads off the shared controls.

  // Word registers, one per pair, filled by exchange beats and emptied by exchange out
  logic [63:0] word [2][4];
  logic [1:0]  beat_index;
  logic        forward_pair;

  for (genvar p = 0; p < 2; p++) begin : g_word
    logic beat_here;

    assign beat_here = beat_valid && (beat_buffer == BUFFER) && (word_sram[1] == 1'(p));

    // Each beat of the word on its own gated clock
    for (genvar i = 0; i < 4; i++) begin : g_beat
      logic        beat_clk;
      logic [63:0] held;
      logic        read_here;
      logic        from_read;
      logic        from_beat;
      logic [1:0]  from_sram;

      assign read_here = read_pending && (read_target == TARGET_WORD) && (read_sram[1] == 1'(p));

      always_ff @(posedge clk) begin
        if (reset) begin
          from_read <= 1'b0;
          from_beat <= 1'b1;
          from_sram <= '0;
        end else begin
          from_read <= read_here;
          from_beat <= !read_here;
          from_sram <= read_here ? (2'b01 << read_sram[0]) : 2'b00;
        end
      end

      sse_clock_gate u_beat_gate (
        .clk        (clk),
        .enable     (from_read || (beat_here && (beat_slice == 2'(i))) || reset),
        .test_enable(test_mode),
        .gated_clk  (beat_clk)
      );

      always_ff @(posedge beat_clk) begin
        held <= ({64{from_sram[0]}} & sram_read_data[2*p][64*i+:64]) |
                ({64{from_sram[1]}} & sram_read_data[2*p+1][64*i+:64]) |
                ({64{from_beat}} & beat_data);
      end

      assign word[p][i] = held;
    end

    assign sram_write_data[p] = {word[p][3], word[p][2], word[p][1], word[p][0]};
  end

  // The beat is zero while no exchange out word is loaded here, so the two buffers' beats merge at
  // the far end without a select that would reach back along the band
  logic forward_loaded;

  always_ff @(posedge clk) begin
    if (reset) begin
      beat_index <= '0;
      forward_pair <= 1'b0;
      forward_loaded <= 1'b0;
    end else if (capture && (capture_target == TARGET_WORD)) begin
      beat_index <= '0;
      forward_pair <= capture_pair;
      forward_loaded <= 1'b1;
    end else if (forward_take && (forward_buffer == BUFFER)) begin
      beat_index <= beat_index + 2'd1;
      if (beat_index == 2'd3) begin
        forward_loaded <= 1'b0;
      end
    end
  end

  assign forward_beat = forward_loaded ? word[forward_pair][beat_index] : '0;

  // Feed windows, one per pair and feed word, each on a clock that runs only for its own loads
  logic [255:0] window [2][FEED_WORDS];
  logic         slot_pair [FEED_WORDS];

  for (genvar p = 0; p < 2; p++) begin : g_window_pair
    for (genvar w = 0; w < FEED_WORDS; w++) begin : g_window_word
      logic         load;
      logic         window_clk;
      logic [255:0] held;
      logic [1:0]   from_sram [4];

      assign load = capture && (capture_target == ((w == 0) ? TARGET_FEED_0 : TARGET_FEED_1)) &&
                    (capture_pair == 1'(p));

      always_ff @(posedge clk) begin
        for (int c = 0; c < 4; c++) begin
          from_sram[c] <= 2'b01 << read_sram[0];
        end
      end

      sse_clock_gate u_window_gate (
        .clk        (clk),
        .enable     (load || reset),
        .test_enable(test_mode),
        .gated_clk  (window_clk)
      );

      always_ff @(posedge window_clk) begin
        for (int c = 0; c < 4; c++) begin
          held[64*c+:64] <= ({64{from_sram[c][0]}} & sram_read_data[2*p][64*c+:64]) |
                            ({64{from_sram[c][1]}} & sram_read_data[2*p+1][64*c+:64]);
        end
      end

      assign window[p][w] = held;
    end
  end

  // Pair that holds each feed word, with its value for the next cycle, which the feed select uses
  logic slot_pair_next [FEED_WORDS];

  for (genvar w = 0; w < FEED_WORDS; w++) begin : g_slot
    logic slot_load;

    assign slot_load = capture && (capture_target == ((w == 0) ? TARGET_FEED_0 : TARGET_FEED_1));
    assign slot_pair_next[w] = slot_load ? capture_pair : slot_pair[w];

    always_ff @(posedge clk) begin
      slot_pair[w] <= slot_pair_next[w];
    end
  end

  // Feed register on the feeder clock
  logic feed_clk;

  sse_clock_gate u_feed_gate (
    .clk        (clk),
    .enable     (feed_enable || reset),
    .test_enable(test_mode),
    .gated_clk  (feed_clk)
  );

  // Lane l of a step carries text row step x TEXT_LANES + l of the group, found offset rows into
  // the window. At TEXT_ROWS 3 and 5 the second feed word arrives a cycle after the first, and step
  // 3 carries no row there, so the first word may already be reloaded then. The select arrives a
  // cycle before the feed register loads. Each lane's chunk, pair and word are decoded from it into
  // a registered one-hot select, all zero when this buffer is not fed, so the chunk select next to
  // the windows works from registers alone.
  logic                  select_here;
  logic [TEXT_WIDTH-1:0] lanes;

  assign select_here = select_valid && (select_buffer == BUFFER);

  for (genvar l = 0; l < TEXT_LANES; l++) begin : g_lane
    logic [WINDOW_WIDTH-1:0] index;
    logic [2*WINDOW-1:0]     select;
    logic [63:0]             lane_data;

    assign index = WINDOW_WIDTH'(select_step) * WINDOW_WIDTH'(TEXT_LANES) + WINDOW_WIDTH'(l) +
                   WINDOW_WIDTH'(select_offset);

    // Bit p x WINDOW + k picks chunk k mod 4 of feed word k / 4 in pair p
    always_ff @(posedge feed_clk) begin
      if (reset) begin
        select <= '0;
      end else begin
        for (int p = 0; p < 2; p++) begin
          for (int k = 0; k < WINDOW; k++) begin
            select[p*WINDOW+k] <= select_here && (index == WINDOW_WIDTH'(k)) &&
                                  (slot_pair_next[k/4] == 1'(p));
          end
        end
      end
    end

    always_comb begin
      lane_data = '0;
      for (int p = 0; p < 2; p++) begin
        for (int k = 0; k < WINDOW; k++) begin
          if (select[p*WINDOW+k]) begin
            lane_data = lane_data | window[p][k/4][64*(k%4)+:64];
          end
        end
      end
    end

    assign lanes[64*l+:64] = lane_data;
  end

  always_ff @(posedge feed_clk) begin
    text_out <= lanes;
  end

endmodule
