// One dot-product unit: two E4M3 products a cycle summed exactly into a 48-bit accumulator.
// Stage M decodes both pairs, multiplies the 4-bit significands and adds the exponents. Stage A
// aligns the products to the grid of 2^-18 units and adds them, with a negative product taken as
// its complement and the missing +1 carried along. Stage C accumulates, and on the last element of
// a pass copies the final sum and its NaN flag into the shadow register for the drain.
module sse_dot_unit (
  input  logic        clk,
  input  logic [15:0] image_operand,
  input  logic [15:0] text_operand,
  input  logic        product_load,
  input  logic        align_load,
  input  logic        sum_load,
  input  logic        sum_first,
  input  logic        sum_last,
  output logic [47:0] shadow_sum,
  output logic        shadow_nan
);

  // Stage M
  logic [1:0][7:0] product_next;
  logic [1:0][4:0] shift_next;
  logic [1:0]      sign_next;
  logic [1:0]      nan_lane;

  for (genvar lane = 0; lane < 2; lane++) begin : g_multiply
    logic [7:0] image_element;
    logic [7:0] text_element;
    logic       image_normal;
    logic       text_normal;
    logic [3:0] image_significand;
    logic [3:0] text_significand;
    logic [3:0] image_exponent;
    logic [3:0] text_exponent;

    assign image_element = image_operand[8*lane +: 8];
    assign text_element = text_operand[8*lane +: 8];

    assign image_normal = image_element[6:3] != 4'd0;
    assign text_normal = text_element[6:3] != 4'd0;
    assign image_significand = {image_normal, image_element[2:0]};
    assign text_significand = {text_normal, text_element[2:0]};
    assign image_exponent = image_normal ? image_element[6:3] : 4'd1;
    assign text_exponent = text_normal ? text_element[6:3] : 4'd1;

    assign product_next[lane] = image_significand * text_significand;
    assign shift_next[lane] = {1'b0, image_exponent} + {1'b0, text_exponent} - 5'd2;
    assign sign_next[lane] = image_element[7] ^ text_element[7];
    assign nan_lane[lane] = (image_element[6:0] == 7'h7f) || (text_element[6:0] == 7'h7f);
  end

  logic [1:0][7:0] product;
  logic [1:0][4:0] shift;
  logic [1:0]      sign;
  logic            product_nan;

  always_ff @(posedge clk) begin
    if (product_load) begin
      product <= product_next;
      shift <= shift_next;
      sign <= sign_next;
      product_nan <= |nan_lane;
    end
  end

  // Stage A
  // A negative product enters as its ones' complement. Lane 0's +1 is the carry into this adder
  // and lane 1's goes on to the accumulator adder, so neither stage needs an incrementer.
  logic [1:0][37:0] term;

  for (genvar lane = 0; lane < 2; lane++) begin : g_align
    logic [35:0] magnitude;

    assign magnitude = {28'd0, product[lane]} << shift[lane];
    assign term[lane] = sign[lane] ? ~{2'b00, magnitude} : {2'b00, magnitude};
  end

  logic [37:0] pair_sum_next;

  assign pair_sum_next = term[0] + term[1] + {37'd0, sign[0]};

  logic [37:0] pair_sum;
  logic        pair_carry;
  logic        pair_nan;

  always_ff @(posedge clk) begin
    if (align_load) begin
      pair_sum <= pair_sum_next;
      pair_carry <= sign[1];
      pair_nan <= product_nan;
    end
  end

  // Stage C
  logic [47:0] accumulator;
  logic        accumulator_nan;
  logic [47:0] base;
  logic [47:0] accumulator_next;
  logic        nan_next;

  assign base = sum_first ? 48'd0 : accumulator;
  assign accumulator_next = base + {{10{pair_sum[37]}}, pair_sum} + {47'd0, pair_carry};
  assign nan_next = (!sum_first && accumulator_nan) || pair_nan;

  always_ff @(posedge clk) begin
    if (sum_load) begin
      accumulator <= accumulator_next;
      accumulator_nan <= nan_next;
    end
  end

  // Shadow for the drain
  always_ff @(posedge clk) begin
    if (sum_load && sum_last) begin
      shadow_sum <= accumulator_next;
      shadow_nan <= nan_next;
    end
  end

endmodule
