// FP32 add in three stages, IEEE round to nearest even with subnormals flushed.
// The first stage orders the operands and aligns the smaller one with guard, round and sticky bits, the
// second adds or subtracts and counts leading zeros, and the third normalizes, rounds and packs. Subnormal
// operands count as zero of their sign, subnormal results become zero of their sign, an exact zero from
// unlike signs is +0, and NaN results are canonical.
module sse_fp32_add (
  input  logic        clk,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [31:0] y
);

  import sse_pkg::FP32_NAN;

  // Operand classes
  logic        special_a;
  logic        special_b;
  logic        inf_a;
  logic        inf_b;
  logic        nan_a;
  logic        nan_b;
  logic [30:0] magnitude_a;
  logic [30:0] magnitude_b;

  assign special_a = a[30:23] == 8'hff;
  assign special_b = b[30:23] == 8'hff;
  assign inf_a = special_a && a[22:0] == 23'd0;
  assign inf_b = special_b && b[22:0] == 23'd0;
  assign nan_a = special_a && a[22:0] != 23'd0;
  assign nan_b = special_b && b[22:0] != 23'd0;
  assign magnitude_a = a[30:23] == 8'd0 ? 31'd0 : a[30:0];
  assign magnitude_b = b[30:23] == 8'd0 ? 31'd0 : b[30:0];

  // Order by exponent; the shift does not wait for a full magnitude compare
  logic [7:0]  exponent_a;
  logic [7:0]  exponent_b;
  logic [23:0] significand_a;
  logic [23:0] significand_b;
  logic [8:0]  difference_ab;
  logic [7:0]  difference_ba;
  logic        a_exponent_larger;
  logic        same_exponent;
  logic [7:0]  difference;
  logic [23:0] unshifted;
  logic [23:0] to_shift;

  assign exponent_a = magnitude_a[30:23];
  assign exponent_b = magnitude_b[30:23];
  assign significand_a = {exponent_a != 8'd0, magnitude_a[22:0]};
  assign significand_b = {exponent_b != 8'd0, magnitude_b[22:0]};
  assign difference_ab = {1'b0, exponent_a} - {1'b0, exponent_b};
  assign difference_ba = exponent_b - exponent_a;
  assign a_exponent_larger = !difference_ab[8];
  assign same_exponent = exponent_a == exponent_b;
  assign difference = a_exponent_larger ? difference_ab[7:0] : difference_ba;
  assign unshifted = a_exponent_larger ? significand_a : significand_b;
  assign to_shift = a_exponent_larger ? significand_b : significand_a;

  // Align the operand of the smaller exponent
  logic [4:0]  shift;
  logic [53:0] shifted;
  logic [26:0] aligned;

  assign shift = difference > 8'd27 ? 5'd27 : difference[4:0];
  assign shifted = {to_shift, 30'd0} >> shift;
  assign aligned = {shifted[53:28], |shifted[27:0]};

  // With equal exponents nothing was shifted, and the larger significand goes first
  logic        swap;
  logic [23:0] large_significand;
  logic [26:0] small_aligned;
  logic        larger_sign;
  logic        smaller_sign;

  assign swap = same_exponent && significand_b > significand_a;
  assign large_significand = swap ? significand_b : unshifted;
  assign small_aligned = swap ? {significand_a, 3'd0} : aligned;
  assign larger_sign = a_exponent_larger && !swap ? a[31] : b[31];
  assign smaller_sign = a_exponent_larger && !swap ? b[31] : a[31];

  // Stage 1: ordered and aligned operands
  logic [23:0] significand_1;
  logic [26:0] aligned_1;
  logic [7:0]  exponent_1;
  logic        sign_1;
  logic        subtract_1;
  logic        nan_1;
  logic        inf_1;
  logic        inf_sign_1;

  always_ff @(posedge clk) begin
    significand_1 <= large_significand;
    aligned_1 <= small_aligned;
    exponent_1 <= a_exponent_larger ? exponent_a : exponent_b;
    sign_1 <= larger_sign;
    subtract_1 <= larger_sign ^ smaller_sign;
    nan_1 <= nan_a | nan_b | (inf_a & inf_b & (a[31] ^ b[31]));
    inf_1 <= inf_a | inf_b;
    inf_sign_1 <= inf_a ? a[31] : b[31];
  end

  // Add or subtract; the larger magnitude goes first, so the result is never negative
  logic [27:0] sum;
  logic [4:0]  leading_zeros;

  assign sum = subtract_1 ? {1'b0, significand_1, 3'd0} - {1'b0, aligned_1}
                          : {1'b0, significand_1, 3'd0} + {1'b0, aligned_1};

  always_comb begin
    leading_zeros = 5'd27;
    for (int i = 0; i < 27; i++) begin
      if (sum[i]) begin
        leading_zeros = 5'(26 - i);
      end
    end
  end

  // Stage 2: raw sum
  logic [27:0] sum_2;
  logic [4:0]  leading_zeros_2;
  logic [7:0]  exponent_2;
  logic        sign_2;
  logic        subtract_2;
  logic        nan_2;
  logic        inf_2;
  logic        inf_sign_2;

  always_ff @(posedge clk) begin
    sum_2 <= sum;
    leading_zeros_2 <= leading_zeros;
    exponent_2 <= exponent_1;
    sign_2 <= sign_1;
    subtract_2 <= subtract_1;
    nan_2 <= nan_1;
    inf_2 <= inf_1;
    inf_sign_2 <= inf_sign_1;
  end

  // Normalize
  logic [26:0]       normalized;
  logic [23:0]       mantissa;
  logic              guard;
  logic              sticky;
  logic signed [9:0] exponent_normal;
  logic              zero_sum;

  assign normalized = sum_2[26:0] << leading_zeros_2;
  assign mantissa = sum_2[27] ? sum_2[27:4] : normalized[26:3];
  assign guard = sum_2[27] ? sum_2[3] : normalized[2];
  assign sticky = sum_2[27] ? |sum_2[2:0] : |normalized[1:0];
  assign exponent_normal = sum_2[27] ? $signed({2'b00, exponent_2}) + 10'sd1
                                     : $signed({2'b00, exponent_2}) - $signed({5'd0, leading_zeros_2});
  assign zero_sum = ~mantissa[23];

  // Round and pack
  logic              round_up;
  logic [23:0]       rounded;
  logic signed [9:0] exponent_rounded;
  logic [31:0]       result;

  assign round_up = guard & (sticky | mantissa[0]);
  assign rounded = {1'b0, mantissa[22:0]} + {23'd0, round_up};
  assign exponent_rounded = exponent_normal + $signed({9'd0, rounded[23]});

  // A sum below the smallest normal is exact, so it is flushed before rounding can matter
  always_comb begin
    if (nan_2) begin
      result = FP32_NAN;
    end else if (inf_2) begin
      result = {inf_sign_2, 8'hff, 23'd0};
    end else if (zero_sum) begin
      result = {sign_2 & ~subtract_2, 31'd0};
    end else if (exponent_normal < 10'sd1) begin
      result = {sign_2, 31'd0};
    end else if (exponent_rounded >= 10'sd255) begin
      result = {sign_2, 8'hff, 23'd0};
    end else begin
      result = {sign_2, exponent_rounded[7:0], rounded[22:0]};
    end
  end

  always_ff @(posedge clk) begin
    y <= result;
  end

endmodule
