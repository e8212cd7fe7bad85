// Queue of result beats between the epilogue and the result path
module sse_epilogue_queue #(
  parameter int DEPTH = 6,
  parameter int WIDTH = 130
) (
  input  logic             clk,
  input  logic             reset,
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

  always_ff @(posedge clk) begin
    if (push) begin
      entry[write_pointer] <= push_data;
    end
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
