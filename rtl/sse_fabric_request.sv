// Fabric request port: raw beats cross to the core clock and are framed and decoded there
module sse_fabric_request (
  input  logic         fab_clk,
  input  logic         core_clk,
  input  logic         fab_reset,
  input  logic         core_reset,
  input  logic         fab_open,
  input  logic         test_mode,

  input  logic         freq_valid,
  input  logic         freq_first,
  input  logic         freq_last,
  input  logic [127:0] freq_data,
  output logic         freq_ready,

  input  logic         run_active,

  output logic [9:0]   cfg_dim,
  output logic [31:0]  cfg_temperature,
  output logic [31:0]  cfg_bias,
  output logic [7:0]   cfg_own_block,
  output logic [7:0]   cfg_blocks_to_score,
  output logic [7:0]   cfg_blocks_to_forward,

  output logic         start,

  output logic         image_beat_valid,
  output logic         image_beat_half,
  output logic [9:0]   image_beat_index,
  output logic [127:0] image_beat_data,

  output logic         status_request,
  input  logic         status_taken,

  output logic [7:0]   config_rejects,
  output logic [7:0]   unknown_opcodes,
  output logic [7:0]   write_rejects,
  output logic [7:0]   start_rejects,
  output logic [7:0]   format_errors
);

  // Eight entries cover the round trip of the pointer crossings, so a packet streams at one beat per fabric cycle
  localparam int REQUEST_DEPTH = 8;

  logic         fifo_write_ready;
  logic         beat_valid;
  logic         beat_ready;
  logic         beat_first;
  logic         beat_last;
  logic [127:0] beat_data;

  // Ports closed by the reset sequence take nothing
  assign freq_ready = fab_open && fifo_write_ready;

  sse_async_fifo #(
    .WIDTH(130),
    .DEPTH(REQUEST_DEPTH)
  ) u_request_fifo (
    .test_mode  (test_mode),
    .write_clk  (fab_clk),
    .write_reset(fab_reset),
    .write_valid(freq_valid && fab_open),
    .write_ready(fifo_write_ready),
    .write_data ({freq_first, freq_last, freq_data}),
    .read_clk   (core_clk),
    .read_reset (core_reset),
    .read_valid (beat_valid),
    .read_ready (beat_ready),
    .read_data  ({beat_first, beat_last, beat_data})
  );

  sse_request_decoder u_decoder (
    .clk                  (core_clk),
    .reset                (core_reset),
    .beat_valid           (beat_valid),
    .beat_ready           (beat_ready),
    .beat_first           (beat_first),
    .beat_last            (beat_last),
    .beat_data            (beat_data),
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

endmodule
