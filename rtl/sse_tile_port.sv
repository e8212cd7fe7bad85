// Registers that drive one tile's inputs, placed next to the tile
module sse_tile_port
  import sse_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  test_mode,
  input  logic                  feed_enable,

  input  logic [63:0]           image,
  input  logic [TEXT_WIDTH-1:0] text,
  input  logic                  step,
  input  logic                  first,
  input  logic                  last,
  input  logic [TEXT_ROWS-1:0]  rows,
  input  logic                  enable,
  input  logic                  drain,

  output logic                  tile_reset,
  output logic                  tile_enable,
  output logic                  tile_step,
  output logic                  tile_first,
  output logic                  tile_last,
  output logic [TEXT_ROWS-1:0]  tile_rows,
  output logic [63:0]           tile_image,
  output logic [TEXT_WIDTH-1:0] tile_text,
  output logic                  tile_drain
);

  always_ff @(posedge clk) begin
    tile_reset <= reset;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      tile_enable <= 1'b0;
      tile_step <= 1'b0;
      tile_first <= 1'b0;
      tile_last <= 1'b0;
      tile_rows <= '0;
      tile_drain <= 1'b0;
    end else begin
      tile_enable <= enable;
      tile_step <= step;
      tile_first <= first;
      tile_last <= last;
      tile_rows <= rows;
      tile_drain <= drain;
    end
  end

  // Operands on the feeder clock
  logic feed_clk;

  sse_clock_gate u_feed_gate (
    .clk        (clk),
    .enable     (feed_enable || reset),
    .test_enable(test_mode),
    .gated_clk  (feed_clk)
  );

  always_ff @(posedge feed_clk) begin
    tile_image <= image;
    tile_text <= text;
  end

endmodule
