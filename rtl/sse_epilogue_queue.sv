// Queue of result beats between the epilogue and the result path, each entry on its own gated clock
module sse_epilogue_queue #(
  parameter int DEPTH = 6,
  parameter int WIDTH = 130
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             test_mode,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             valid,
  output logic [WIDTH-1:0] data
);

  localparam int POINTER_WIDTH = $clog2(DEPTH);
  localparam logic [POINTER_WIDTH-1:0] LAST_ENTRY = POINTER_WIDTH'(DEPTH - 1);

  logic [WIDTH-1:0]         entry [DEPTH];
  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [POINTER_WIDTH:0]   count;
  logic [POINTER_WIDTH:0]   count_next;

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] held;

    sse_clock_gate u_entry_gate (
      .clk        (clk),
      .enable     ((push && write_pointer == POINTER_WIDTH'(i)) || reset),
      .test_enable(test_mode),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      held <= push_data;
    end

    assign entry[i] = held;
  end

  assign count_next = count + (POINTER_WIDTH + 1)'(push) - (POINTER_WIDTH + 1)'(pop);

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      valid <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer == LAST_ENTRY ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer == LAST_ENTRY ? '0 : read_pointer + 1'b1;
      end
      count <= count_next;
      valid <= count_next != '0;
    end
  end

  // Read through a mux of the real entries only
  always_comb begin
    data = entry[0];
    for (int i = 1; i < DEPTH; i++) begin
      if (read_pointer == POINTER_WIDTH'(i)) begin
        data = entry[i];
      end
    end
  end

endmodule
