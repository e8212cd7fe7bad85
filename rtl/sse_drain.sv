// Drains the sums of each pass from tile 0 to 7, in unit order, into the epilogue. The first
// request of a pass waits START_DELAY cycles after the pass's last period was launched, so that it
// reaches tile 0 when the sums are held. Requests run one a cycle against credits for a queue in
// front of the epilogue, and the tiles' results merge through one register per tile row. At the
// queue's head the pass, tile, row and column of each element give its label and last flag.
module sse_drain
  import sse_pkg::*;
#(
  parameter int START_DELAY = 18,
  parameter int QUEUE_DEPTH = 8
) (
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 test_mode,
  input  logic [7:0]           own_block,

  input  logic                 pass_valid,
  input  logic [TEXT_ROWS-1:0] pass_rows,
  input  logic [7:0]           pass_block_id,
  input  logic                 pass_group,
  input  logic [5:0]           pass_row_base,
  input  logic                 pass_block_last,
  output logic                 drain_done,

  output logic [TILES-1:0]     drain_request,
  input  logic [TILES-1:0]     res_valid,
  input  logic [SUM_WIDTH-1:0] res_sum [TILES],
  input  logic [TILES-1:0]     res_nan,

  output logic                 element_valid,
  input  logic                 element_ready,
  output logic [SUM_WIDTH-1:0] element_sum,
  output logic                 element_nan,
  output logic                 element_label,
  output logic                 element_last,
  output logic [7:0]           element_block_id,
  output logic                 nan_pushed
);

  localparam int TIMER_WIDTH = $clog2(START_DELAY + 1);
  localparam int CREDIT_WIDTH = $clog2(QUEUE_DEPTH + 1);
  localparam int POINTER_WIDTH = $clog2(QUEUE_DEPTH);

  typedef struct packed {
    logic [7:0] block_id;
    logic       group;
    logic [5:0] row_base;
    logic       block_last;
    logic [2:0] rows;
  } pass_t;

  // Pass waiting for its drain
  pass_t pending;
  logic [2:0] pass_row_count;

  always_comb begin
    pass_row_count = '0;
    for (int i = 0; i < TEXT_ROWS; i++) begin
      pass_row_count = pass_row_count + 3'(pass_rows[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (pass_valid) begin
      pending.block_id <= pass_block_id;
      pending.group <= pass_group;
      pending.row_base <= pass_row_base;
      pending.block_last <= pass_block_last;
      pending.rows <= pass_row_count;
    end
  end

  // Pass descriptors, from the first request to the last element
  pass_t      descriptor [2];
  logic       descriptor_write;
  logic       descriptor_read;
  logic [1:0] descriptor_count;
  logic       descriptor_push;
  logic       descriptor_pop;
  pass_t      head;

  assign head = descriptor[descriptor_read];

  always_ff @(posedge clk) begin
    if (reset) begin
      descriptor_write <= 1'b0;
      descriptor_read <= 1'b0;
      descriptor_count <= '0;
    end else begin
      descriptor_count <= descriptor_count + 2'(descriptor_push) - 2'(descriptor_pop);
      if (descriptor_push) begin
        descriptor_write <= !descriptor_write;
      end
      if (descriptor_pop) begin
        descriptor_read <= !descriptor_read;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (descriptor_push) begin
      descriptor[descriptor_write] <= pending;
    end
  end

  // Requests
  typedef enum logic [1:0] {
    IDLE,
    WAIT,
    ISSUE
  } state_t;

  state_t                  state;
  logic [TIMER_WIDTH-1:0]  timer;
  logic [2:0]              tile;
  logic [4:0]              count;
  logic [4:0]              count_last;
  logic [CREDIT_WIDTH-1:0] credits;
  logic                    request;
  logic                    pop;

  assign descriptor_push = (state == WAIT) && (timer == '0) && (descriptor_count != 2'd2);
  assign request = (state == ISSUE) && (credits != '0);
  assign drain_done = request && (count == count_last) && (tile == 3'd7);

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
      timer <= '0;
      tile <= '0;
      count <= '0;
      count_last <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (pass_valid) begin
            state <= WAIT;
            timer <= TIMER_WIDTH'(START_DELAY);
          end
        end
        WAIT: begin
          if (descriptor_push) begin
            state <= ISSUE;
            tile <= '0;
            count <= '0;
            count_last <= {pending.rows - 3'd1, 2'b11};
          end else if (timer != '0) begin
            timer <= timer - 1'b1;
          end
        end
        default: begin
          if (request) begin
            if (count != count_last) begin
              count <= count + 5'd1;
            end else begin
              count <= '0;
              tile <= tile + 3'd1;
              if (tile == 3'd7) begin
                state <= IDLE;
              end
            end
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      drain_request <= '0;
      credits <= CREDIT_WIDTH'(QUEUE_DEPTH);
    end else begin
      drain_request <= request ? (TILES'(1) << tile) : '0;
      credits <= credits - CREDIT_WIDTH'(request) + CREDIT_WIDTH'(pop);
    end
  end

  // Merge, one register per tile row
  logic [1:0]           merge_valid;
  logic [SUM_WIDTH-1:0] merge_sum [2];
  logic [1:0]           merge_nan;

  for (genvar h = 0; h < 2; h++) begin : g_merge
    logic [SUM_WIDTH-1:0] sum;
    logic                 nan;

    always_comb begin
      sum = '0;
      nan = 1'b0;
      for (int k = 4 * h; k < 4 * h + 4; k++) begin
        sum = sum | (res_valid[k] ? res_sum[k] : '0);
        nan = nan | (res_valid[k] && res_nan[k]);
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        merge_valid[h] <= 1'b0;
      end else begin
        merge_valid[h] <= |res_valid[4*h+:4];
      end
    end

    always_ff @(posedge clk) begin
      merge_sum[h] <= sum;
      merge_nan[h] <= nan;
    end
  end

  // Queue in front of the epilogue
  logic [SUM_WIDTH-1:0]     queue_sum [QUEUE_DEPTH];
  logic [QUEUE_DEPTH-1:0]   queue_nan;
  logic [POINTER_WIDTH-1:0] queue_write;
  logic [POINTER_WIDTH-1:0] queue_read;
  logic [CREDIT_WIDTH-1:0]  queue_count;
  logic                     push;
  logic [SUM_WIDTH-1:0]     push_sum;
  logic                     push_nan;

  assign push = |merge_valid;
  assign push_sum = merge_sum[0] | merge_sum[1];
  assign push_nan = |merge_nan;
  assign nan_pushed = push && push_nan;

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_write <= '0;
      queue_read <= '0;
      queue_count <= '0;
    end else begin
      queue_count <= queue_count + CREDIT_WIDTH'(push) - CREDIT_WIDTH'(pop);
      if (push) begin
        queue_write <= queue_write + 1'b1;
      end
      if (pop) begin
        queue_read <= queue_read + 1'b1;
      end
    end
  end

  // Each queue entry on its own gated clock
  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_entry
    logic                 entry_clk;
    logic [SUM_WIDTH-1:0] held_sum;
    logic                 held_nan;

    sse_clock_gate u_entry_gate (
      .clk        (clk),
      .enable     ((push && queue_write == POINTER_WIDTH'(i)) || reset),
      .test_enable(test_mode),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      held_sum <= push_sum;
      held_nan <= push_nan;
    end

    assign queue_sum[i] = held_sum;
    assign queue_nan[i] = held_nan;
  end

  // The own block id comes from the decoder at the far end of the band. It is static during a run
  // and changes at least two cycles before one starts, so a registered copy serves.
  logic [7:0] own_block_held;

  always_ff @(posedge clk) begin
    own_block_held <= own_block;
  end

  // Element position and label
  logic [2:0] out_tile;
  logic [1:0] out_row;
  logic [2:0] out_column;
  logic       pass_end;
  logic [5:0] image_row;
  logic [5:0] text_row;

  assign element_valid = queue_count != '0;
  assign element_sum = queue_sum[queue_read];
  assign element_nan = queue_nan[queue_read];
  assign pop = element_valid && element_ready;

  assign pass_end = (out_tile == 3'd7) && (out_row == 2'd3) && (out_column == head.rows - 3'd1);
  assign image_row = {head.group, out_tile, out_row};
  assign text_row = head.row_base + 6'(out_column);
  assign element_label = (head.block_id == own_block_held) && (image_row == text_row);
  assign element_last = head.block_last && pass_end;
  assign element_block_id = head.block_id;
  assign descriptor_pop = pop && pass_end;

  always_ff @(posedge clk) begin
    if (reset) begin
      out_tile <= '0;
      out_row <= '0;
      out_column <= '0;
    end else if (pop) begin
      if (out_column != head.rows - 3'd1) begin
        out_column <= out_column + 3'd1;
      end else begin
        out_column <= '0;
        out_row <= out_row + 2'd1;
        if (out_row == 2'd3) begin
          out_tile <= out_tile + 3'd1;
        end
      end
    end
  end

endmodule
