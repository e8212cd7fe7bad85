// Bit-exact reference model of the engine's results, in integer arithmetic only
package sse_model_pkg;

  import sse_pkg::*;
  import sse_fit_pkg::*;

  typedef logic [7:0] block_t [64][MAX_ELEMENTS];
  typedef logic [127:0] result_packet_t [513];
  typedef logic signed [SUM_WIDTH-1:0] sum_t;

  localparam int RESULT_BEATS = 513;
  localparam logic [31:0] FP32_ONE = 32'h3f80_0000;
  localparam logic [31:0] FP32_INF = 32'h7f80_0000;

  // FP32 operand classes
  localparam int CLASS_ZERO = 0;
  localparam int CLASS_NORMAL = 1;
  localparam int CLASS_INF = 2;
  localparam int CLASS_NAN = 3;

  // The procedures sit in a class because the simulator compiles a class method once, where it would
  // copy a package function into every call site.
  class sse_model;

    // E4M3 elements

    static function bit e4m3_is_nan(logic [7:0] x);
      return x[6:0] == 7'h7f;
    endfunction

    static function sum_t e4m3_product(logic [7:0] a, logic [7:0] b);
      int significand_a;
      int significand_b;
      int exponent_a;
      int exponent_b;
      longint magnitude;
      significand_a = (a[6:3] == 0) ? int'(a[2:0]) : 8 + int'(a[2:0]);
      significand_b = (b[6:3] == 0) ? int'(b[2:0]) : 8 + int'(b[2:0]);
      exponent_a = (a[6:3] == 0) ? 1 : int'(a[6:3]);
      exponent_b = (b[6:3] == 0) ? 1 : int'(b[6:3]);
      magnitude = longint'(significand_a * significand_b) <<< (exponent_a + exponent_b - 2);
      return (a[7] ^ b[7]) ? sum_t'(-magnitude) : sum_t'(magnitude);
    endfunction

    // FP32 with subnormals flushed, canonical NaN and round to nearest even

    static function bit fp32_is_nan(logic [31:0] x);
      return x[30:23] == 8'hff && x[22:0] != 0;
    endfunction

    static function logic [31:0] fp32_negate(logic [31:0] x);
      if (fp32_is_nan(x)) begin
        return FP32_NAN;
      end
      return {~x[31], x[30:0]};
    endfunction

    // Splits x into class, sign and an integer significand whose LSB weighs 2^lsb_exponent.
    static function void fp32_unpack(input logic [31:0] x, output int class_code, output logic sign,
                                        output logic [23:0] significand, output int lsb_exponent);
      sign = x[31];
      significand = {1'b1, x[22:0]};
      lsb_exponent = int'(x[30:23]) - 150;
      if (x[30:23] == 8'h00) begin
        class_code = CLASS_ZERO;
      end else if (x[30:23] == 8'hff) begin
        class_code = (x[22:0] == 0) ? CLASS_INF : CLASS_NAN;
      end else begin
        class_code = CLASS_NORMAL;
      end
    endfunction

    // Rounds magnitude x 2^lsb_exponent to FP32. The rounding follows IEEE 754 with gradual
    // underflow, and a result that is still subnormal after rounding becomes zero of its sign.
    static function logic [31:0] fp32_round(logic sign, logic [127:0] magnitude, int lsb_exponent);
      int msb;
      int shift;
      int exponent;
      int biased;
      logic [127:0] kept;
      logic [127:0] remainder;
      logic [127:0] half;
      if (magnitude == 0) begin
        return {sign, 31'b0};
      end
      msb = 127;
      while (!magnitude[msb]) begin
        msb--;
      end
      if (msb + lsb_exponent >= -126) begin
        shift = msb - 23;
      end else begin
        shift = -149 - lsb_exponent;
      end

      if (shift <= 0) begin
        kept = magnitude << (-shift);
      end else if (shift > msb + 1) begin
        kept = 0;
      end else begin
        kept = magnitude >> shift;
        remainder = magnitude & ((128'd1 << shift) - 128'd1);
        half = 128'd1 << (shift - 1);
        if (remainder > half || (remainder == half && kept[0])) begin
          kept++;
        end
      end
      exponent = lsb_exponent + shift;

      if (kept == (128'd1 << 24)) begin
        kept = kept >> 1;
        exponent++;
      end
      if (kept < (128'd1 << 23)) begin
        return {sign, 31'b0};
      end
      biased = exponent + 150;
      if (biased >= 255) begin
        return {sign, FP32_INF[30:0]};
      end
      return {sign, biased[7:0], kept[22:0]};
    endfunction

    static function logic [31:0] fp32_add(logic [31:0] a, logic [31:0] b);
      int class_a;
      int class_b;
      logic sign_a;
      logic sign_b;
      logic [23:0] significand_a;
      logic [23:0] significand_b;
      int exponent_a;
      int exponent_b;
      logic [127:0] larger;
      logic [127:0] smaller;
      logic [127:0] magnitude;
      int lsb_exponent;
      int distance;
      bit swap;

      fp32_unpack(a, class_a, sign_a, significand_a, exponent_a);
      fp32_unpack(b, class_b, sign_b, significand_b, exponent_b);

      // Special operands
      if (class_a == CLASS_NAN || class_b == CLASS_NAN) begin
        return FP32_NAN;
      end
      if (class_a == CLASS_INF && class_b == CLASS_INF) begin
        return (sign_a == sign_b) ? {sign_a, FP32_INF[30:0]} : FP32_NAN;
      end
      if (class_a == CLASS_INF) begin
        return {sign_a, FP32_INF[30:0]};
      end
      if (class_b == CLASS_INF) begin
        return {sign_b, FP32_INF[30:0]};
      end
      if (class_a == CLASS_ZERO && class_b == CLASS_ZERO) begin
        return {sign_a & sign_b, 31'b0};
      end
      if (class_a == CLASS_ZERO) begin
        return b;
      end
      if (class_b == CLASS_ZERO) begin
        return a;
      end

      // Larger operand first
      swap = (exponent_b > exponent_a) || (exponent_b == exponent_a && significand_b > significand_a);
      if (swap) begin
        {sign_a, sign_b} = {sign_b, sign_a};
        {significand_a, significand_b} = {significand_b, significand_a};
        {exponent_a, exponent_b} = {exponent_b, exponent_a};
      end

      // A far smaller operand only decides the rounding direction, so it is kept as one unit
      // 64 places below the larger operand's LSB.
      distance = exponent_a - exponent_b;
      if (distance > 64) begin
        larger = 128'(significand_a) << 64;
        smaller = 128'd1;
        lsb_exponent = exponent_a - 64;
      end else begin
        larger = 128'(significand_a) << distance;
        smaller = 128'(significand_b);
        lsb_exponent = exponent_b;
      end

      if (sign_a == sign_b) begin
        magnitude = larger + smaller;
      end else begin
        magnitude = larger - smaller;
        if (magnitude == 0) begin
          return 32'h0000_0000;
        end
      end
      return fp32_round(sign_a, magnitude, lsb_exponent);
    endfunction

    static function logic [31:0] fp32_mul(logic [31:0] a, logic [31:0] b);
      int class_a;
      int class_b;
      logic sign_a;
      logic sign_b;
      logic [23:0] significand_a;
      logic [23:0] significand_b;
      int exponent_a;
      int exponent_b;
      logic sign;

      fp32_unpack(a, class_a, sign_a, significand_a, exponent_a);
      fp32_unpack(b, class_b, sign_b, significand_b, exponent_b);
      sign = sign_a ^ sign_b;

      if (class_a == CLASS_NAN || class_b == CLASS_NAN) begin
        return FP32_NAN;
      end
      if ((class_a == CLASS_INF && class_b == CLASS_ZERO) || (class_a == CLASS_ZERO && class_b == CLASS_INF)) begin
        return FP32_NAN;
      end
      if (class_a == CLASS_INF || class_b == CLASS_INF) begin
        return {sign, FP32_INF[30:0]};
      end
      if (class_a == CLASS_ZERO || class_b == CLASS_ZERO) begin
        return {sign, 31'b0};
      end
      return fp32_round(sign, 128'(significand_a) * 128'(significand_b), exponent_a + exponent_b);
    endfunction

    // A 48-bit sum in units of 2^-18
    static function logic [31:0] sum_to_fp32(sum_t sum, bit nan);
      logic [127:0] magnitude;
      if (nan) begin
        return FP32_NAN;
      end
      if (sum == 0) begin
        return 32'h0000_0000;
      end
      magnitude = sum[SUM_WIDTH-1] ? 128'(-sum) : 128'(sum);
      return fp32_round(sum[SUM_WIDTH-1], magnitude, -SUM_FRACTION);
    endfunction

    static function logic [15:0] fp32_to_bf16(logic [31:0] x);
      logic [31:0] rounded;
      if (fp32_is_nan(x)) begin
        return BF16_NAN;
      end
      rounded = x + 32'h0000_7fff + 32'(x[16]);
      return rounded[31:16];
    endfunction

    // Loss fit

    static function void loss_fit(input logic [31:0] u, output logic [31:0] loss, output logic [31:0] sigmoid);
      int class_code;
      logic sign;
      logic [23:0] significand;
      int lsb_exponent;
      int whole;
      bit fraction;
      int segment;

      if (fp32_is_nan(u)) begin
        loss = FP32_NAN;
        sigmoid = FP32_NAN;
        return;
      end

      // Tails: u below -16, and u at 16 or above
      if (u[31] && u[30:0] > 31'h4180_0000) begin
        loss = fp32_negate(u);
        sigmoid = FP32_ONE;
        return;
      end
      if (!u[31] && u[30:0] >= 31'h4180_0000) begin
        loss = 32'h0000_0000;
        sigmoid = 32'h0000_0000;
        return;
      end

      // Segment floor(u) + 16
      fp32_unpack(u, class_code, sign, significand, lsb_exponent);
      whole = 0;
      fraction = 0;
      if (class_code == CLASS_NORMAL) begin
        if (-lsb_exponent >= 24) begin
          whole = 0;
          fraction = 1;
        end else begin
          whole = int'(32'(significand) >> (-lsb_exponent));
          fraction = (significand & ((24'd1 << (-lsb_exponent)) - 24'd1)) != 0;
        end
      end
      if (sign) begin
        segment = 16 - whole - int'(fraction);
      end else begin
        segment = 16 + whole;
      end

      loss = fp32_add(fp32_mul(fp32_add(fp32_mul(LOSS_A[segment], u), LOSS_B[segment]), u), LOSS_C[segment]);
      sigmoid = fp32_add(fp32_mul(fp32_add(fp32_mul(SIGMOID_A[segment], u), SIGMOID_B[segment]), u),
                         SIGMOID_C[segment]);
    endfunction

    // Image layout

    static function int image_word_index(int row, int chunk);
      int group;
      int tile;
      group = row / 32;
      tile = (row % 32) / 4;
      return 256 * (2 * group + tile / 4) + 64 * (tile % 4) + chunk;
    endfunction

    static function logic [255:0] image_word(const ref block_t image, input int word);
      logic [255:0] data;
      int group;
      int tile;
      int chunk;
      int row;
      group = (word / 256) / 2;
      tile = 4 * ((word / 256) % 2) + (word % 256) / 64;
      chunk = word % 64;
      for (int r = 0; r < 4; r++) begin
        row = 32 * group + 4 * tile + r;
        for (int e = 0; e < 8; e++) begin
          data[64*r+8*e +: 8] = image[row][8*chunk+e];
        end
      end
      return data;
    endfunction

    // Exchange packet: header, then chunk c of row 4q+b at beat 1 + 4 (q D/8 + c) + b
    static function void text_packet(const ref block_t text, input logic [7:0] id, input int dim,
                                        output logic [63:0] beats [$]);
      logic [63:0] chunk_data;
      int row;
      int chunk;
      beats.delete();
      beats.push_back({56'b0, id});
      for (int n = 0; n < 8 * dim; n++) begin
        row = 4 * (n / (dim / 2)) + n % 4;
        chunk = (n % (dim / 2)) / 4;
        for (int e = 0; e < 8; e++) begin
          chunk_data[8*e +: 8] = text[row][8*chunk+e];
        end
        beats.push_back(chunk_data);
      end
    endfunction

    // Scoring. Loops run over flat indices so that the simulator keeps them as loops.

    static function void block_sums(const ref block_t image, const ref block_t text, input int dim,
                                       output sum_t sums [64][64], output bit nans [64][64]);
      bit row_nan [128];
      sum_t total;
      int i;
      int t;
      for (int row = 0; row < 128; row++) begin
        row_nan[row] = 0;
        for (int e = 0; e < dim; e++) begin
          row_nan[row] |= e4m3_is_nan((row < 64) ? image[row][e] : text[row-64][e]);
        end
      end
      for (int pair = 0; pair < 64 * 64; pair++) begin
        i = pair / 64;
        t = pair % 64;
        total = 0;
        for (int e = 0; e < dim; e++) begin
          total += e4m3_product(image[i][e], text[t][e]);
        end
        sums[i][t] = total;
        nans[i][t] = row_nan[i] | row_nan[64+t];
      end
    endfunction

    static function void result_packet(const ref block_t image, const ref block_t text, input logic [7:0] id,
                                          input int dim, input logic [31:0] temperature, input logic [31:0] bias,
                                          input logic [7:0] own_block, output result_packet_t beats);
      sum_t sums [64][64];
      bit nans [64][64];
      logic [31:0] loss_partial [4];
      logic [31:0] temperature_partial [4];
      logic [31:0] bias_partial [4];
      logic [31:0] score;
      logic [31:0] logit;
      logic [31:0] u;
      logic [31:0] loss;
      logic [31:0] sigmoid;
      logic [31:0] derivative;
      logic [31:0] loss_total;
      logic [31:0] temperature_total;
      logic [31:0] bias_total;
      logic [127:0] beat;
      bit positive;
      bit block_nan;
      int n;
      int pass;
      int tile;
      int unit;
      int image_row;
      int text_row;

      block_sums(image, text, dim, sums, nans);
      for (int p = 0; p < 4; p++) begin
        loss_partial[p] = 0;
        temperature_partial[p] = 0;
        bias_partial[p] = 0;
      end
      block_nan = 0;
      beat = 0;
      n = 0;

      // Epilogue order: pass (g outer, j inner), tile, unit
      for (int slot = 0; slot < PASSES * TILES * UNITS; slot++) begin
        unit = slot % UNITS;
        tile = (slot / UNITS) % TILES;
        pass = slot / (UNITS * TILES);
        image_row = 32 * (pass / TEXT_GROUPS) + 4 * tile + unit / TEXT_ROWS;
        text_row = TEXT_ROWS * (pass % TEXT_GROUPS) + unit % TEXT_ROWS;
        if (text_row < 64) begin
          block_nan |= nans[image_row][text_row];
          positive = (id == own_block) && (image_row == text_row);
          score = sum_to_fp32(sums[image_row][text_row], nans[image_row][text_row]);
          logit = fp32_add(fp32_mul(temperature, score), bias);
          u = positive ? logit : fp32_negate(logit);
          loss_fit(u, loss, sigmoid);
          derivative = positive ? fp32_negate(sigmoid) : sigmoid;

          beat[16*(n%8) +: 16] = fp32_to_bf16(derivative);
          if (n % 8 == 7) begin
            beats[n/8] = beat;
          end

          loss_partial[n%4] = fp32_add(loss_partial[n%4], loss);
          temperature_partial[n%4] = fp32_add(temperature_partial[n%4], fp32_mul(derivative, score));
          bias_partial[n%4] = fp32_add(bias_partial[n%4], derivative);
          n++;
        end
      end

      // Summary beat
      loss_total = fp32_add(fp32_add(loss_partial[0], loss_partial[1]), fp32_add(loss_partial[2], loss_partial[3]));
      temperature_total = fp32_add(fp32_add(temperature_partial[0], temperature_partial[1]),
                                   fp32_add(temperature_partial[2], temperature_partial[3]));
      bias_total = fp32_add(fp32_add(bias_partial[0], bias_partial[1]), fp32_add(bias_partial[2], bias_partial[3]));
      beats[512] = {RESULT_SUMMARY, 15'b0, block_nan, id, bias_total, temperature_total, loss_total};
    endfunction

  endclass

endpackage
