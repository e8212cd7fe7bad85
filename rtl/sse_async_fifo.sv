// Asynchronous FIFO between two clock domains. Each side keeps a binary pointer for its own use and a Gray copy
// that the other side samples through synchronizers, so a sample taken while the pointer moves reads as the old or
// the new position. The write side registers its full flag and the read side holds the head entry in an output
// register, so write_ready and read_valid both come straight from flops. Each storage entry has its own clock gate
// on the write clock, which opens only for a write into it. Both sides must be reset together.
module sse_async_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 16
) (
  input  logic             test_mode,

  input  logic             write_clk,
  input  logic             write_reset,
  input  logic             write_valid,
  output logic             write_ready,
  input  logic [WIDTH-1:0] write_data,

  input  logic             read_clk,
  input  logic             read_reset,
  output logic             read_valid,
  input  logic             read_ready,
  output logic [WIDTH-1:0] read_data
);

  localparam int ADDRESS_WIDTH = $clog2(DEPTH);
  localparam int POINTER_WIDTH = ADDRESS_WIDTH + 1;

  // Full when the write pointer is one lap ahead: the top two Gray bits differ, the rest match
  localparam logic [POINTER_WIDTH-1:0] LAP = {2'b11, {(POINTER_WIDTH - 2){1'b0}}};

  logic [WIDTH-1:0] storage [DEPTH];
  logic [DEPTH-1:0] entry_write;

  logic [POINTER_WIDTH-1:0] write_binary;
  logic [POINTER_WIDTH-1:0] write_binary_next;
  logic [POINTER_WIDTH-1:0] write_gray;
  logic [POINTER_WIDTH-1:0] write_gray_next;
  logic [POINTER_WIDTH-1:0] read_gray_at_write;
  logic                     write_full;
  logic                     push;

  logic [POINTER_WIDTH-1:0] read_binary;
  logic [POINTER_WIDTH-1:0] read_binary_next;
  logic [POINTER_WIDTH-1:0] read_gray;
  logic [POINTER_WIDTH-1:0] read_gray_next;
  logic [POINTER_WIDTH-1:0] write_gray_at_read;
  logic                     empty;
  logic                     load;

  // Write side
  assign write_ready = !write_full;
  assign push = write_valid && !write_full;
  assign write_binary_next = write_binary + POINTER_WIDTH'(push);
  assign write_gray_next = write_binary_next ^ (write_binary_next >> 1);

  always_ff @(posedge write_clk) begin
    if (write_reset) begin
      write_binary <= '0;
      write_gray <= '0;
      write_full <= 1'b1;
    end else begin
      write_binary <= write_binary_next;
      write_gray <= write_gray_next;
      write_full <= write_gray_next == (read_gray_at_write ^ LAP);
    end
  end

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] held;

    assign entry_write[entry] = push && (write_binary[ADDRESS_WIDTH-1:0] == ADDRESS_WIDTH'(entry));

    sse_clock_gate u_entry_gate (
      .clk        (write_clk),
      .enable     (entry_write[entry] || write_reset),
      .test_enable(test_mode),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      held <= write_data;
    end

    assign storage[entry] = held;
  end

  // Pointer crossings
  for (genvar bit_index = 0; bit_index < POINTER_WIDTH; bit_index++) begin : g_pointer_sync
    sse_sync u_read_to_write (
      .clk(write_clk),
      .d  (read_gray[bit_index]),
      .q  (read_gray_at_write[bit_index])
    );

    sse_sync u_write_to_read (
      .clk(read_clk),
      .d  (write_gray[bit_index]),
      .q  (write_gray_at_read[bit_index])
    );
  end

  // Read side
  assign empty = read_gray == write_gray_at_read;
  assign load = !empty && (!read_valid || read_ready);
  assign read_binary_next = read_binary + POINTER_WIDTH'(load);
  assign read_gray_next = read_binary_next ^ (read_binary_next >> 1);

  always_ff @(posedge read_clk) begin
    if (read_reset) begin
      read_binary <= '0;
      read_gray <= '0;
      read_valid <= 1'b0;
    end else begin
      read_binary <= read_binary_next;
      read_gray <= read_gray_next;
      if (!read_valid || read_ready) begin
        read_valid <= !empty;
      end
    end
  end

  always_ff @(posedge read_clk) begin
    if (load) begin
      read_data <= storage[read_binary[ADDRESS_WIDTH-1:0]];
    end
  end

endmodule
