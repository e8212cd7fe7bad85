// Epilogue: turns each 48-bit sum into a BF16 sigmoid-loss derivative and adds the loss and both gradients
// into FP32 accumulators, one element a cycle. Derivatives are packed eight to a beat into a small queue, and
// after the last element of a block the partial sums are combined into the summary beat. in_ready is a
// register that grants an element only while the queue has room for every beat already in flight, so a held
// result stream stops the input and nothing inside the pipeline ever waits.
module sse_epilogue (
  input  logic         clk,
  input  logic         reset,
  input  logic         test_mode,
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [47:0]  in_sum,
  input  logic         in_nan,
  input  logic         in_label,
  input  logic         in_last,
  input  logic [7:0]   in_block_id,
  input  logic [31:0]  temperature,
  input  logic [31:0]  bias,
  output logic         beat_valid,
  output logic         beat_first,
  output logic         beat_last,
  output logic [127:0] beat_data,
  input  logic         beat_ready,
  output logic         busy
);

  import sse_pkg::FP32_NAN;
  import sse_pkg::BF16_NAN;
  import sse_pkg::RESULT_SUMMARY;

  // Four completed beats can be on their way at full rate, and two more entries let the last element
  // reserve its beat and the summary together
  localparam int QUEUE_DEPTH = 6;
  localparam int COUNT_WIDTH = $clog2(QUEUE_DEPTH + 1);

  // Register stages, counted from the input register
  localparam int STAGE_VALUE = 3;
  localparam int STAGE_LOGIT = 9;
  localparam int STAGE_FIT = 22;
  localparam int STAGE_DERIVATIVE = 23;
  localparam int STAGE_ACCUMULATE = 26;
  localparam int COMBINE_END = 12;

  // Clock gate, open while an element or beat is inside, an element is offered or reset is asserted.
  // Elements that only wait in the packer for the rest of their beat need no clock.
  logic gated_clk;
  logic clock_enable;

  assign clock_enable = reset | in_valid | busy | ~in_ready;

  sse_clock_gate u_clock_gate (
    .clk        (clk),
    .enable     (clock_enable),
    .test_enable(test_mode),
    .gated_clk  (gated_clk)
  );

  // Input
  logic       accept;
  logic [2:0] slot;

  assign accept = in_valid & in_ready;

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      slot <= 3'd0;
    end else if (accept) begin
      slot <= in_last ? 3'd0 : slot + 3'd1;
    end
  end

  logic [47:0] sum_0;
  logic        nan_0;
  logic        label_0;
  logic        last_0;
  logic [2:0]  slot_0;

  always_ff @(posedge gated_clk) begin
    sum_0 <= in_sum;
    nan_0 <= in_nan;
    label_0 <= in_label;
    last_0 <= in_last;
    slot_0 <= slot;
  end

  // Valid bits along the pipeline
  logic [STAGE_ACCUMULATE:0] valid;
  logic [STAGE_ACCUMULATE:0] valid_next;

  assign valid_next = {valid[STAGE_ACCUMULATE-1:0], accept};

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      valid <= '0;
    end else begin
      valid <= valid_next;
    end
  end

  // Configuration, copied next to its use; it is static while a block is inside
  logic [31:0] temperature_held;
  logic [31:0] bias_held;

  always_ff @(posedge gated_clk) begin
    temperature_held <= temperature;
    bias_held <= bias;
  end

  // Sum to FP32, then t x s + b
  logic [31:0] value_3;
  logic [31:0] scaled_6;
  logic [31:0] logit_9;

  sse_sum_to_fp32 u_sum_to_fp32 (
    .clk  (gated_clk),
    .sum  (sum_0),
    .nan  (nan_0),
    .value(value_3)
  );

  sse_fp32_mul u_scale (
    .clk(gated_clk),
    .a  (temperature_held),
    .b  (value_3),
    .y  (scaled_6)
  );

  sse_fp32_add u_offset (
    .clk(gated_clk),
    .a  (scaled_6),
    .b  (bias_held),
    .y  (logit_9)
  );

  // Label sign
  logic        label_9;
  logic        label_22;
  logic [31:0] u;

  sse_epilogue_delay #(.WIDTH(1), .STAGES(STAGE_LOGIT)) u_label_9 (
    .clk(gated_clk),
    .d  (label_0),
    .q  (label_9)
  );

  sse_epilogue_delay #(.WIDTH(1), .STAGES(STAGE_FIT - STAGE_LOGIT)) u_label_22 (
    .clk(gated_clk),
    .d  (label_9),
    .q  (label_22)
  );

  assign u = label_9 ? logit_9 : negate(logit_9);

  // Loss fit
  logic [31:0] loss_22;
  logic [31:0] sigmoid_22;

  sse_fit_eval u_fit_eval (
    .clk    (gated_clk),
    .u      (u),
    .loss   (loss_22),
    .sigmoid(sigmoid_22)
  );

  // Derivative and its BF16 rounding
  logic [31:0] derivative;
  logic [15:0] derivative_bf16;
  logic [31:0] loss_23;
  logic [31:0] derivative_23;
  logic [15:0] derivative_bf16_23;

  assign derivative = label_22 ? negate(sigmoid_22) : sigmoid_22;
  assign derivative_bf16 = to_bf16(derivative);

  always_ff @(posedge gated_clk) begin
    loss_23 <= loss_22;
    derivative_23 <= derivative;
    derivative_bf16_23 <= derivative_bf16;
  end

  // Element position beside the arithmetic
  logic [3:0]  position_23;
  logic [2:0]  position_26;
  logic [31:0] value_23;

  sse_epilogue_delay #(.WIDTH(4), .STAGES(STAGE_DERIVATIVE)) u_position_23 (
    .clk(gated_clk),
    .d  ({last_0, slot_0}),
    .q  (position_23)
  );

  sse_epilogue_delay #(.WIDTH(3), .STAGES(STAGE_ACCUMULATE - STAGE_DERIVATIVE)) u_position_26 (
    .clk(gated_clk),
    .d  ({position_23[3], position_23[1:0]}),
    .q  (position_26)
  );

  sse_epilogue_delay #(.WIDTH(32), .STAGES(STAGE_DERIVATIVE - STAGE_VALUE)) u_value_23 (
    .clk(gated_clk),
    .d  (value_3),
    .q  (value_23)
  );

  // Beat packing
  logic         last_23;
  logic [2:0]   slot_23;
  logic [15:0]  held [8];
  logic         first_beat;
  logic         push_derivatives;
  logic [127:0] derivative_beat;

  assign {last_23, slot_23} = position_23;
  assign push_derivatives = valid[STAGE_DERIVATIVE] & (last_23 | slot_23 == 3'd7);

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      derivative_beat[16*j +: 16] = slot_23 == 3'(j) ? derivative_bf16_23 : held[j];
    end
  end

  // Held slots are cleared once sent, so that a short final beat is padded with zeros
  always_ff @(posedge gated_clk) begin
    if (reset || push_derivatives) begin
      for (int j = 0; j < 8; j++) begin
        held[j] <= 16'd0;
      end
    end else if (valid[STAGE_DERIVATIVE]) begin
      held[slot_23] <= derivative_bf16_23;
    end
  end

  // d x s, and the loss and derivative kept in step with it
  logic [31:0] gradient_26;
  logic [31:0] loss_26;
  logic [31:0] derivative_26;

  sse_fp32_mul u_gradient (
    .clk(gated_clk),
    .a  (derivative_23),
    .b  (value_23),
    .y  (gradient_26)
  );

  sse_epilogue_delay #(.WIDTH(64), .STAGES(STAGE_ACCUMULATE - STAGE_DERIVATIVE)) u_terms_26 (
    .clk(gated_clk),
    .d  ({loss_23, derivative_23}),
    .q  ({loss_26, derivative_26})
  );

  // Combine sequence after the last element. Its partial is written back by step 4, and each add takes
  // four steps to its write-back: P0 + P1 at step 4, P2 + P3 at step 5, both at step 9, totals at step 12.
  logic       last_26;
  logic [1:0] index_26;
  logic       issue_last;
  logic [3:0] combine_step;
  logic       add_low_pair;
  logic       add_high_pair;
  logic       add_pairs;
  logic       write_issue;
  logic [1:0] write_index_issue;
  logic [2:0] write_pipe;
  logic [1:0] write_index_pipe [3];
  logic       push_summary;

  assign {last_26, index_26} = position_26;
  assign issue_last = valid[STAGE_ACCUMULATE] & last_26;

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      combine_step <= 4'd0;
    end else if (issue_last) begin
      combine_step <= 4'd1;
    end else if (combine_step == 4'(COMBINE_END)) begin
      combine_step <= 4'd0;
    end else if (combine_step != 4'd0) begin
      combine_step <= combine_step + 4'd1;
    end
  end

  assign add_low_pair = combine_step == 4'd4;
  assign add_high_pair = combine_step == 4'd5;
  assign add_pairs = combine_step == 4'd9;

  // P0 + P1 goes back into P0 and P2 + P3 into P2
  always_comb begin
    if (add_low_pair) begin
      write_issue = 1'b1;
      write_index_issue = 2'd0;
    end else if (add_high_pair) begin
      write_issue = 1'b1;
      write_index_issue = 2'd2;
    end else begin
      write_issue = valid[STAGE_ACCUMULATE];
      write_index_issue = index_26;
    end
  end

  assign push_summary = combine_step == 4'(COMBINE_END);

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      write_pipe <= 3'd0;
    end else begin
      write_pipe <= {write_pipe[1:0], write_issue};
    end
  end

  always_ff @(posedge gated_clk) begin
    write_index_pipe[0] <= write_index_issue;
    write_index_pipe[1] <= write_index_pipe[0];
    write_index_pipe[2] <= write_index_pipe[1];
  end

  // Accumulators
  logic [31:0] loss_total;
  logic [31:0] temperature_gradient_total;
  logic [31:0] bias_gradient_total;

  sse_epilogue_accumulator u_loss (
    .clk          (gated_clk),
    .reset        (reset),
    .add_low_pair (add_low_pair),
    .add_high_pair(add_high_pair),
    .add_pairs    (add_pairs),
    .index        (index_26),
    .addend       (loss_26),
    .write        (write_pipe[2]),
    .write_index  (write_index_pipe[2]),
    .clear        (push_summary),
    .total        (loss_total)
  );

  sse_epilogue_accumulator u_temperature_gradient (
    .clk          (gated_clk),
    .reset        (reset),
    .add_low_pair (add_low_pair),
    .add_high_pair(add_high_pair),
    .add_pairs    (add_pairs),
    .index        (index_26),
    .addend       (gradient_26),
    .write        (write_pipe[2]),
    .write_index  (write_index_pipe[2]),
    .clear        (push_summary),
    .total        (temperature_gradient_total)
  );

  sse_epilogue_accumulator u_bias_gradient (
    .clk          (gated_clk),
    .reset        (reset),
    .add_low_pair (add_low_pair),
    .add_high_pair(add_high_pair),
    .add_pairs    (add_pairs),
    .index        (index_26),
    .addend       (derivative_26),
    .write        (write_pipe[2]),
    .write_index  (write_index_pipe[2]),
    .clear        (push_summary),
    .total        (bias_gradient_total)
  );

  // Block summary fields, taken with the last element
  logic       nan_seen;
  logic       summary_nan;
  logic [7:0] summary_block_id;

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      nan_seen <= 1'b0;
    end else if (accept) begin
      nan_seen <= in_last ? 1'b0 : nan_seen | in_nan;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (accept && in_last) begin
      summary_nan <= nan_seen | in_nan;
      summary_block_id <= in_block_id;
    end
  end

  logic [127:0] summary_beat;

  assign summary_beat = {RESULT_SUMMARY, 15'd0, summary_nan, summary_block_id,
                         bias_gradient_total, temperature_gradient_total, loss_total};

  always_ff @(posedge gated_clk) begin
    if (reset || push_summary) begin
      first_beat <= 1'b1;
    end else if (push_derivatives) begin
      first_beat <= 1'b0;
    end
  end

  // Beat queue
  logic         queue_push;
  logic [129:0] queue_entry;
  logic         queue_pop;

  assign queue_push = push_derivatives | push_summary;
  assign queue_entry = push_summary ? {1'b0, 1'b1, summary_beat} : {first_beat, 1'b0, derivative_beat};
  assign queue_pop = beat_valid & beat_ready;

  logic queue_first;
  logic queue_last;

  sse_epilogue_queue #(.DEPTH(QUEUE_DEPTH), .WIDTH(130)) u_queue (
    .clk      (gated_clk),
    .reset    (reset),
    .test_mode(test_mode),
    .push     (queue_push),
    .push_data(queue_entry),
    .pop      (queue_pop),
    .valid    (beat_valid),
    .data     ({queue_first, queue_last, beat_data})
  );

  // Entries have no reset, so the framing bits are qualified to be known whenever no beat is offered
  assign beat_first = beat_valid & queue_first;
  assign beat_last = beat_valid & queue_last;

  // Credits: a beat is reserved with the element that completes it and the summary with the last element.
  // Elements that only fill the packer need no room in the queue.
  logic [COUNT_WIDTH-1:0] reserved;
  logic [COUNT_WIDTH-1:0] reserved_next;
  logic                   summary_pending;
  logic                   summary_pending_next;

  assign reserved_next = reserved
                       + COUNT_WIDTH'(accept && (slot == 3'd7 || in_last))
                       + COUNT_WIDTH'(accept && in_last)
                       - COUNT_WIDTH'(queue_pop);

  always_comb begin
    summary_pending_next = summary_pending;
    if (accept && in_last) begin
      summary_pending_next = 1'b1;
    end else if (push_summary) begin
      summary_pending_next = 1'b0;
    end
  end

  // Room for two more reservations, because the last element completes a beat and ends the block
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      reserved <= '0;
      summary_pending <= 1'b0;
      in_ready <= 1'b0;
      busy <= 1'b0;
    end else begin
      reserved <= reserved_next;
      summary_pending <= summary_pending_next;
      in_ready <= !summary_pending_next && reserved_next <= COUNT_WIDTH'(QUEUE_DEPTH - 2);
      busy <= reserved_next != '0 || valid_next != '0;
    end
  end

  // Sign change that keeps NaN canonical
  function automatic logic [31:0] negate(input logic [31:0] value);
    if (value[30:23] == 8'hff && value[22:0] != 23'd0) begin
      return FP32_NAN;
    end
    return {~value[31], value[30:0]};
  endfunction

  // Round to nearest even into BF16
  function automatic logic [15:0] to_bf16(input logic [31:0] value);
    logic round_up;
    round_up = value[15] & ((|value[14:0]) | value[16]);
    if (value[30:23] == 8'hff && value[22:0] != 23'd0) begin
      return BF16_NAN;
    end
    return value[31:16] + {15'd0, round_up};
  endfunction

endmodule
