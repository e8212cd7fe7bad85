// Issues the periods that score each text block: image group g outer, text group inner, D/8
// periods a pass and four steps a period. A period starts only once the tiles have been awake for
// TILE_WAKE_CYCLES, and the last period of a pass waits until the drain has requested every sum of
// the pass before it. The step register feeds the text read registers, and delay lines bring it to
// the text select, the image reads and the tile controls, so that each meets its data. The text
// select leaves a cycle early, because the buffers register its decoded form.
module sse_pass_sequencer
  import sse_pkg::*;
#(
  parameter int TEXT_EXTRA = 0,
  parameter int FEED_LATENCY = 8
) (
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 run_active,
  input  logic [5:0]           last_chunk,

  input  logic                 score_valid,
  input  logic                 score_buffer,
  input  logic [7:0]           score_block_id,
  output logic                 score_done,

  output logic                 pass_valid,
  output logic [TEXT_ROWS-1:0] pass_rows,
  output logic [7:0]           pass_block_id,
  output logic                 pass_group,
  output logic [5:0]           pass_row_base,
  output logic                 pass_block_last,
  input  logic                 drain_done,

  output logic [1:0]           text_claim,
  output logic                 text_read_valid,
  output logic                 text_read_buffer,
  output logic                 text_read_word,
  output logic [1:0]           text_read_sram,
  output logic [7:0]           text_read_address,

  output logic                 image_read_valid,
  output logic [1:0]           image_read_tile,
  output logic [5:0]           image_read_chunk,
  output logic                 image_read_group,

  output logic                 select_valid,
  output logic                 select_buffer,
  output logic [1:0]           select_step,
  output logic [1:0]           select_offset,

  output logic                 tile_step,
  output logic                 tile_first,
  output logic                 tile_last,
  output logic [TEXT_ROWS-1:0] tile_rows,
  output logic                 tile_enable,
  output logic                 feed_enable
);

  localparam int LINGER_WIDTH = $clog2(TILE_SUM_LATENCY + 1);
  localparam int WAKE_WIDTH = $clog2(TILE_WAKE_CYCLES + 1);
  localparam int FEED_HOLD = FEED_LATENCY + 2;
  localparam int FEED_WIDTH = $clog2(FEED_HOLD + 1);

  // D/8 - 1 from the decoder at the far end of the band. The configuration is static during a run
  // and changes at least two cycles before one starts, so a registered copy serves.
  logic [5:0] last_chunk_held;

  always_ff @(posedge clk) begin
    last_chunk_held <= last_chunk;
  end

  // Position of the next period
  logic [5:0] chunk;
  logic [5:0] row_base;
  logic       group;
  logic       pass_last_period;
  logic       group_last_pass;
  logic       block_last_period;

  assign pass_last_period = chunk == last_chunk_held;
  assign group_last_pass = 7'(row_base) + 7'(TEXT_ROWS) >= 7'd64;
  assign block_last_period = pass_last_period && group_last_pass && group;

  // Text rows of the pass
  logic [TEXT_ROWS-1:0] rows;
  logic                 second_word;

  always_comb begin
    for (int i = 0; i < TEXT_ROWS; i++) begin
      rows[i] = 7'(row_base) + 7'(i) < 7'd64;
    end
  end

  assign second_word = (4'(row_base[1:0]) + 4'(TEXT_ROWS) > 4'd4) && (row_base[5:2] != 4'd15);

  // Tile wake and gate
  logic                    want;
  logic                    tile_on;
  logic [WAKE_WIDTH-1:0]   tile_on_cycles;
  logic                    tile_awake;
  logic [LINGER_WIDTH-1:0] linger;

  assign want = run_active && score_valid;
  assign tile_awake = tile_on && (tile_on_cycles >= WAKE_WIDTH'(TILE_WAKE_CYCLES - 1));

  // Period launch
  logic       step_valid;
  logic [1:0] step_index;
  logic [5:0] step_chunk;
  logic       step_group;
  logic [5:0] step_row_base;
  logic       step_buffer;
  logic       step_pass_first;
  logic       step_pass_last;
  logic [TEXT_ROWS-1:0] step_rows;
  logic       step_second_word;
  logic       drain_owed;
  logic       period_free;
  logic       launch;

  assign period_free = !step_valid || (step_index == 2'd3);
  assign launch = want && tile_awake && period_free && !(pass_last_period && drain_owed);
  assign score_done = launch && block_last_period;

  always_ff @(posedge clk) begin
    if (reset) begin
      chunk <= '0;
      row_base <= '0;
      group <= 1'b0;
    end else if (launch) begin
      if (!pass_last_period) begin
        chunk <= chunk + 6'd1;
      end else begin
        chunk <= '0;
        if (!group_last_pass) begin
          row_base <= row_base + 6'(TEXT_ROWS);
        end else begin
          row_base <= '0;
          group <= !group;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      step_valid <= 1'b0;
      step_index <= '0;
      step_chunk <= '0;
      step_group <= 1'b0;
      step_row_base <= '0;
      step_buffer <= 1'b0;
      step_pass_first <= 1'b0;
      step_pass_last <= 1'b0;
      step_rows <= '0;
      step_second_word <= 1'b0;
    end else if (launch) begin
      step_valid <= 1'b1;
      step_index <= '0;
      step_chunk <= chunk;
      step_group <= group;
      step_row_base <= row_base;
      step_buffer <= score_buffer;
      step_pass_first <= chunk == '0;
      step_pass_last <= pass_last_period;
      step_rows <= rows;
      step_second_word <= second_word;
    end else if (step_valid && step_index != 2'd3) begin
      step_index <= step_index + 2'd1;
    end else begin
      step_valid <= 1'b0;
    end
  end

  // Drain hold
  always_ff @(posedge clk) begin
    if (reset) begin
      drain_owed <= 1'b0;
    end else if (launch && pass_last_period) begin
      drain_owed <= 1'b1;
    end else if (drain_done) begin
      drain_owed <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      pass_valid <= 1'b0;
      pass_rows <= '0;
      pass_block_id <= '0;
      pass_group <= 1'b0;
      pass_row_base <= '0;
      pass_block_last <= 1'b0;
    end else begin
      pass_valid <= launch && pass_last_period;
      if (launch && pass_last_period) begin
        pass_rows <= rows;
        pass_block_id <= score_block_id;
        pass_group <= group;
        pass_row_base <= row_base;
        pass_block_last <= block_last_period;
      end
    end
  end

  // Tile enable, kept open TILE_SUM_LATENCY cycles after the last step
  always_ff @(posedge clk) begin
    if (reset) begin
      tile_on <= 1'b0;
      tile_on_cycles <= '0;
      linger <= '0;
    end else begin
      tile_on <= want || step_valid || (linger != '0);
      if (!tile_on) begin
        tile_on_cycles <= '0;
      end else if (tile_on_cycles != WAKE_WIDTH'(TILE_WAKE_CYCLES)) begin
        tile_on_cycles <= tile_on_cycles + 1'b1;
      end
      if (step_valid) begin
        linger <= LINGER_WIDTH'(TILE_SUM_LATENCY);
      end else if (linger != '0) begin
        linger <= linger - 1'b1;
      end
    end
  end

  // Feeder clock enable, open until the last step has passed the port registers of tiles 3 and 7
  logic [FEED_WIDTH-1:0] feed_linger;

  always_ff @(posedge clk) begin
    if (reset) begin
      feed_linger <= '0;
      feed_enable <= 1'b0;
    end else begin
      feed_enable <= launch || step_valid || (feed_linger != '0);
      if (launch || step_valid) begin
        feed_linger <= FEED_WIDTH'(FEED_HOLD);
      end else if (feed_linger != '0) begin
        feed_linger <= feed_linger - 1'b1;
      end
    end
  end

  // Text reads, one word at step 0 and the next row quad at step 1 when the group crosses it. They
  // are registered on their way to the buffers, and text_claim tells exchange out a cycle ahead
  // which buffer the next read takes.
  logic [3:0] read_quad;
  logic       read_next;

  assign read_quad = step_row_base[5:2] + 4'(step_index[0]);
  assign read_next = step_valid && ((step_index == 2'd0) || ((step_index == 2'd1) && step_second_word));
  assign text_claim[0] = read_next && (step_buffer == 1'b0);
  assign text_claim[1] = read_next && (step_buffer == 1'b1);

  always_ff @(posedge clk) begin
    if (reset) begin
      text_read_valid <= 1'b0;
    end else begin
      text_read_valid <= read_next;
    end
  end

  always_ff @(posedge clk) begin
    text_read_buffer <= step_buffer;
    text_read_word <= step_index[0];
    text_read_sram <= read_quad[3:2];
    text_read_address <= {read_quad[1:0], step_chunk};
  end

  // Delay to the text select, one cycle ahead of the image reads, which meet the registered text
  // read's window
  localparam int CONTROL_FIELDS = 3 + TEXT_ROWS + 1;
  localparam int READ_FIELDS = 13 + CONTROL_FIELDS;

  logic [CONTROL_FIELDS-1:0] step_control;
  logic                      control_first;
  logic                      control_last;

  assign control_first = step_valid && (step_index == 2'd0) && step_pass_first;
  assign control_last = step_valid && (step_index == 2'd0) && step_pass_last;
  assign step_control = {step_valid, control_first, control_last, step_rows, tile_on};

  logic [READ_FIELDS-1:0]    select_fields;
  logic [5:0]                select_chunk;
  logic                      select_group;
  logic [CONTROL_FIELDS-1:0] select_control;
  logic [CONTROL_FIELDS-1:0] image_control;

  sse_delay_line #(
    .WIDTH (READ_FIELDS),
    .STAGES(3 + TEXT_EXTRA)
  ) u_select_delay (
    .clk  (clk),
    .reset(reset),
    .d    ({step_valid, step_index, step_chunk, step_group, step_row_base[1:0], step_buffer, step_control}),
    .q    (select_fields)
  );

  assign {select_valid, select_step, select_chunk, select_group, select_offset, select_buffer, select_control} =
    select_fields;

  sse_delay_line #(
    .WIDTH (10 + CONTROL_FIELDS),
    .STAGES(1)
  ) u_image_delay (
    .clk  (clk),
    .reset(reset),
    .d    ({select_valid, select_step, select_chunk, select_group, select_control}),
    .q    ({image_read_valid, image_read_tile, image_read_chunk, image_read_group, image_control})
  );

  // Delay to the tile controls, which meet the text at the spine's entry registers
  sse_delay_line #(
    .WIDTH (CONTROL_FIELDS),
    .STAGES(2)
  ) u_control_delay (
    .clk  (clk),
    .reset(reset),
    .d    (image_control),
    .q    ({tile_step, tile_first, tile_last, tile_rows, tile_enable})
  );

endmodule
