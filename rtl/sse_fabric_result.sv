// Fabric result port. Result packets from the epilogue and single status beats share one crossing to the fabric
// clock; a waiting status beat is let in only between result packets. A full crossing holds the epilogue.
module sse_fabric_result (
  input  logic         core_clk,
  input  logic         fab_clk,
  input  logic         core_reset,
  input  logic         fab_reset,
  input  logic         fab_open,

  input  logic         beat_valid,
  input  logic         beat_first,
  input  logic         beat_last,
  input  logic [127:0] beat_data,
  output logic         beat_ready,

  input  logic         status_request,
  output logic         status_taken,
  input  logic [127:0] status_beat,

  output logic         fres_valid,
  output logic         fres_first,
  output logic         fres_last,
  output logic [127:0] fres_data,
  input  logic         fres_ready
);

  localparam int RESULT_DEPTH = 16;

  logic         in_packet;
  logic         status_turn;
  logic         fifo_write_ready;
  logic         fifo_write_valid;
  logic [129:0] fifo_write_data;
  logic         fifo_read_valid;

  // Status only between result packets
  assign status_turn = status_request && !in_packet;
  assign status_taken = status_turn && fifo_write_ready;
  assign beat_ready = fifo_write_ready && !status_turn;
  assign fifo_write_valid = status_turn || beat_valid;
  assign fifo_write_data = status_turn ? {2'b11, status_beat} : {beat_first, beat_last, beat_data};

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      in_packet <= 1'b0;
    end else if (beat_valid && beat_ready) begin
      in_packet <= !beat_last;
    end
  end

  sse_async_fifo #(
    .WIDTH(130),
    .DEPTH(RESULT_DEPTH)
  ) u_result_fifo (
    .write_clk  (core_clk),
    .write_reset(core_reset),
    .write_valid(fifo_write_valid),
    .write_ready(fifo_write_ready),
    .write_data (fifo_write_data),
    .read_clk   (fab_clk),
    .read_reset (fab_reset),
    .read_valid (fifo_read_valid),
    .read_ready (fres_ready && fab_open),
    .read_data  ({fres_first, fres_last, fres_data})
  );

  // Ports closed by the reset sequence offer nothing
  assign fres_valid = fifo_read_valid && fab_open;

endmodule
