// Step sequencing of the tile, on the gated clock.
// The write side counts the steps of each period into the register file and flips the half at the
// end of every period. The read side replays the same steps exactly four cycles later, so reads
// never depend on pauses between periods, and from there a valid bit per text column walks down
// the unit pipeline with the pass's first and last flags.
module sse_tile_sequencer
  import sse_pkg::*;
#(
  parameter int IMAGE_ADDRESS_WIDTH = $clog2(2 * IMAGE_ROWS * 4),
  parameter int TEXT_ADDRESS_WIDTH = $clog2(2 * TEXT_ROWS * 4)
) (
  input  logic                                          clk,
  input  logic                                          reset,

  // Port registers
  input  logic                                          step,
  input  logic                                          first,
  input  logic                                          last,
  input  logic [TEXT_ROWS-1:0]                          rows,

  // Register file writes
  output logic                                          image_write,
  output logic                                          write_half,
  output logic [1:0]                                    write_phase,
  output logic [TEXT_ROWS-1:0]                          text_write,

  // Register file reads
  output logic                                          address_load,
  output logic [IMAGE_ROWS-1:0][IMAGE_ADDRESS_WIDTH-1:0] image_address,
  output logic [TEXT_ROWS-1:0][TEXT_ADDRESS_WIDTH-1:0]   text_address,
  output logic                                          image_operand_load,
  output logic [TEXT_ROWS-1:0]                          text_operand_load,

  // Unit pipeline, per text column
  output logic [TEXT_ROWS-1:0]                          product_load,
  output logic [TEXT_ROWS-1:0]                          align_load,
  output logic [TEXT_ROWS-1:0]                          sum_load,
  output logic                                          sum_first,
  output logic                                          sum_last
);

  // Write phase and half
  logic period_start;

  assign period_start = step && (write_phase == 2'd0);

  always_ff @(posedge clk) begin
    if (reset) begin
      write_phase <= 2'd0;
      write_half <= 1'b0;
    end else if (step) begin
      write_phase <= write_phase + 2'd1;
      if (write_phase == 2'd3) begin
        write_half <= !write_half;
      end
    end
  end

  // Pass flags
  logic                 pass_start;
  logic [TEXT_ROWS-1:0] pass_rows;
  logic                 period_last;
  logic [TEXT_ROWS-1:0] present;
  logic                 element_first;
  logic                 element_last;

  assign pass_start = period_start && first;

  always_ff @(posedge clk) begin
    if (pass_start) begin
      pass_rows <= rows;
    end
    if (period_start) begin
      period_last <= last;
    end
  end

  assign present = pass_start ? rows : pass_rows;
  assign element_first = pass_start;
  assign element_last = (write_phase == 2'd3) && period_last;

  // Register file writes
  assign image_write = step;

  for (genvar row = 0; row < TEXT_ROWS; row++) begin : g_text_write
    localparam logic [1:0] PHASE = 2'(row / TEXT_LANES);

    assign text_write[row] = step && present[row] && (write_phase == PHASE);
  end

  // Read side
  // Three delay stages and the address register put every read exactly four cycles after the
  // write of the same phase, so a period is read while the next one fills the other half.
  localparam int DELAY = 3;

  logic [DELAY-1:0][TEXT_ROWS-1:0] delay_valid;
  logic [DELAY-1:0]                delay_half;
  logic [DELAY-1:0][1:0]           delay_phase;
  logic [DELAY-1:0]                delay_first;
  logic [DELAY-1:0]                delay_last;

  always_ff @(posedge clk) begin
    if (reset) begin
      delay_valid <= '0;
    end else begin
      delay_valid[0] <= step ? present : '0;
      for (int stage = 1; stage < DELAY; stage++) begin
        delay_valid[stage] <= delay_valid[stage-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (step) begin
      delay_half[0] <= write_half;
      delay_phase[0] <= write_phase;
      delay_first[0] <= element_first;
      delay_last[0] <= element_last;
    end
    for (int stage = 1; stage < DELAY; stage++) begin
      if (|delay_valid[stage-1]) begin
        delay_half[stage] <= delay_half[stage-1];
        delay_phase[stage] <= delay_phase[stage-1];
        delay_first[stage] <= delay_first[stage-1];
        delay_last[stage] <= delay_last[stage-1];
      end
    end
  end

  // Read addresses, four slots per entry
  logic                           read_half;
  logic [1:0]                     read_phase;
  logic [IMAGE_ADDRESS_WIDTH-1:0] image_base;
  logic [TEXT_ADDRESS_WIDTH-1:0]  text_base;

  assign read_half = delay_half[DELAY-1];
  assign read_phase = delay_phase[DELAY-1];
  assign address_load = |delay_valid[DELAY-1];

  assign image_base = read_half ? IMAGE_ADDRESS_WIDTH'(4 * IMAGE_ROWS) : '0;
  assign text_base = read_half ? TEXT_ADDRESS_WIDTH'(4 * TEXT_ROWS) : '0;

  for (genvar row = 0; row < IMAGE_ROWS; row++) begin : g_image_address
    assign image_address[row] = image_base + IMAGE_ADDRESS_WIDTH'(4 * row) + IMAGE_ADDRESS_WIDTH'(read_phase);
  end

  for (genvar row = 0; row < TEXT_ROWS; row++) begin : g_text_address
    assign text_address[row] = text_base + TEXT_ADDRESS_WIDTH'(4 * row) + TEXT_ADDRESS_WIDTH'(read_phase);
  end

  // Unit pipeline
  // Valid bits for the address registers (read), operand registers, products (M) and pair
  // sums (A). Each drives the load of the next stage.
  logic [TEXT_ROWS-1:0] read_valid;
  logic [TEXT_ROWS-1:0] operand_valid;
  logic [TEXT_ROWS-1:0] product_valid;
  logic [TEXT_ROWS-1:0] sum_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid <= '0;
      operand_valid <= '0;
      product_valid <= '0;
      sum_valid <= '0;
    end else begin
      read_valid <= delay_valid[DELAY-1];
      operand_valid <= read_valid;
      product_valid <= operand_valid;
      sum_valid <= product_valid;
    end
  end

  logic read_first;
  logic read_last;
  logic operand_first;
  logic operand_last;
  logic product_first;
  logic product_last;

  always_ff @(posedge clk) begin
    if (address_load) begin
      read_first <= delay_first[DELAY-1];
      read_last <= delay_last[DELAY-1];
    end
    if (|read_valid) begin
      operand_first <= read_first;
      operand_last <= read_last;
    end
    if (|operand_valid) begin
      product_first <= operand_first;
      product_last <= operand_last;
    end
    if (|product_valid) begin
      sum_first <= product_first;
      sum_last <= product_last;
    end
  end

  assign image_operand_load = |read_valid;
  assign text_operand_load = read_valid;
  assign product_load = operand_valid;
  assign align_load = product_valid;
  assign sum_load = sum_valid;

endmodule
