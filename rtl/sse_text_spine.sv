// Text broadcast along the central strip, one register per tile column. Column q sees the text
// chunks and tile controls q cycles after column 0, which matches the image rotation. Each
// buffer's text passes an entry register first, because buffer B sits at the far end of the band
// from column 0.
module sse_text_spine
  import sse_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  test_mode,
  input  logic                  feed_enable,

  input  logic [TEXT_WIDTH-1:0] text_a,
  input  logic [TEXT_WIDTH-1:0] text_b,
  input  logic                  step,
  input  logic                  first,
  input  logic                  last,
  input  logic [TEXT_ROWS-1:0]  rows,
  input  logic                  enable,

  output logic [TEXT_WIDTH-1:0] column_text [4],
  output logic                  column_step [4],
  output logic                  column_first [4],
  output logic                  column_last [4],
  output logic [TEXT_ROWS-1:0]  column_rows [4],
  output logic                  column_enable [4]
);

  logic feed_clk;

  sse_clock_gate u_feed_gate (
    .clk        (clk),
    .enable     (feed_enable || reset),
    .test_enable(test_mode),
    .gated_clk  (feed_clk)
  );

  // Text chunks, nonzero only from the buffer being fed
  logic [TEXT_WIDTH-1:0] entry_a;
  logic [TEXT_WIDTH-1:0] entry_b;

  always_ff @(posedge feed_clk) begin
    entry_a <= text_a;
    entry_b <= text_b;
  end

  always_ff @(posedge feed_clk) begin
    column_text[0] <= entry_a | entry_b;
    for (int q = 1; q < 4; q++) begin
      column_text[q] <= column_text[q-1];
    end
  end

  // Tile controls
  always_ff @(posedge clk) begin
    if (reset) begin
      for (int q = 0; q < 4; q++) begin
        column_step[q] <= 1'b0;
        column_first[q] <= 1'b0;
        column_last[q] <= 1'b0;
        column_rows[q] <= '0;
        column_enable[q] <= 1'b0;
      end
    end else begin
      column_step[0] <= step;
      column_first[0] <= first;
      column_last[0] <= last;
      column_rows[0] <= rows;
      column_enable[0] <= enable;
      for (int q = 1; q < 4; q++) begin
        column_step[q] <= column_step[q-1];
        column_first[q] <= column_first[q-1];
        column_last[q] <= column_last[q-1];
        column_rows[q] <= column_rows[q-1];
        column_enable[q] <= column_enable[q-1];
      end
    end
  end

endmodule
