// Anthracite-SSE engine: eight tiles, twelve SRAMs, the feeders along the central band, the run
// sequencer, the exchange links, the fabric request and result paths and the epilogue.
module sse_top
  import sse_pkg::*;
(
  input  logic                   core_clk,
  input  logic                   fab_clk,
  input  logic                   core_rst_n,
  input  logic                   fab_rst_n,

  input  logic                   xin_valid,
  input  logic                   xin_first,
  input  logic                   xin_last,
  input  logic [63:0]            xin_data,
  output logic                   xin_ready,

  output logic                   xout_valid,
  output logic                   xout_first,
  output logic                   xout_last,
  output logic [63:0]            xout_data,
  input  logic                   xout_ready,

  input  logic                   freq_valid,
  input  logic                   freq_first,
  input  logic                   freq_last,
  input  logic [127:0]           freq_data,
  output logic                   freq_ready,

  output logic                   fres_valid,
  output logic                   fres_first,
  output logic                   fres_last,
  output logic [127:0]           fres_data,
  input  logic                   fres_ready,

  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // Feed pipeline from the step register to tile 0's pins: the text read register, the SRAM, the
  // pair's window, the text select, the spine's entry and column registers and the tile port. It is
  // one cycle longer at TEXT_ROWS 3 and 5, where a text group can span two row quads.
  localparam int TEXT_EXTRA = (TEXT_ROWS == 4) ? 0 : 1;
  localparam int FEED_LATENCY = 8 + TEXT_EXTRA;

  // Counted from the launch of a pass's last period, the pass's first drain request reaches tile 0
  // after DRAIN_START_DELAY + 5 cycles and its last step after FEED_LATENCY + 4. The request then
  // comes exactly TILE_SUM_LATENCY cycles after the step, the earliest that the tile allows.
  localparam int DRAIN_START_DELAY = TILE_SUM_LATENCY + FEED_LATENCY - 1;

  // Scan chains are stitched after placement, so the top's own chains 16 to 19 are tied off in RTL
  logic unused_scan;

  assign scan_out[SCAN_CHAINS-1:TILES*TILE_SCAN_CHAINS] = '0;
  assign unused_scan = ^scan_in[SCAN_CHAINS-1:TILES*TILE_SCAN_CHAINS];

  // Resets, with an open flag for each port side
  logic core_reset;
  logic fab_reset;
  logic exchange_in_open;
  logic exchange_out_open;
  logic request_open;
  logic result_open;

  sse_reset_ctrl u_reset_ctrl (
    .core_clk         (core_clk),
    .fab_clk          (fab_clk),
    .core_rst_n       (core_rst_n),
    .fab_rst_n        (fab_rst_n),
    .test_mode        (test_mode),
    .core_reset       (core_reset),
    .fab_reset        (fab_reset),
    .exchange_in_open (exchange_in_open),
    .exchange_out_open(exchange_out_open),
    .request_open     (request_open),
    .result_open      (result_open)
  );

  // Fabric requests and configuration
  logic                 run_active;
  logic [DIM_WIDTH-1:0] cfg_dim;
  logic [31:0]          cfg_temperature;
  logic [31:0]          cfg_bias;
  logic [7:0]           cfg_own_block;
  logic [7:0]           cfg_blocks_to_score;
  logic [7:0]           cfg_blocks_to_forward;
  logic                 start;
  logic                 image_beat_valid;
  logic                 image_beat_half;
  logic [9:0]           image_beat_index;
  logic [127:0]         image_beat_data;
  logic                 status_request;
  logic                 status_taken;
  logic [7:0]           config_rejects;
  logic [7:0]           unknown_opcodes;
  logic [7:0]           write_rejects;
  logic [7:0]           start_rejects;
  logic [7:0]           format_errors;

  sse_fabric_request u_request (
    .fab_clk              (fab_clk),
    .core_clk             (core_clk),
    .fab_reset            (fab_reset),
    .core_reset           (core_reset),
    .fab_open             (request_open),
    .test_mode            (test_mode),
    .freq_valid           (freq_valid),
    .freq_first           (freq_first),
    .freq_last            (freq_last),
    .freq_data            (freq_data),
    .freq_ready           (freq_ready),
    .run_active           (run_active),
    .cfg_dim              (cfg_dim),
    .cfg_temperature      (cfg_temperature),
    .cfg_bias             (cfg_bias),
    .cfg_own_block        (cfg_own_block),
    .cfg_blocks_to_score  (cfg_blocks_to_score),
    .cfg_blocks_to_forward(cfg_blocks_to_forward),
    .start                (start),
    .image_beat_valid     (image_beat_valid),
    .image_beat_half      (image_beat_half),
    .image_beat_index     (image_beat_index),
    .image_beat_data      (image_beat_data),
    .status_request       (status_request),
    .status_taken         (status_taken),
    .config_rejects       (config_rejects),
    .unknown_opcodes      (unknown_opcodes),
    .write_rejects        (write_rejects),
    .start_rejects        (start_rejects),
    .format_errors        (format_errors)
  );

  // Last chunk of a row, D/8 - 1
  logic [5:0] last_chunk;

  assign last_chunk = 6'(cfg_dim[DIM_WIDTH-1:3] - 7'd1);

  // Run control
  logic       fill_buffer;
  logic       receive_allowed;
  logic       block_received;
  logic [7:0] received_block_id;
  logic [1:0] block_drops;
  logic       score_valid;
  logic       score_buffer;
  logic [7:0] score_block_id;
  logic       score_done;
  logic       forward_valid;
  logic       forward_buffer;
  logic [7:0] forward_block_id;
  logic       forward_done;
  logic       forward_sent;
  logic       result_sent;
  logic       epilogue_busy;
  logic       nan_pushed;
  logic [7:0] blocks_scored;
  logic [7:0] blocks_received;
  logic [7:0] blocks_forwarded;
  logic [7:0] xin_drops;
  logic       nan_seen;

  sse_run_control u_run_control (
    .clk              (core_clk),
    .reset            (core_reset),
    .start            (start),
    .blocks_to_score  (cfg_blocks_to_score),
    .blocks_to_forward(cfg_blocks_to_forward),
    .run_active       (run_active),
    .fill_buffer      (fill_buffer),
    .receive_allowed  (receive_allowed),
    .block_received   (block_received),
    .block_id         (received_block_id),
    .block_drops      (block_drops),
    .score_valid      (score_valid),
    .score_buffer     (score_buffer),
    .score_block_id   (score_block_id),
    .score_done       (score_done),
    .forward_valid    (forward_valid),
    .forward_buffer   (forward_buffer),
    .forward_block_id (forward_block_id),
    .forward_done     (forward_done),
    .forward_sent     (forward_sent),
    .result_sent      (result_sent),
    .epilogue_busy    (epilogue_busy),
    .element_nan      (nan_pushed),
    .blocks_scored    (blocks_scored),
    .blocks_received  (blocks_received),
    .blocks_forwarded (blocks_forwarded),
    .xin_drops        (xin_drops),
    .nan_seen         (nan_seen)
  );

  // Pass sequencer
  logic                 pass_valid;
  logic [TEXT_ROWS-1:0] pass_rows;
  logic [7:0]           pass_block_id;
  logic                 pass_group;
  logic [5:0]           pass_row_base;
  logic                 pass_block_last;
  logic                 drain_done;
  logic [1:0]           text_claim;
  logic                 text_read_valid;
  logic                 text_read_buffer;
  logic                 text_read_word;
  logic [1:0]           text_read_sram;
  logic [7:0]           text_read_address;
  logic                 image_read_valid;
  logic [1:0]           image_read_tile;
  logic [5:0]           image_read_chunk;
  logic                 image_read_group;
  logic                 select_valid;
  logic                 select_buffer;
  logic [1:0]           select_step;
  logic [1:0]           select_offset;
  logic                 control_step;
  logic                 control_first;
  logic                 control_last;
  logic [TEXT_ROWS-1:0] control_rows;
  logic                 control_enable;
  logic                 feed_enable;

  sse_pass_sequencer #(
    .TEXT_EXTRA  (TEXT_EXTRA),
    .FEED_LATENCY(FEED_LATENCY)
  ) u_pass_sequencer (
    .clk              (core_clk),
    .reset            (core_reset),
    .run_active       (run_active),
    .last_chunk       (last_chunk),
    .score_valid      (score_valid),
    .score_buffer     (score_buffer),
    .score_block_id   (score_block_id),
    .score_done       (score_done),
    .pass_valid       (pass_valid),
    .pass_rows        (pass_rows),
    .pass_block_id    (pass_block_id),
    .pass_group       (pass_group),
    .pass_row_base    (pass_row_base),
    .pass_block_last  (pass_block_last),
    .drain_done       (drain_done),
    .text_claim       (text_claim),
    .text_read_valid  (text_read_valid),
    .text_read_buffer (text_read_buffer),
    .text_read_word   (text_read_word),
    .text_read_sram   (text_read_sram),
    .text_read_address(text_read_address),
    .image_read_valid (image_read_valid),
    .image_read_tile  (image_read_tile),
    .image_read_chunk (image_read_chunk),
    .image_read_group (image_read_group),
    .select_valid     (select_valid),
    .select_buffer    (select_buffer),
    .select_step      (select_step),
    .select_offset    (select_offset),
    .tile_step        (control_step),
    .tile_first       (control_first),
    .tile_last        (control_last),
    .tile_rows        (control_rows),
    .tile_enable      (control_enable),
    .feed_enable      (feed_enable)
  );

  // Exchange in
  logic        beat_valid;
  logic        beat_buffer;
  logic [1:0]  beat_slice;
  logic [63:0] beat_data;
  logic        word_write;
  logic [1:0]  word_sram;
  logic [7:0]  word_address;

  sse_exchange_in u_exchange_in (
    .clk            (core_clk),
    .reset          (core_reset),
    .core_open      (exchange_in_open),
    .last_chunk     (last_chunk),
    .xin_valid      (xin_valid),
    .xin_first      (xin_first),
    .xin_last       (xin_last),
    .xin_data       (xin_data),
    .xin_ready      (xin_ready),
    .receive_allowed(receive_allowed),
    .fill_buffer    (fill_buffer),
    .block_received (block_received),
    .block_id       (received_block_id),
    .block_drops    (block_drops),
    .beat_valid     (beat_valid),
    .beat_buffer    (beat_buffer),
    .beat_slice     (beat_slice),
    .beat_data      (beat_data),
    .word_write     (word_write),
    .word_sram      (word_sram),
    .word_address   (word_address)
  );

  // Exchange out
  logic        forward_read_valid;
  logic        forward_read_buffer;
  logic [1:0]  forward_read_sram;
  logic [7:0]  forward_read_address;
  logic        forward_take;
  logic [63:0] forward_beat [2];

  sse_exchange_out u_exchange_out (
    .clk             (core_clk),
    .reset           (core_reset),
    .core_open       (exchange_out_open),
    .last_chunk      (last_chunk),
    .forward_valid   (forward_valid),
    .forward_buffer  (forward_buffer),
    .forward_block_id(forward_block_id),
    .forward_done    (forward_done),
    .forward_sent    (forward_sent),
    .feed_claim      (text_claim),
    .read_valid      (forward_read_valid),
    .read_buffer     (forward_read_buffer),
    .read_sram       (forward_read_sram),
    .read_address    (forward_read_address),
    .beat_take       (forward_take),
    .beat_data       (forward_beat[0] | forward_beat[1]),
    .xout_valid      (xout_valid),
    .xout_first      (xout_first),
    .xout_last       (xout_last),
    .xout_data       (xout_data),
    .xout_ready      (xout_ready)
  );

  // Text buffers A and B
  logic [TEXT_WIDTH-1:0] buffer_text [2];
  logic [3:0]            text_sram_enable [2];
  logic                  text_sram_write [2];
  logic [7:0]            text_sram_address [2];
  logic [255:0]          text_sram_write_data [2][2];
  logic [255:0]          text_sram_read_data [2][4];

  for (genvar b = 0; b < 2; b++) begin : g_text
    sse_text_buffer #(
      .BUFFER(1'(b))
    ) u_text_buffer (
      .clk                 (core_clk),
      .reset               (core_reset),
      .test_mode           (test_mode),
      .feed_enable         (feed_enable),
      .beat_valid          (beat_valid),
      .beat_buffer         (beat_buffer),
      .beat_slice          (beat_slice),
      .beat_data           (beat_data),
      .word_write          (word_write),
      .word_sram           (word_sram),
      .word_address        (word_address),
      .feed_read_valid     (text_read_valid),
      .feed_read_buffer    (text_read_buffer),
      .feed_read_word      (text_read_word),
      .feed_read_sram      (text_read_sram),
      .feed_read_address   (text_read_address),
      .select_valid        (select_valid),
      .select_buffer       (select_buffer),
      .select_step         (select_step),
      .select_offset       (select_offset),
      .text_out            (buffer_text[b]),
      .forward_read_valid  (forward_read_valid),
      .forward_read_buffer (forward_read_buffer),
      .forward_read_sram   (forward_read_sram),
      .forward_read_address(forward_read_address),
      .forward_take        (forward_take),
      .forward_buffer      (forward_buffer),
      .forward_beat        (forward_beat[b]),
      .sram_enable         (text_sram_enable[b]),
      .sram_write          (text_sram_write[b]),
      .sram_address        (text_sram_address[b]),
      .sram_write_data     (text_sram_write_data[b]),
      .sram_read_data      (text_sram_read_data[b])
    );
  end

  // Image channels, north (tiles 0 to 3) and south (tiles 4 to 7)
  logic [63:0]  image_chunk [2][4];
  logic [1:0]   image_sram_enable [2];
  logic         image_sram_write [2];
  logic [7:0]   image_sram_address [2];
  logic [255:0] image_sram_write_data [2];
  logic [255:0] image_sram_read_data [2][2];

  for (genvar h = 0; h < 2; h++) begin : g_image
    sse_image_channel u_image_channel (
      .clk            (core_clk),
      .reset          (core_reset),
      .test_mode      (test_mode),
      .feed_enable    (feed_enable),
      .read_valid     (image_read_valid),
      .read_tile      (image_read_tile),
      .read_chunk     (image_read_chunk),
      .read_group     (image_read_group),
      .write_valid    (image_beat_valid && (image_beat_index[8] == 1'(h))),
      .write_half     (image_beat_half),
      .write_group    (image_beat_index[9]),
      .write_address  (image_beat_index[7:0]),
      .write_data     (image_beat_data),
      .sram_enable    (image_sram_enable[h]),
      .sram_write     (image_sram_write[h]),
      .sram_address   (image_sram_address[h]),
      .sram_write_data(image_sram_write_data[h]),
      .sram_read_data (image_sram_read_data[h]),
      .chunk          (image_chunk[h])
    );
  end

  // SRAMs: image word w in IMG(w / 256), text word in buffer SRAM (row quad / 4)
  sse_sram u_img0 (
    .clk       (core_clk),
    .enable    (image_sram_enable[0][0]),
    .write     (image_sram_write[0]),
    .address   (image_sram_address[0]),
    .write_data(image_sram_write_data[0]),
    .read_data (image_sram_read_data[0][0])
  );

  sse_sram u_img1 (
    .clk       (core_clk),
    .enable    (image_sram_enable[1][0]),
    .write     (image_sram_write[1]),
    .address   (image_sram_address[1]),
    .write_data(image_sram_write_data[1]),
    .read_data (image_sram_read_data[1][0])
  );

  sse_sram u_img2 (
    .clk       (core_clk),
    .enable    (image_sram_enable[0][1]),
    .write     (image_sram_write[0]),
    .address   (image_sram_address[0]),
    .write_data(image_sram_write_data[0]),
    .read_data (image_sram_read_data[0][1])
  );

  sse_sram u_img3 (
    .clk       (core_clk),
    .enable    (image_sram_enable[1][1]),
    .write     (image_sram_write[1]),
    .address   (image_sram_address[1]),
    .write_data(image_sram_write_data[1]),
    .read_data (image_sram_read_data[1][1])
  );

  sse_sram u_text_a0 (
    .clk       (core_clk),
    .enable    (text_sram_enable[0][0]),
    .write     (text_sram_write[0]),
    .address   (text_sram_address[0]),
    .write_data(text_sram_write_data[0][0]),
    .read_data (text_sram_read_data[0][0])
  );

  sse_sram u_text_a1 (
    .clk       (core_clk),
    .enable    (text_sram_enable[0][1]),
    .write     (text_sram_write[0]),
    .address   (text_sram_address[0]),
    .write_data(text_sram_write_data[0][0]),
    .read_data (text_sram_read_data[0][1])
  );

  sse_sram u_text_a2 (
    .clk       (core_clk),
    .enable    (text_sram_enable[0][2]),
    .write     (text_sram_write[0]),
    .address   (text_sram_address[0]),
    .write_data(text_sram_write_data[0][1]),
    .read_data (text_sram_read_data[0][2])
  );

  sse_sram u_text_a3 (
    .clk       (core_clk),
    .enable    (text_sram_enable[0][3]),
    .write     (text_sram_write[0]),
    .address   (text_sram_address[0]),
    .write_data(text_sram_write_data[0][1]),
    .read_data (text_sram_read_data[0][3])
  );

  sse_sram u_text_b0 (
    .clk       (core_clk),
    .enable    (text_sram_enable[1][0]),
    .write     (text_sram_write[1]),
    .address   (text_sram_address[1]),
    .write_data(text_sram_write_data[1][0]),
    .read_data (text_sram_read_data[1][0])
  );

  sse_sram u_text_b1 (
    .clk       (core_clk),
    .enable    (text_sram_enable[1][1]),
    .write     (text_sram_write[1]),
    .address   (text_sram_address[1]),
    .write_data(text_sram_write_data[1][0]),
    .read_data (text_sram_read_data[1][1])
  );

  sse_sram u_text_b2 (
    .clk       (core_clk),
    .enable    (text_sram_enable[1][2]),
    .write     (text_sram_write[1]),
    .address   (text_sram_address[1]),
    .write_data(text_sram_write_data[1][1]),
    .read_data (text_sram_read_data[1][2])
  );

  sse_sram u_text_b3 (
    .clk       (core_clk),
    .enable    (text_sram_enable[1][3]),
    .write     (text_sram_write[1]),
    .address   (text_sram_address[1]),
    .write_data(text_sram_write_data[1][1]),
    .read_data (text_sram_read_data[1][3])
  );

  // Text spine
  logic [TEXT_WIDTH-1:0] column_text [4];
  logic                  column_step [4];
  logic                  column_first [4];
  logic                  column_last [4];
  logic [TEXT_ROWS-1:0]  column_rows [4];
  logic                  column_enable [4];

  sse_text_spine u_spine (
    .clk          (core_clk),
    .reset        (core_reset),
    .test_mode    (test_mode),
    .feed_enable  (feed_enable),
    .text_a       (buffer_text[0]),
    .text_b       (buffer_text[1]),
    .step         (control_step),
    .first        (control_first),
    .last         (control_last),
    .rows         (control_rows),
    .enable       (control_enable),
    .column_text  (column_text),
    .column_step  (column_step),
    .column_first (column_first),
    .column_last  (column_last),
    .column_rows  (column_rows),
    .column_enable(column_enable)
  );

  // Tiles and their port registers
  logic [TILES-1:0]      drain_request;
  logic [TILES-1:0]      tile_reset;
  logic [TILES-1:0]      tile_enable;
  logic [TILES-1:0]      tile_step;
  logic [TILES-1:0]      tile_first;
  logic [TILES-1:0]      tile_last;
  logic [TEXT_ROWS-1:0]  tile_rows [TILES];
  logic [63:0]           tile_image [TILES];
  logic [TEXT_WIDTH-1:0] tile_text [TILES];
  logic [TILES-1:0]      tile_drain;
  logic [TILES-1:0]      res_valid;
  logic [SUM_WIDTH-1:0]  res_sum [TILES];
  logic [TILES-1:0]      res_nan;

  sse_tile_port u_tile_port_0 (
    .clk        (core_clk),
    .reset      (core_reset),
    .test_mode  (test_mode),
    .feed_enable(feed_enable),
    .image      (image_chunk[0][0]),
    .text       (column_text[0]),
    .step       (column_step[0]),
    .first      (column_first[0]),
    .last       (column_last[0]),
    .rows       (column_rows[0]),
    .enable     (column_enable[0]),
    .drain      (drain_request[0]),
    .tile_reset (tile_reset[0]),
    .tile_enable(tile_enable[0]),
    .tile_step  (tile_step[0]),
    .tile_first (tile_first[0]),
    .tile_last  (tile_last[0]),
    .tile_rows  (tile_rows[0]),
    .tile_image (tile_image[0]),
    .tile_text  (tile_text[0]),
    .tile_drain (tile_drain[0])
  );

  sse_tile u_tile_0 (
    .core_clk  (core_clk),
    .ctl_reset (tile_reset[0]),
    .ctl_enable(tile_enable[0]),
    .ctl_step  (tile_step[0]),
    .ctl_first (tile_first[0]),
    .ctl_last  (tile_last[0]),
    .ctl_rows  (tile_rows[0]),
    .img_data  (tile_image[0]),
    .txt_data  (tile_text[0]),
    .ctl_drain (tile_drain[0]),
    .res_valid (res_valid[0]),
    .res_sum   (res_sum[0]),
    .res_nan   (res_nan[0]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[1:0]),
    .scan_out  (scan_out[1:0])
  );

  sse_tile_port u_tile_port_1 (
    .clk        (core_clk),
    .reset      (core_reset),
    .test_mode  (test_mode),
    .feed_enable(feed_enable),
    .image      (image_chunk[0][1]),
    .text       (column_text[1]),
    .step       (column_step[1]),
    .first      (column_first[1]),
    .last       (column_last[1]),
    .rows       (column_rows[1]),
    .enable     (column_enable[1]),
    .drain      (drain_request[1]),
    .tile_reset (tile_reset[1]),
    .tile_enable(tile_enable[1]),
    .tile_step  (tile_step[1]),
    .tile_first (tile_first[1]),
    .tile_last  (tile_last[1]),
    .tile_rows  (tile_rows[1]),
    .tile_image (tile_image[1]),
    .tile_text  (tile_text[1]),
    .tile_drain (tile_drain[1])
  );

  sse_tile u_tile_1 (
    .core_clk  (core_clk),
    .ctl_reset (tile_reset[1]),
    .ctl_enable(tile_enable[1]),
    .ctl_step  (tile_step[1]),
    .ctl_first (tile_first[1]),
    .ctl_last  (tile_last[1]),
    .ctl_rows  (tile_rows[1]),
    .img_data  (tile_image[1]),
    .txt_data  (tile_text[1]),
    .ctl_drain (tile_drain[1]),
    .res_valid (res_valid[1]),
    .res_sum   (res_sum[1]),
    .res_nan   (res_nan[1]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[3:2]),
    .scan_out  (scan_out[3:2])
  );

  sse_tile_port u_tile_port_2 (
    .clk        (core_clk),
    .reset      (core_reset),
    .test_mode  (test_mode),
    .feed_enable(feed_enable),
    .image      (image_chunk[0][2]),
    .text       (column_text[2]),
    .step       (column_step[2]),
    .first      (column_first[2]),
    .last       (column_last[2]),
    .rows       (column_rows[2]),
    .enable     (column_enable[2]),
    .drain      (drain_request[2]),
    .tile_reset (tile_reset[2]),
    .tile_enable(tile_enable[2]),
    .tile_step  (tile_step[2]),
    .tile_first (tile_first[2]),
    .tile_last  (tile_last[2]),
    .tile_rows  (tile_rows[2]),
    .tile_image (tile_image[2]),
    .tile_text  (tile_text[2]),
    .tile_drain (tile_drain[2])
  );

  sse_tile u_tile_2 (
    .core_clk  (core_clk),
    .ctl_reset (tile_reset[2]),
    .ctl_enable(tile_enable[2]),
    .ctl_step  (tile_step[2]),
    .ctl_first (tile_first[2]),
    .ctl_last  (tile_last[2]),
    .ctl_rows  (tile_rows[2]),
    .img_data  (tile_image[2]),
    .txt_data  (tile_text[2]),
    .ctl_drain (tile_drain[2]),
    .res_valid (res_valid[2]),
    .res_sum   (res_sum[2]),
    .res_nan   (res_nan[2]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[5:4]),
    .scan_out  (scan_out[5:4])
  );

  sse_tile_port u_tile_port_3 (
    .clk        (core_clk),
    .reset      (core_reset),
    .test_mode  (test_mode),
    .feed_enable(feed_enable),
    .image      (image_chunk[0][3]),
    .text       (column_text[3]),
    .step       (column_step[3]),
    .first      (column_first[3]),
    .last       (column_last[3]),
    .rows       (column_rows[3]),
    .enable     (column_enable[3]),
    .drain      (drain_request[3]),
    .tile_reset (tile_reset[3]),
    .tile_enable(tile_enable[3]),
    .tile_step  (tile_step[3]),
    .tile_first (tile_first[3]),
    .tile_last  (tile_last[3]),
    .tile_rows  (tile_rows[3]),
    .tile_image (tile_image[3]),
    .tile_text  (tile_text[3]),
    .tile_drain (tile_drain[3])
  );

  sse_tile u_tile_3 (
    .core_clk  (core_clk),
    .ctl_reset (tile_reset[3]),
    .ctl_enable(tile_enable[3]),
    .ctl_step  (tile_step[3]),
    .ctl_first (tile_first[3]),
    .ctl_last  (tile_last[3]),
    .ctl_rows  (tile_rows[3]),
    .img_data  (tile_image[3]),
    .txt_data  (tile_text[3]),
    .ctl_drain (tile_drain[3]),
    .res_valid (res_valid[3]),
    .res_sum   (res_sum[3]),
    .res_nan   (res_nan[3]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[7:6]),
    .scan_out  (scan_out[7:6])
  );

  sse_tile_port u_tile_port_4 (
    .clk        (core_clk),
    .reset      (core_reset),
    .test_mode  (test_mode),
    .feed_enable(feed_enable),
    .image      (image_chunk[1][0]),
    .text       (column_text[0]),
    .step       (column_step[0]),
    .first      (column_first[0]),
    .last       (column_last[0]),
    .rows       (column_rows[0]),
    .enable     (column_enable[0]),
    .drain      (drain_request[4]),
    .tile_reset (tile_reset[4]),
    .tile_enable(tile_enable[4]),
    .tile_step  (tile_step[4]),
    .tile_first (tile_first[4]),
    .tile_last  (tile_last[4]),
    .tile_rows  (tile_rows[4]),
    .tile_image (tile_image[4]),
    .tile_text  (tile_text[4]),
    .tile_drain (tile_drain[4])
  );

  sse_tile u_tile_4 (
    .core_clk  (core_clk),
    .ctl_reset (tile_reset[4]),
    .ctl_enable(tile_enable[4]),
    .ctl_step  (tile_step[4]),
    .ctl_first (tile_first[4]),
    .ctl_last  (tile_last[4]),
    .ctl_rows  (tile_rows[4]),
    .img_data  (tile_image[4]),
    .txt_data  (tile_text[4]),
    .ctl_drain (tile_drain[4]),
    .res_valid (res_valid[4]),
    .res_sum   (res_sum[4]),
    .res_nan   (res_nan[4]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[9:8]),
    .scan_out  (scan_out[9:8])
  );

  sse_tile_port u_tile_port_5 (
    .clk        (core_clk),
    .reset      (core_reset),
    .test_mode  (test_mode),
    .feed_enable(feed_enable),
    .image      (image_chunk[1][1]),
    .text       (column_text[1]),
    .step       (column_step[1]),
    .first      (column_first[1]),
    .last       (column_last[1]),
    .rows       (column_rows[1]),
    .enable     (column_enable[1]),
    .drain      (drain_request[5]),
    .tile_reset (tile_reset[5]),
    .tile_enable(tile_enable[5]),
    .tile_step  (tile_step[5]),
    .tile_first (tile_first[5]),
    .tile_last  (tile_last[5]),
    .tile_rows  (tile_rows[5]),
    .tile_image (tile_image[5]),
    .tile_text  (tile_text[5]),
    .tile_drain (tile_drain[5])
  );

  sse_tile u_tile_5 (
    .core_clk  (core_clk),
    .ctl_reset (tile_reset[5]),
    .ctl_enable(tile_enable[5]),
    .ctl_step  (tile_step[5]),
    .ctl_first (tile_first[5]),
    .ctl_last  (tile_last[5]),
    .ctl_rows  (tile_rows[5]),
    .img_data  (tile_image[5]),
    .txt_data  (tile_text[5]),
    .ctl_drain (tile_drain[5]),
    .res_valid (res_valid[5]),
    .res_sum   (res_sum[5]),
    .res_nan   (res_nan[5]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[11:10]),
    .scan_out  (scan_out[11:10])
  );

  sse_tile_port u_tile_port_6 (
    .clk        (core_clk),
    .reset      (core_reset),
    .test_mode  (test_mode),
    .feed_enable(feed_enable),
    .image      (image_chunk[1][2]),
    .text       (column_text[2]),
    .step       (column_step[2]),
    .first      (column_first[2]),
    .last       (column_last[2]),
    .rows       (column_rows[2]),
    .enable     (column_enable[2]),
    .drain      (drain_request[6]),
    .tile_reset (tile_reset[6]),
    .tile_enable(tile_enable[6]),
    .tile_step  (tile_step[6]),
    .tile_first (tile_first[6]),
    .tile_last  (tile_last[6]),
    .tile_rows  (tile_rows[6]),
    .tile_image (tile_image[6]),
    .tile_text  (tile_text[6]),
    .tile_drain (tile_drain[6])
  );

  sse_tile u_tile_6 (
    .core_clk  (core_clk),
    .ctl_reset (tile_reset[6]),
    .ctl_enable(tile_enable[6]),
    .ctl_step  (tile_step[6]),
    .ctl_first (tile_first[6]),
    .ctl_last  (tile_last[6]),
    .ctl_rows  (tile_rows[6]),
    .img_data  (tile_image[6]),
    .txt_data  (tile_text[6]),
    .ctl_drain (tile_drain[6]),
    .res_valid (res_valid[6]),
    .res_sum   (res_sum[6]),
    .res_nan   (res_nan[6]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[13:12]),
    .scan_out  (scan_out[13:12])
  );

  sse_tile_port u_tile_port_7 (
    .clk        (core_clk),
    .reset      (core_reset),
    .test_mode  (test_mode),
    .feed_enable(feed_enable),
    .image      (image_chunk[1][3]),
    .text       (column_text[3]),
    .step       (column_step[3]),
    .first      (column_first[3]),
    .last       (column_last[3]),
    .rows       (column_rows[3]),
    .enable     (column_enable[3]),
    .drain      (drain_request[7]),
    .tile_reset (tile_reset[7]),
    .tile_enable(tile_enable[7]),
    .tile_step  (tile_step[7]),
    .tile_first (tile_first[7]),
    .tile_last  (tile_last[7]),
    .tile_rows  (tile_rows[7]),
    .tile_image (tile_image[7]),
    .tile_text  (tile_text[7]),
    .tile_drain (tile_drain[7])
  );

  sse_tile u_tile_7 (
    .core_clk  (core_clk),
    .ctl_reset (tile_reset[7]),
    .ctl_enable(tile_enable[7]),
    .ctl_step  (tile_step[7]),
    .ctl_first (tile_first[7]),
    .ctl_last  (tile_last[7]),
    .ctl_rows  (tile_rows[7]),
    .img_data  (tile_image[7]),
    .txt_data  (tile_text[7]),
    .ctl_drain (tile_drain[7]),
    .res_valid (res_valid[7]),
    .res_sum   (res_sum[7]),
    .res_nan   (res_nan[7]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[15:14]),
    .scan_out  (scan_out[15:14])
  );

  // Drain
  logic                 element_valid;
  logic                 element_ready;
  logic [SUM_WIDTH-1:0] element_sum;
  logic                 element_nan;
  logic                 element_label;
  logic                 element_last;
  logic [7:0]           element_block_id;

  sse_drain #(
    .START_DELAY(DRAIN_START_DELAY)
  ) u_drain (
    .clk             (core_clk),
    .reset           (core_reset),
    .test_mode       (test_mode),
    .own_block       (cfg_own_block),
    .pass_valid      (pass_valid),
    .pass_rows       (pass_rows),
    .pass_block_id   (pass_block_id),
    .pass_group      (pass_group),
    .pass_row_base   (pass_row_base),
    .pass_block_last (pass_block_last),
    .drain_done      (drain_done),
    .drain_request   (drain_request),
    .res_valid       (res_valid),
    .res_sum         (res_sum),
    .res_nan         (res_nan),
    .element_valid   (element_valid),
    .element_ready   (element_ready),
    .element_sum     (element_sum),
    .element_nan     (element_nan),
    .element_label   (element_label),
    .element_last    (element_last),
    .element_block_id(element_block_id),
    .nan_pushed      (nan_pushed)
  );

  // Epilogue
  logic         result_valid;
  logic         result_first;
  logic         result_last;
  logic [127:0] result_data;
  logic         result_ready;

  sse_epilogue u_epilogue (
    .clk        (core_clk),
    .reset      (core_reset),
    .test_mode  (test_mode),
    .in_valid   (element_valid),
    .in_ready   (element_ready),
    .in_sum     (element_sum),
    .in_nan     (element_nan),
    .in_label   (element_label),
    .in_last    (element_last),
    .in_block_id(element_block_id),
    .temperature(cfg_temperature),
    .bias       (cfg_bias),
    .beat_valid (result_valid),
    .beat_first (result_first),
    .beat_last  (result_last),
    .beat_data  (result_data),
    .beat_ready (result_ready),
    .busy       (epilogue_busy)
  );

  assign result_sent = result_valid && result_ready && result_last;

  // Status beat. The counters and configuration are registered on their way east to the result
  // path, so a status beat carries the values of the cycle before it enters the crossing.
  typedef struct packed {
    logic [7:0]           blocks_to_forward;
    logic [7:0]           blocks_to_score;
    logic [7:0]           own_block;
    logic [DIM_WIDTH-1:0] dim;
    logic [7:0]           format_errors;
    logic [7:0]           start_rejects;
    logic [7:0]           xin_drops;
    logic [7:0]           write_rejects;
    logic [7:0]           unknown_opcodes;
    logic [7:0]           config_rejects;
    logic                 nan_seen;
    logic                 run_active;
    logic [7:0]           blocks_forwarded;
    logic [7:0]           blocks_received;
    logic [7:0]           blocks_scored;
  } status_fields_t;

  status_fields_t status_fields;
  logic [127:0]   status_beat;

  always_ff @(posedge core_clk) begin
    status_fields.blocks_to_forward <= cfg_blocks_to_forward;
    status_fields.blocks_to_score <= cfg_blocks_to_score;
    status_fields.own_block <= cfg_own_block;
    status_fields.dim <= cfg_dim;
    status_fields.format_errors <= format_errors;
    status_fields.start_rejects <= start_rejects;
    status_fields.xin_drops <= xin_drops;
    status_fields.write_rejects <= write_rejects;
    status_fields.unknown_opcodes <= unknown_opcodes;
    status_fields.config_rejects <= config_rejects;
    status_fields.nan_seen <= nan_seen;
    status_fields.run_active <= run_active;
    status_fields.blocks_forwarded <= blocks_forwarded;
    status_fields.blocks_received <= blocks_received;
    status_fields.blocks_scored <= blocks_scored;
  end

  assign status_beat = {
    RESULT_STATUS,
    status_fields.blocks_to_forward,
    status_fields.blocks_to_score,
    status_fields.own_block,
    6'd0,
    status_fields.dim,
    status_fields.format_errors,
    status_fields.start_rejects,
    status_fields.xin_drops,
    status_fields.write_rejects,
    status_fields.unknown_opcodes,
    status_fields.config_rejects,
    6'd0,
    status_fields.nan_seen,
    status_fields.run_active,
    status_fields.blocks_forwarded,
    status_fields.blocks_received,
    status_fields.blocks_scored
  };

  // Fabric results
  sse_fabric_result u_result (
    .core_clk      (core_clk),
    .fab_clk       (fab_clk),
    .core_reset    (core_reset),
    .fab_reset     (fab_reset),
    .fab_open      (result_open),
    .test_mode     (test_mode),
    .beat_valid    (result_valid),
    .beat_first    (result_first),
    .beat_last     (result_last),
    .beat_data     (result_data),
    .beat_ready    (result_ready),
    .status_request(status_request),
    .status_taken  (status_taken),
    .status_beat   (status_beat),
    .fres_valid    (fres_valid),
    .fres_first    (fres_first),
    .fres_last     (fres_last),
    .fres_data     (fres_data),
    .fres_ready    (fres_ready)
  );

endmodule
