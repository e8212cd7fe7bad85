// Fabric result port. Result packets from the epilogue and single status beats share one crossing to the fabric
// clock; a waiting status beat is let in only between result packets. A full crossing holds the epilogue. The
// status request and its answer are registered each way along the band, and the request is seen again only after
// it has been seen low.
module sse_fabric_result (
  input  logic         core_clk,
  input  logic         fab_clk,
  input  logic         core_reset,
  input  logic         fab_reset,
  input  logic         fab_open,
  input  logic         test_mode,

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

  // Eight entries cover the round trip of the pointer crossings, so results stream at one beat per fabric cycle
  localparam int RESULT_DEPTH = 8;

  logic         request_seen;
  logic         request_done;
  logic         in_packet;
  logic         packet_ended;
  logic         status_turn;
  logic         status_take;
  logic         fifo_write_ready;
  logic         fifo_write_valid;
  logic [129:0] fifo_write_data;
  logic         fifo_read_valid;

  // Status handshake, registered each way
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      request_seen <= 1'b0;
      request_done <= 1'b0;
      status_taken <= 1'b0;
    end else begin
      request_seen <= status_request;
      status_taken <= status_take;
      if (status_take) begin
        request_done <= 1'b1;
      end else if (!request_seen) begin
        request_done <= 1'b0;
      end
    end
  end

  // Status only between result packets. The status fields arrive a cycle late, so a packet's last beat is let
  // into the counters for one cycle before a status beat may follow it.
  assign status_turn = request_seen && !request_done && !in_packet;
  assign status_take = status_turn && !packet_ended && fifo_write_ready;
  assign beat_ready = fifo_write_ready && !status_turn;
  assign fifo_write_valid = status_turn ? !packet_ended : beat_valid;
  assign fifo_write_data = status_turn ? {2'b11, status_beat} : {beat_first, beat_last, beat_data};

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      in_packet <= 1'b0;
      packet_ended <= 1'b0;
    end else begin
      packet_ended <= beat_valid && beat_ready && beat_last;
      if (beat_valid && beat_ready) begin
        in_packet <= !beat_last;
      end
    end
  end

  logic read_first;
  logic read_last;

  sse_async_fifo #(
    .WIDTH(130),
    .DEPTH(RESULT_DEPTH)
  ) u_result_fifo (
    .test_mode  (test_mode),
    .write_clk  (core_clk),
    .write_reset(core_reset),
    .write_valid(fifo_write_valid),
    .write_ready(fifo_write_ready),
    .write_data (fifo_write_data),
    .read_clk   (fab_clk),
    .read_reset (fab_reset),
    .read_valid (fifo_read_valid),
    .read_ready (fres_ready && fab_open),
    .read_data  ({read_first, read_last, fres_data})
  );

  // Ports closed by the reset sequence offer nothing
  assign fres_valid = fifo_read_valid && fab_open;

  // The FIFO's words have no reset, so the framing bits are masked while nothing is offered
  assign fres_first = read_first && fres_valid;
  assign fres_last = read_last && fres_valid;

endmodule
