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
  logic [1:0] capture_sram;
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
      capture_sram <= '0;
      capture_target <= TARGET_WORD;
    end else begin
      capture <= read_pending;
      capture_sram <= read_sram;
      capture_target <= read_target;
    end
  end

  // Read data of each pair, chosen next to its pins
  logic [255:0] pair_read [2];
  logic         capture_word [2];

  for (genvar p = 0; p < 2; p++) begin : g_pair_read
    assign pair_read[p] = sram_read_data[2*p + int'(capture_sram[0])];
    assign capture_word[p] = capture && (capture_target == TARGET_WORD) && (capture_sram[1] == 1'(p));
  end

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

      sse_clock_gate u_beat_gate (
        .clk        (clk),
        .enable     (capture_word[p] || (beat_here && (beat_slice == 2'(i))) || reset),
        .test_enable(test_mode),
        .gated_clk  (beat_clk)
      );

      always_ff @(posedge beat_clk) begin
        held <= capture_word[p] ? pair_read[p][64*i+:64] : beat_data;
      end

      assign word[p][i] = held;
    end

    assign sram_write_data[p] = {word[p][3], word[p][2], word[p][1], word[p][0]};
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      beat_index <= '0;
      forward_pair <= 1'b0;
    end else if (capture && (capture_target == TARGET_WORD)) begin
      beat_index <= '0;
      forward_pair <= capture_sram[1];
    end else if (forward_take && (forward_buffer == BUFFER)) begin
      beat_index <= beat_index + 2'd1;
    end
  end

  assign forward_beat = word[forward_pair][beat_index];

  // Feed windows, one per pair and feed word, each on a clock that runs only for its own loads
  logic [255:0] window [2][FEED_WORDS];
  logic         slot_pair [FEED_WORDS];

  for (genvar p = 0; p < 2; p++) begin : g_window_pair
    for (genvar w = 0; w < FEED_WORDS; w++) begin : g_window_word
      logic         load;
      logic         window_clk;
      logic [255:0] held;

      assign load = capture && (capture_target == ((w == 0) ? TARGET_FEED_0 : TARGET_FEED_1)) &&
                    (capture_sram[1] == 1'(p));

      sse_clock_gate u_window_gate (
        .clk        (clk),
        .enable     (load || reset),
        .test_enable(test_mode),
        .gated_clk  (window_clk)
      );

      always_ff @(posedge window_clk) begin
        held <= pair_read[p];
      end

      assign window[p][w] = held;
    end
  end

  for (genvar w = 0; w < FEED_WORDS; w++) begin : g_slot
    always_ff @(posedge clk) begin
      if (capture && (capture_target == ((w == 0) ? TARGET_FEED_0 : TARGET_FEED_1))) begin
        slot_pair[w] <= capture_sram[1];
      end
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
  // 3 carries no row there, so the first word may already be reloaded then.
  logic [TEXT_WIDTH-1:0] lanes;

  for (genvar l = 0; l < TEXT_LANES; l++) begin : g_lane
    logic [WINDOW_WIDTH-1:0] index;
    logic [1:0]              chunk;

    assign index = WINDOW_WIDTH'(select_step) * WINDOW_WIDTH'(TEXT_LANES) + WINDOW_WIDTH'(l) +
                   WINDOW_WIDTH'(select_offset);
    assign chunk = index[1:0];

    if (FEED_WORDS == 1) begin : g_one_word
      assign lanes[64*l+:64] = window[slot_pair[0]][0][64*chunk+:64];
    end else begin : g_two_words
      logic slot;

      assign slot = index[WINDOW_WIDTH-1];
      assign lanes[64*l+:64] = window[slot_pair[slot]][slot][64*chunk+:64];
    end
  end

  always_ff @(posedge feed_clk) begin
    if (select_valid && (select_buffer == BUFFER)) begin
      text_out <= lanes;
    end else begin
      text_out <= '0;
    end
  end

endmodule
