// One FP32 accumulator of the epilogue: four interleaved partial sums around a three-stage adder.
// Element n adds into partial n mod 4. The adder's result is written back three cycles after issue, so a
// partial is ready again four cycles after it was read, in time for element n + 4 at full rate. At block end
// the epilogue issues P0 + P1 into P0, P2 + P3 into P2 and then P0 + P2, whose result appears on total.
module sse_epilogue_accumulator (
  input  logic        clk,
  input  logic        reset,
  input  logic        add_low_pair,
  input  logic        add_high_pair,
  input  logic        add_pairs,
  input  logic [1:0]  index,
  input  logic [31:0] addend,
  input  logic        write,
  input  logic [1:0]  write_index,
  input  logic        clear,
  output logic [31:0] total
);

  logic [31:0] partial [4];
  logic [31:0] operand_a;
  logic [31:0] operand_b;

  // Operands
  always_comb begin
    if (add_low_pair) begin
      operand_a = partial[0];
      operand_b = partial[1];
    end else if (add_high_pair) begin
      operand_a = partial[2];
      operand_b = partial[3];
    end else if (add_pairs) begin
      operand_a = partial[0];
      operand_b = partial[2];
    end else begin
      operand_a = partial[index];
      operand_b = addend;
    end
  end

  sse_fp32_add u_add (
    .clk(clk),
    .a  (operand_a),
    .b  (operand_b),
    .y  (total)
  );

  // Partial sums start at +0
  always_ff @(posedge clk) begin
    if (reset || clear) begin
      for (int i = 0; i < 4; i++) begin
        partial[i] <= 32'd0;
      end
    end else if (write) begin
      partial[write_index] <= total;
    end
  end

endmodule
