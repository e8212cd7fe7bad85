// Run state, text buffer ownership and the run's counters. Blocks fill the two text buffers in
// turn, so the fill, score and forward pointers each step A, B, A and so on. A buffer is free
// again once the feed has read it for the last time and, for a forwarded block, exchange out has
// taken its last word. The run ends when every result packet has left the epilogue and every
// forwarded block has been sent.
module sse_run_control (
  input  logic       clk,
  input  logic       reset,
  input  logic       start,
  input  logic [7:0] blocks_to_score,
  input  logic [7:0] blocks_to_forward,
  output logic       run_active,

  output logic       fill_buffer,
  output logic       receive_allowed,
  input  logic       block_received,
  input  logic [7:0] block_id,
  input  logic [1:0] block_drops,

  output logic       score_valid,
  output logic       score_buffer,
  output logic [7:0] score_block_id,
  input  logic       score_done,

  output logic       forward_valid,
  output logic       forward_buffer,
  output logic [7:0] forward_block_id,
  input  logic       forward_done,
  input  logic       forward_sent,

  input  logic       result_sent,
  input  logic       epilogue_busy,
  input  logic       element_nan,

  output logic [7:0] blocks_scored,
  output logic [7:0] blocks_received,
  output logic [7:0] blocks_forwarded,
  output logic [7:0] xin_drops,
  output logic       nan_seen
);

  // Buffer state
  logic [1:0] full;
  logic [1:0] scored;
  logic [1:0] forward_needed;
  logic [7:0] buffer_block_id [2];
  logic       fill_pointer;
  logic       score_pointer;
  logic       forward_pointer;

  // Configuration copies. The decoder sits at the far end of the band, and its fields are static
  // during a run and change at least two cycles before one starts.
  logic [7:0] score_target;
  logic [7:0] forward_target;

  always_ff @(posedge clk) begin
    score_target <= blocks_to_score;
    forward_target <= (blocks_to_forward < blocks_to_score) ? blocks_to_forward : blocks_to_score;
  end

  // Run end flags, set in the cycle in which their counter reaches its target
  logic received_all;
  logic scored_all;
  logic forwarded_all;

  assign fill_buffer = fill_pointer;
  assign receive_allowed = run_active && !received_all && !full[fill_pointer];

  assign score_valid = full[score_pointer] && !scored[score_pointer];
  assign score_buffer = score_pointer;
  assign score_block_id = buffer_block_id[score_pointer];

  assign forward_valid = full[forward_pointer] && forward_needed[forward_pointer];
  assign forward_buffer = forward_pointer;
  assign forward_block_id = buffer_block_id[forward_pointer];

  always_ff @(posedge clk) begin
    if (reset || start) begin
      fill_pointer <= 1'b0;
      score_pointer <= 1'b0;
      forward_pointer <= 1'b0;
    end else begin
      if (block_received) begin
        fill_pointer <= !fill_pointer;
      end
      if (score_done) begin
        score_pointer <= !score_pointer;
      end
      if (forward_done) begin
        forward_pointer <= !forward_pointer;
      end
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_buffer
    logic release_buffer;

    assign release_buffer = full[b] && scored[b] && !forward_needed[b];

    always_ff @(posedge clk) begin
      if (reset || start) begin
        full[b] <= 1'b0;
        scored[b] <= 1'b0;
        forward_needed[b] <= 1'b0;
      end else if (block_received && (fill_pointer == b)) begin
        full[b] <= 1'b1;
        scored[b] <= 1'b0;
        forward_needed[b] <= blocks_received < forward_target;
      end else if (release_buffer) begin
        full[b] <= 1'b0;
        scored[b] <= 1'b0;
      end else begin
        if (score_done && (score_pointer == b)) begin
          scored[b] <= 1'b1;
        end
        if (forward_done && (forward_pointer == b)) begin
          forward_needed[b] <= 1'b0;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (block_received && (fill_pointer == b)) begin
        buffer_block_id[b] <= block_id;
      end
    end
  end

  // Run
  logic run_done;

  assign run_done = scored_all && forwarded_all && !epilogue_busy;

  always_ff @(posedge clk) begin
    if (reset) begin
      run_active <= 1'b0;
    end else if (start) begin
      run_active <= 1'b1;
    end else if (run_done) begin
      run_active <= 1'b0;
    end
  end

  // Run counters
  always_ff @(posedge clk) begin
    if (reset || start) begin
      blocks_scored <= '0;
      blocks_received <= '0;
      blocks_forwarded <= '0;
      nan_seen <= 1'b0;
    end else begin
      if (result_sent) begin
        blocks_scored <= blocks_scored + 8'd1;
      end
      if (block_received) begin
        blocks_received <= blocks_received + 8'd1;
      end
      if (forward_sent) begin
        blocks_forwarded <= blocks_forwarded + 8'd1;
      end
      if (element_nan && run_active) begin
        nan_seen <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      received_all <= 1'b1;
      scored_all <= 1'b1;
      forwarded_all <= 1'b1;
    end else if (start) begin
      received_all <= score_target == 8'd0;
      scored_all <= score_target == 8'd0;
      forwarded_all <= forward_target == 8'd0;
    end else begin
      if (block_received) begin
        received_all <= blocks_received + 8'd1 == score_target;
      end
      if (result_sent) begin
        scored_all <= blocks_scored + 8'd1 == score_target;
      end
      if (forward_sent) begin
        forwarded_all <= blocks_forwarded + 8'd1 == forward_target;
      end
    end
  end

  // Drops count until saturation and clear only at reset
  logic [8:0] drops_sum;

  assign drops_sum = 9'(xin_drops) + 9'(block_drops);

  always_ff @(posedge clk) begin
    if (reset) begin
      xin_drops <= '0;
    end else if (drops_sum[8]) begin
      xin_drops <= 8'hff;
    end else begin
      xin_drops <= drops_sum[7:0];
    end
  end

endmodule
