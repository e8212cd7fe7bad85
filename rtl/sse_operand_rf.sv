// Operand register file of the tile, double-buffered in two halves of one period each.
// A period writes one row-major chunk per image row and text row into the half that is not being
// read. Each read port then takes one 16-bit slot a cycle through its own address register and a
// full select over its entries, so the units see the chunks column by column. The operand
// registers at the port outputs are the units' input registers.
module sse_operand_rf
  import sse_pkg::*;
#(
  parameter int IMAGE_ADDRESS_WIDTH = $clog2(2 * IMAGE_ROWS * 4),
  parameter int TEXT_ADDRESS_WIDTH = $clog2(2 * TEXT_ROWS * 4)
) (
  input  logic                                          clk,

  // Writes
  input  logic                                          image_write,
  input  logic                                          write_half,
  input  logic [1:0]                                    write_phase,
  input  logic [63:0]                                   image_data,
  input  logic [TEXT_ROWS-1:0]                          text_write,
  input  logic [TEXT_WIDTH-1:0]                         text_data,

  // Reads
  input  logic                                          address_load,
  input  logic [IMAGE_ROWS-1:0][IMAGE_ADDRESS_WIDTH-1:0] image_address,
  input  logic [TEXT_ROWS-1:0][TEXT_ADDRESS_WIDTH-1:0]   text_address,
  input  logic                                          image_operand_load,
  input  logic [TEXT_ROWS-1:0]                          text_operand_load,
  output logic [IMAGE_ROWS-1:0][15:0]                   image_operand,
  output logic [TEXT_ROWS-1:0][15:0]                    text_operand
);

  localparam int IMAGE_ENTRIES = 2 * IMAGE_ROWS;
  localparam int TEXT_ENTRIES = 2 * TEXT_ROWS;

  // Storage, four 16-bit slots per entry
  logic [IMAGE_ENTRIES-1:0][3:0][15:0] image_entry;
  logic [TEXT_ENTRIES-1:0][3:0][15:0]  text_entry;

  for (genvar entry = 0; entry < IMAGE_ENTRIES; entry++) begin : g_image_entry
    localparam logic HALF = 1'(entry / IMAGE_ROWS);
    localparam logic [1:0] ROW = 2'(entry % IMAGE_ROWS);

    logic selected;

    assign selected = image_write && (write_half == HALF) && (write_phase == ROW);

    always_ff @(posedge clk) begin
      if (selected) begin
        image_entry[entry] <= image_data;
      end
    end
  end

  for (genvar entry = 0; entry < TEXT_ENTRIES; entry++) begin : g_text_entry
    localparam logic HALF = 1'(entry / TEXT_ROWS);
    localparam int ROW = entry % TEXT_ROWS;
    localparam int LANE = ROW % TEXT_LANES;

    logic selected;

    assign selected = text_write[ROW] && (write_half == HALF);

    always_ff @(posedge clk) begin
      if (selected) begin
        text_entry[entry] <= text_data[64*LANE +: 64];
      end
    end
  end

  // Read addresses
  logic [IMAGE_ROWS-1:0][IMAGE_ADDRESS_WIDTH-1:0] image_address_q;
  logic [TEXT_ROWS-1:0][TEXT_ADDRESS_WIDTH-1:0]   text_address_q;

  always_ff @(posedge clk) begin
    if (address_load) begin
      image_address_q <= image_address;
      text_address_q <= text_address;
    end
  end

  // Slot selects and operand registers
  logic [4*IMAGE_ENTRIES-1:0][15:0] image_slot;
  logic [4*TEXT_ENTRIES-1:0][15:0]  text_slot;

  assign image_slot = image_entry;
  assign text_slot = text_entry;

  for (genvar row = 0; row < IMAGE_ROWS; row++) begin : g_image_read
    always_ff @(posedge clk) begin
      if (image_operand_load) begin
        image_operand[row] <= image_slot[image_address_q[row]];
      end
    end
  end

  for (genvar row = 0; row < TEXT_ROWS; row++) begin : g_text_read
    always_ff @(posedge clk) begin
      if (text_operand_load[row]) begin
        text_operand[row] <= text_slot[text_address_q[row]];
      end
    end
  end

endmodule
