// FP32 multiply in three stages, IEEE round to nearest even with subnormals flushed.
// The first stage forms two 24 x 12 partial products, the second adds them into the 48-bit product, and the
// third normalizes, rounds and packs. Subnormal operands count as zero. A result that IEEE rounding with
// gradual underflow would leave subnormal becomes zero of the same sign, and NaN results are canonical.
module sse_fp32_mul (
  input  logic        clk,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [31:0] y
);

  import sse_pkg::FP32_NAN;

  // Operand classes
  logic       zero_a;
  logic       zero_b;
  logic       inf_a;
  logic       inf_b;
  logic       nan_a;
  logic       nan_b;
  logic [23:0] significand_a;
  logic [23:0] significand_b;

  assign zero_a = a[30:23] == 8'd0;
  assign zero_b = b[30:23] == 8'd0;
  assign inf_a = a[30:23] == 8'hff && a[22:0] == 23'd0;
  assign inf_b = b[30:23] == 8'hff && b[22:0] == 23'd0;
  assign nan_a = a[30:23] == 8'hff && a[22:0] != 23'd0;
  assign nan_b = b[30:23] == 8'hff && b[22:0] != 23'd0;
  assign significand_a = {1'b1, a[22:0]};
  assign significand_b = {1'b1, b[22:0]};

  // Stage 1: partial products of twelve multiplier bits each
  logic [35:0]       low_product;
  logic [35:0]       high_product;
  logic signed [9:0] exponent_1;
  logic              sign_1;
  logic              nan_1;
  logic              inf_1;
  logic              zero_1;

  always_ff @(posedge clk) begin
    low_product <= significand_a * significand_b[11:0];
    high_product <= significand_a * significand_b[23:12];
    exponent_1 <= $signed({2'b00, a[30:23]}) + $signed({2'b00, b[30:23]}) - 10'sd127;
    sign_1 <= a[31] ^ b[31];
    nan_1 <= nan_a | nan_b | (inf_a & zero_b) | (zero_a & inf_b);
    inf_1 <= inf_a | inf_b;
    zero_1 <= zero_a | zero_b;
  end

  // Stage 2: full product
  logic [47:0]       product;
  logic signed [9:0] exponent_2;
  logic              sign_2;
  logic              nan_2;
  logic              inf_2;
  logic              zero_2;

  always_ff @(posedge clk) begin
    product <= {12'd0, low_product} + {high_product, 12'd0};
    exponent_2 <= exponent_1;
    sign_2 <= sign_1;
    nan_2 <= nan_1;
    inf_2 <= inf_1;
    zero_2 <= zero_1;
  end

  // Stage 3: normalize, round and pack
  logic              top;
  logic [23:0]       mantissa;
  logic              guard;
  logic              sticky;
  logic signed [9:0] exponent_normal;
  logic              round_up;
  logic [23:0]       rounded;
  logic signed [9:0] exponent_rounded;
  logic [31:0]       result;

  assign top = product[47];
  assign mantissa = top ? product[47:24] : product[46:23];
  assign guard = top ? product[23] : product[22];
  assign sticky = top ? |product[22:0] : |product[21:0];
  assign exponent_normal = exponent_2 + $signed({9'd0, top});
  assign round_up = guard & (sticky | mantissa[0]);
  assign rounded = {1'b0, mantissa[22:0]} + {23'd0, round_up};
  assign exponent_rounded = exponent_normal + $signed({9'd0, rounded[23]});

  // Just below the smallest normal, gradual underflow rounds up to it only from an all-ones mantissa
  always_comb begin
    if (nan_2) begin
      result = FP32_NAN;
    end else if (inf_2) begin
      result = {sign_2, 8'hff, 23'd0};
    end else if (zero_2) begin
      result = {sign_2, 31'd0};
    end else if (exponent_rounded >= 10'sd255) begin
      result = {sign_2, 8'hff, 23'd0};
    end else if (exponent_rounded >= 10'sd1) begin
      result = {sign_2, exponent_rounded[7:0], rounded[22:0]};
    end else if (exponent_normal == 10'sd0 && mantissa == 24'hff_ffff) begin
      result = {sign_2, 8'd1, 23'd0};
    end else begin
      result = {sign_2, 31'd0};
    end
  end

  always_ff @(posedge clk) begin
    y <= result;
  end

endmodule
