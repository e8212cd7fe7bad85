// Exchange in: frames text blocks and writes their data beats into the buffer being filled. Beats
// are registered at the port and framed in the next cycle, where a wrong length drops the block.
// Every fourth data beat completes a word, written as row quad x 64 + chunk, and the framed beats
// are registered again on their way along the band to the buffers, as are the block's arrival and
// drops on their way to run control. Because the framing and that register lag the port, ready is
// low in the cycle after a beat that could end a block, and until the block's arrival is registered
// for run control (three cycles) when it does end one. No beat of a later block is then taken
// before the buffer state has caught up.
module sse_exchange_in (
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 core_open,
  input  logic [5:0]           last_chunk,

  input  logic                 xin_valid,
  input  logic                 xin_first,
  input  logic                 xin_last,
  input  logic [63:0]          xin_data,
  output logic                 xin_ready,

  input  logic                 receive_allowed,
  input  logic                 fill_buffer,
  output logic                 block_received,
  output logic [7:0]           block_id,
  output logic [1:0]           block_drops,

  output logic                 beat_valid,
  output logic                 beat_buffer,
  output logic [1:0]           beat_slice,
  output logic [63:0]          beat_data,
  output logic                 word_write,
  output logic [1:0]           word_sram,
  output logic [7:0]           word_address
);

  // Port registers
  logic        ready;
  logic        accept;
  logic        in_valid;
  logic        in_first;
  logic        in_last;
  logic [63:0] in_data;

  assign xin_ready = ready && core_open;
  assign accept = xin_valid && xin_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      in_first <= xin_first;
      in_last <= xin_last;
      in_data <= xin_data;
    end
  end

  // D/8 - 1 from the decoder at the far end of the band. The configuration is static during a run
  // and changes at least two cycles before one starts, so a registered copy serves.
  logic [5:0] last_chunk_held;

  always_ff @(posedge clk) begin
    last_chunk_held <= last_chunk;
  end

  // Framing
  logic       open;
  logic [1:0] slice;
  logic [5:0] chunk;
  logic [3:0] quad;
  logic       final_beat;
  logic       header;
  logic       data_beat;

  assign final_beat = (quad == 4'd15) && (chunk == last_chunk_held) && (slice == 2'd3);
  assign header = in_valid && in_first;
  assign data_beat = in_valid && !in_first && open;

  logic cut_drop;
  logic short_drop;
  logic long_drop;
  logic received;

  assign cut_drop = header && open;
  assign short_drop = (header && in_last) || (data_beat && in_last && !final_beat);
  assign long_drop = data_beat && final_beat && !in_last;
  assign received = data_beat && final_beat && in_last;

  // Arrival and drops, registered on their way to run control
  always_ff @(posedge clk) begin
    if (reset) begin
      block_received <= 1'b0;
      block_drops <= '0;
    end else begin
      block_received <= received;
      block_drops <= 2'(cut_drop) + 2'(short_drop || long_drop);
    end
  end

  logic       open_next;
  logic [1:0] slice_next;
  logic [5:0] chunk_next;
  logic [3:0] quad_next;

  always_comb begin
    open_next = open;
    slice_next = slice;
    chunk_next = chunk;
    quad_next = quad;
    if (header) begin
      open_next = !in_last;
      slice_next = '0;
      chunk_next = '0;
      quad_next = '0;
    end else if (data_beat) begin
      open_next = !in_last && !final_beat;
      slice_next = slice + 2'd1;
      if (slice == 2'd3) begin
        if (chunk == last_chunk_held) begin
          chunk_next = '0;
          quad_next = quad + 4'd1;
        end else begin
          chunk_next = chunk + 6'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      open <= 1'b0;
      slice <= '0;
      chunk <= '0;
      quad <= '0;
    end else begin
      open <= open_next;
      slice <= slice_next;
      chunk <= chunk_next;
      quad <= quad_next;
    end
  end

  always_ff @(posedge clk) begin
    if (header) begin
      block_id <= in_data[7:0];
    end
  end

  // Ready
  logic final_next;

  assign final_next = open_next && (quad_next == 4'd15) && (chunk_next == last_chunk_held) &&
                      (slice_next == 2'd3);

  always_ff @(posedge clk) begin
    if (reset) begin
      ready <= 1'b0;
    end else begin
      ready <= receive_allowed && !received && !block_received && !(final_next && accept);
    end
  end

  // Beats to the buffer being filled, registered for the way to buffer B at the far end
  always_ff @(posedge clk) begin
    if (reset) begin
      beat_valid <= 1'b0;
      word_write <= 1'b0;
    end else begin
      beat_valid <= data_beat;
      word_write <= data_beat && (slice == 2'd3);
    end
  end

  always_ff @(posedge clk) begin
    beat_buffer <= fill_buffer;
    beat_slice <= slice;
    beat_data <= in_data;
    word_sram <= quad[3:2];
    word_address <= {quad[1:0], chunk};
  end

endmodule
