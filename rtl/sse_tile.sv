// Hardened tile of 4 x TEXT_ROWS dot-product units with their operand register file.
// Everything behind the root clock gate runs only while the top enables the tile or holds it in
// reset. The ungated branch keeps the gate's enable, the reset and the drain, which hands out the
// shadow sums of the last finished pass one per request, in unit order, skipping absent text rows.
module sse_tile
  import sse_pkg::*;
(
  input  logic                  core_clk,
  input  logic                  ctl_reset,
  input  logic                  ctl_enable,
  input  logic                  ctl_step,
  input  logic                  ctl_first,
  input  logic                  ctl_last,
  input  logic [TEXT_ROWS-1:0]  ctl_rows,
  input  logic [63:0]           img_data,
  input  logic [TEXT_WIDTH-1:0] txt_data,
  input  logic                  ctl_drain,
  output logic                  res_valid,
  output logic [SUM_WIDTH-1:0]  res_sum,
  output logic                  res_nan,
  input  logic                  scan_en,
  input  logic                  test_mode,
  input  logic [1:0]            scan_in,
  output logic [1:0]            scan_out
);

  localparam int IMAGE_ADDRESS_WIDTH = $clog2(2 * IMAGE_ROWS * 4);
  localparam int TEXT_ADDRESS_WIDTH = $clog2(2 * TEXT_ROWS * 4);

  // Scan chains are stitched after placement
  assign scan_out = 2'b00;

  logic unused_scan;

  assign unused_scan = scan_en ^ (^scan_in);

  // Ungated port registers
  logic reset_q;
  logic enable_q;
  logic drain_q;

  always_ff @(posedge core_clk) begin
    reset_q <= ctl_reset;
    enable_q <= ctl_enable;
    drain_q <= ctl_drain;
  end

  // Root clock gate
  // The gate is forced open while reset is held so that the reset reaches every gated register.
  logic gate_open;
  logic gate_enable;
  logic gated_clk;

  always_ff @(posedge core_clk) begin
    gate_open <= enable_q;
  end

  assign gate_enable = gate_open || reset_q;

  sse_clock_gate u_root_gate (
    .clk        (core_clk),
    .enable     (gate_enable),
    .test_enable(test_mode),
    .gated_clk  (gated_clk)
  );

  // Gated port registers
  logic                  step_q;
  logic                  first_q;
  logic                  last_q;
  logic [TEXT_ROWS-1:0]  rows_q;
  logic [63:0]           image_q;
  logic [TEXT_WIDTH-1:0] text_q;

  always_ff @(posedge gated_clk) begin
    step_q <= ctl_step;
  end

  always_ff @(posedge gated_clk) begin
    if (ctl_step) begin
      first_q <= ctl_first;
      last_q <= ctl_last;
      rows_q <= ctl_rows;
      image_q <= img_data;
      text_q <= txt_data;
    end
  end

  // Sequencer
  logic                                          image_write;
  logic                                          write_half;
  logic [1:0]                                    write_phase;
  logic [TEXT_ROWS-1:0]                          text_write;
  logic                                          address_load;
  logic [IMAGE_ROWS-1:0][IMAGE_ADDRESS_WIDTH-1:0] image_address;
  logic [TEXT_ROWS-1:0][TEXT_ADDRESS_WIDTH-1:0]   text_address;
  logic                                          image_operand_load;
  logic [TEXT_ROWS-1:0]                          text_operand_load;
  logic [TEXT_ROWS-1:0]                          product_load;
  logic [TEXT_ROWS-1:0]                          align_load;
  logic [TEXT_ROWS-1:0]                          sum_load;
  logic                                          sum_first;
  logic                                          sum_last;

  sse_tile_sequencer #(
    .IMAGE_ADDRESS_WIDTH(IMAGE_ADDRESS_WIDTH),
    .TEXT_ADDRESS_WIDTH (TEXT_ADDRESS_WIDTH)
  ) u_sequencer (
    .clk               (gated_clk),
    .reset             (reset_q),
    .step              (step_q),
    .first             (first_q),
    .last              (last_q),
    .rows              (rows_q),
    .image_write       (image_write),
    .write_half        (write_half),
    .write_phase       (write_phase),
    .text_write        (text_write),
    .address_load      (address_load),
    .image_address     (image_address),
    .text_address      (text_address),
    .image_operand_load(image_operand_load),
    .text_operand_load (text_operand_load),
    .product_load      (product_load),
    .align_load        (align_load),
    .sum_load          (sum_load),
    .sum_first         (sum_first),
    .sum_last          (sum_last)
  );

  // Operand register file
  logic [IMAGE_ROWS-1:0][15:0] image_operand;
  logic [TEXT_ROWS-1:0][15:0]  text_operand;

  sse_operand_rf #(
    .IMAGE_ADDRESS_WIDTH(IMAGE_ADDRESS_WIDTH),
    .TEXT_ADDRESS_WIDTH (TEXT_ADDRESS_WIDTH)
  ) u_operand_rf (
    .clk               (gated_clk),
    .image_write       (image_write),
    .write_half        (write_half),
    .write_phase       (write_phase),
    .image_data        (image_q),
    .text_write        (text_write),
    .text_data         (text_q),
    .address_load      (address_load),
    .image_address     (image_address),
    .text_address      (text_address),
    .image_operand_load(image_operand_load),
    .text_operand_load (text_operand_load),
    .image_operand     (image_operand),
    .text_operand      (text_operand)
  );

  // Dot-product units, unit = row x TEXT_ROWS + column
  logic [UNITS-1:0][SUM_WIDTH-1:0] shadow_sum;
  logic [UNITS-1:0]                shadow_nan;

  for (genvar row = 0; row < IMAGE_ROWS; row++) begin : g_row
    for (genvar column = 0; column < TEXT_ROWS; column++) begin : g_column
      sse_dot_unit u_unit (
        .clk          (gated_clk),
        .image_operand(image_operand[row]),
        .text_operand (text_operand[column]),
        .product_load (product_load[column]),
        .align_load   (align_load[column]),
        .sum_load     (sum_load[column]),
        .sum_first    (sum_first),
        .sum_last     (sum_last),
        .shadow_sum   (shadow_sum[row*TEXT_ROWS+column]),
        .shadow_nan   (shadow_nan[row*TEXT_ROWS+column])
      );
    end
  end

  // Units loaded at a pass end
  // The drain is ungated, so it takes the pass end only on a cycle in which the gated clock
  // really ticks. Otherwise a closed gate would hold the strobe and reload the drain.
  logic             pass_end;
  logic [UNITS-1:0] pass_units;

  assign pass_end = (|sum_load) && sum_last && gate_enable;

  for (genvar unit = 0; unit < UNITS; unit++) begin : g_pass_unit
    assign pass_units[unit] = sum_load[unit % TEXT_ROWS];
  end

  // Drain
  logic [UNITS-1:0] pending;
  logic [UNITS-1:0] next_unit;
  logic             drain_take;

  assign next_unit = pending & (~pending + UNITS'(1));
  assign drain_take = drain_q && (|pending);

  always_ff @(posedge core_clk) begin
    if (reset_q) begin
      pending <= '0;
    end else if (pass_end) begin
      pending <= pass_units;
    end else if (drain_take) begin
      pending <= pending & ~next_unit;
    end
  end

  logic [SUM_WIDTH-1:0] drain_sum;
  logic                 drain_nan;

  always_comb begin
    drain_sum = '0;
    drain_nan = 1'b0;
    for (int unit = 0; unit < UNITS; unit++) begin
      drain_sum = drain_sum | (next_unit[unit] ? shadow_sum[unit] : '0);
      drain_nan = drain_nan | (next_unit[unit] && shadow_nan[unit]);
    end
  end

  // Result port registers
  always_ff @(posedge core_clk) begin
    if (reset_q) begin
      res_valid <= 1'b0;
      res_sum <= '0;
      res_nan <= 1'b0;
    end else begin
      res_valid <= drain_take;
      if (drain_take) begin
        res_sum <= drain_sum;
        res_nan <= drain_nan;
      end
    end
  end

endmodule
