// Piecewise-quadratic loss and sigmoid of u, with a latency of 13 cycles.
// The first stage finds the segment k = floor(u) + 16 and looks up the leading coefficients. Each quadratic
// then runs as multiply, add, multiply, add, and the later coefficients are looked up from the delayed segment
// one cycle before they are needed. Outside [-16, 16) and for NaN the outputs are replaced after the last add.
module sse_fit_eval (
  input  logic        clk,
  input  logic [31:0] u,
  output logic [31:0] loss,
  output logic [31:0] sigmoid
);

  import sse_pkg::FP32_NAN;
  import sse_fit_pkg::*;

  localparam logic [31:0] POSITIVE_ZERO = 32'h0000_0000;
  localparam logic [31:0] NEGATIVE_ZERO = 32'h8000_0000;
  localparam logic [31:0] MINUS_ONE = 32'hbf80_0000;
  localparam logic [31:0] ONE = 32'h3f80_0000;
  localparam logic [31:0] POSITIVE_INFINITY = 32'h7f80_0000;

  // Range of u
  logic [7:0] exponent;
  logic       negative;
  logic       special;
  logic       nan;
  logic       minus_sixteen;
  logic       beyond;
  logic       above;
  logic       below;
  logic       below_infinite;

  assign exponent = u[30:23];
  assign negative = u[31];
  assign special = exponent == 8'hff;
  assign nan = special && u[22:0] != 23'd0;
  assign minus_sixteen = negative && exponent == 8'd131 && u[22:0] == 23'd0;
  assign beyond = exponent >= 8'd131 && !nan && !minus_sixteen;
  assign above = beyond && !negative;
  assign below = beyond && negative;
  assign below_infinite = below && special;

  // Segment k = floor(u) + 16
  logic [4:0] integer_part;
  logic       fraction;
  logic [4:0] segment;

  always_comb begin
    case (exponent)
      8'd127: begin
        integer_part = 5'd1;
        fraction = u[22:0] != 23'd0;
      end
      8'd128: begin
        integer_part = {3'd0, 1'b1, u[22]};
        fraction = u[21:0] != 22'd0;
      end
      8'd129: begin
        integer_part = {2'd0, 1'b1, u[22:21]};
        fraction = u[20:0] != 21'd0;
      end
      8'd130: begin
        integer_part = {1'd0, 1'b1, u[22:20]};
        fraction = u[19:0] != 20'd0;
      end
      8'd131: begin
        integer_part = 5'd16;
        fraction = 1'b0;
      end
      default: begin
        integer_part = 5'd0;
        fraction = exponent != 8'd0;
      end
    endcase
  end

  assign segment = negative ? 5'd16 - integer_part - {4'd0, fraction} : 5'd16 + integer_part;

  // Stage 1: segment and leading coefficients
  logic [31:0] u_1;
  logic [4:0]  segment_1;
  logic        below_1;
  logic [3:0]  range_1;
  logic [31:0] loss_a;
  logic [31:0] sigmoid_a;

  // Below -16 the loss is -u. We get it from the loss chain with coefficients (+0, -1, -0), which is exact
  // for finite u, rather than carrying u down twelve more stages.
  always_ff @(posedge clk) begin
    u_1 <= u;
    segment_1 <= segment;
    below_1 <= below;
    range_1 <= {nan, above, below, below_infinite};
    loss_a <= below ? POSITIVE_ZERO : LOSS_A[segment];
    sigmoid_a <= SIGMOID_A[segment];
  end

  // Segment delayed for the later coefficients
  logic [5:0]  select_3;
  logic [5:0]  select_9;
  logic [31:0] u_7;
  logic [3:0]  range_13;

  sse_epilogue_delay #(.WIDTH(6), .STAGES(2)) u_select_3 (
    .clk(clk),
    .d  ({below_1, segment_1}),
    .q  (select_3)
  );

  sse_epilogue_delay #(.WIDTH(6), .STAGES(6)) u_select_9 (
    .clk(clk),
    .d  (select_3),
    .q  (select_9)
  );

  sse_epilogue_delay #(.WIDTH(32), .STAGES(6)) u_u_7 (
    .clk(clk),
    .d  (u_1),
    .q  (u_7)
  );

  sse_epilogue_delay #(.WIDTH(4), .STAGES(12)) u_range_13 (
    .clk(clk),
    .d  (range_1),
    .q  (range_13)
  );

  // a x u
  logic [31:0] loss_product_4;
  logic [31:0] sigmoid_product_4;

  sse_fp32_mul u_loss_mul_a (
    .clk(clk),
    .a  (loss_a),
    .b  (u_1),
    .y  (loss_product_4)
  );

  sse_fp32_mul u_sigmoid_mul_a (
    .clk(clk),
    .a  (sigmoid_a),
    .b  (u_1),
    .y  (sigmoid_product_4)
  );

  // Second coefficients
  logic [31:0] loss_b;
  logic [31:0] sigmoid_b;

  always_ff @(posedge clk) begin
    loss_b <= select_3[5] ? MINUS_ONE : LOSS_B[select_3[4:0]];
    sigmoid_b <= SIGMOID_B[select_3[4:0]];
  end

  // (a x u) + b
  logic [31:0] loss_sum_7;
  logic [31:0] sigmoid_sum_7;

  sse_fp32_add u_loss_add_b (
    .clk(clk),
    .a  (loss_product_4),
    .b  (loss_b),
    .y  (loss_sum_7)
  );

  sse_fp32_add u_sigmoid_add_b (
    .clk(clk),
    .a  (sigmoid_product_4),
    .b  (sigmoid_b),
    .y  (sigmoid_sum_7)
  );

  // ((a x u) + b) x u
  logic [31:0] loss_product_10;
  logic [31:0] sigmoid_product_10;

  sse_fp32_mul u_loss_mul_u (
    .clk(clk),
    .a  (loss_sum_7),
    .b  (u_7),
    .y  (loss_product_10)
  );

  sse_fp32_mul u_sigmoid_mul_u (
    .clk(clk),
    .a  (sigmoid_sum_7),
    .b  (u_7),
    .y  (sigmoid_product_10)
  );

  // Third coefficients
  logic [31:0] loss_c;
  logic [31:0] sigmoid_c;

  always_ff @(posedge clk) begin
    loss_c <= select_9[5] ? NEGATIVE_ZERO : LOSS_C[select_9[4:0]];
    sigmoid_c <= SIGMOID_C[select_9[4:0]];
  end

  // ((a x u) + b) x u + c
  logic [31:0] loss_fit;
  logic [31:0] sigmoid_fit;

  sse_fp32_add u_loss_add_c (
    .clk(clk),
    .a  (loss_product_10),
    .b  (loss_c),
    .y  (loss_fit)
  );

  sse_fp32_add u_sigmoid_add_c (
    .clk(clk),
    .a  (sigmoid_product_10),
    .b  (sigmoid_c),
    .y  (sigmoid_fit)
  );

  // Tails and NaN
  logic nan_13;
  logic above_13;
  logic below_13;
  logic below_infinite_13;

  assign {nan_13, above_13, below_13, below_infinite_13} = range_13;

  always_comb begin
    if (nan_13) begin
      loss = FP32_NAN;
      sigmoid = FP32_NAN;
    end else if (above_13) begin
      loss = POSITIVE_ZERO;
      sigmoid = POSITIVE_ZERO;
    end else if (below_infinite_13) begin
      loss = POSITIVE_INFINITY;
      sigmoid = ONE;
    end else if (below_13) begin
      loss = loss_fit;
      sigmoid = ONE;
    end else begin
      loss = loss_fit;
      sigmoid = sigmoid_fit;
    end
  end

endmodule
