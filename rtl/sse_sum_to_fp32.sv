// Converts a 48-bit two's complement sum in units of 2^-18 to FP32, rounded to nearest even, in three stages.
// The stages take the magnitude, normalize it by its leading zeros, and round. Every such sum is exact in
// range, so there is no overflow or underflow. A zero sum gives +0 and a NaN sum the canonical NaN.
module sse_sum_to_fp32 (
  input  logic        clk,
  input  logic [47:0] sum,
  input  logic        nan,
  output logic [31:0] value
);

  import sse_pkg::FP32_NAN;

  // Stage 1: sign and magnitude
  logic [47:0] magnitude_1;
  logic        sign_1;
  logic        nan_1;

  always_ff @(posedge clk) begin
    magnitude_1 <= sum[47] ? 48'd0 - sum : sum;
    sign_1 <= sum[47];
    nan_1 <= nan;
  end

  // Stage 2: normalize
  logic [5:0] leading_zeros;

  always_comb begin
    leading_zeros = 6'd48;
    for (int i = 0; i < 48; i++) begin
      if (magnitude_1[i]) begin
        leading_zeros = 6'(47 - i);
      end
    end
  end

  logic [47:0] normalized_2;
  logic [5:0]  leading_zeros_2;
  logic        sign_2;
  logic        nan_2;

  always_ff @(posedge clk) begin
    normalized_2 <= magnitude_1 << leading_zeros;
    leading_zeros_2 <= leading_zeros;
    sign_2 <= sign_1;
    nan_2 <= nan_1;
  end

  // Stage 3: round and pack; bit 47 of the magnitude weighs 2^29, which is exponent 156
  logic        round_up;
  logic [23:0] rounded;
  logic [7:0]  exponent;
  logic [31:0] result;

  assign round_up = normalized_2[23] & ((|normalized_2[22:0]) | normalized_2[24]);
  assign rounded = {1'b0, normalized_2[46:24]} + {23'd0, round_up};
  assign exponent = 8'd156 - {2'b00, leading_zeros_2} + {7'd0, rounded[23]};

  always_comb begin
    if (nan_2) begin
      result = FP32_NAN;
    end else if (!normalized_2[47]) begin
      result = 32'd0;
    end else begin
      result = {sign_2, exponent, rounded[22:0]};
    end
  end

  always_ff @(posedge clk) begin
    value <= result;
  end

endmodule
