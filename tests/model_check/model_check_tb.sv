// Runs the reference model's arithmetic on vectors from a file and prints each result
module model_check_tb;

  import sse_model_pkg::*;

  localparam int MAX_VECTORS = 1 << 20;

  logic [71:0] vectors [MAX_VECTORS];
  logic [7:0] block_bytes [2 * 64 * 512];
  block_t image;
  block_t text;
  result_packet_t beats;
  string vector_file;
  string block_file;
  int count;
  int dim;
  int id;
  int own_block;
  logic [31:0] temperature;
  logic [31:0] bias;
  logic [31:0] loss;
  logic [31:0] sigmoid;
  logic [7:0] operation;
  logic [31:0] a;
  logic [31:0] b;

  initial begin
    if (!$value$plusargs("vectors=%s", vector_file)) begin
      $fatal(1, "no +vectors file");
    end
    if (!$value$plusargs("count=%d", count)) begin
      $fatal(1, "no +count");
    end
    $readmemh(vector_file, vectors, 0, count - 1);

    // Operations: 1 add, 2 multiply, 3 sum to FP32, 4 BF16, 5 loss fit, 6 E4M3 product
    for (int v = 0; v < count; v++) begin
      {operation, a, b} = vectors[v];
      case (operation)
        8'd1: $display("R %0d %08x", v, sse_model::fp32_add(a, b));
        8'd2: $display("R %0d %08x", v, sse_model::fp32_mul(a, b));
        8'd3: $display("R %0d %08x", v, sse_model::sum_to_fp32(sum_t'({a[15:0], b}), a[16]));
        8'd4: $display("R %0d %04x", v, sse_model::fp32_to_bf16(a));
        8'd5: begin
          sse_model::loss_fit(a, loss, sigmoid);
          $display("R %0d %08x %08x", v, loss, sigmoid);
        end
        8'd6: $display("R %0d %012x", v, sse_model::e4m3_product(a[7:0], b[7:0]));
        default: $fatal(1, "unknown operation %0d", operation);
      endcase
    end

    // One result packet from a block file: image bytes, then text bytes
    if ($value$plusargs("block=%s", block_file)) begin
      void'($value$plusargs("dim=%d", dim));
      void'($value$plusargs("id=%d", id));
      void'($value$plusargs("own=%d", own_block));
      void'($value$plusargs("temperature=%h", temperature));
      void'($value$plusargs("bias=%h", bias));
      $readmemh(block_file, block_bytes);
      for (int x = 0; x < 64 * 512; x++) begin
        image[x/512][x%512] = block_bytes[x];
        text[x/512][x%512] = block_bytes[64 * 512 + x];
      end
      sse_model::result_packet(image, text, 8'(id), dim, temperature, bias, 8'(own_block), beats);
      for (int n = 0; n < RESULT_BEATS; n++) begin
        $display("B %0d %032x", n, beats[n]);
      end
    end
    $finish;
  end

endmodule
