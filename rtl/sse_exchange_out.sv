// Exchange out: sends a forwarded block, header first, from the buffer that holds it. Words are
// read into the buffer's word register, one at a time, and taken a beat a cycle into a beat
// register at this end of the band, which pushes into a four-beat queue whose head drives the
// port. The read request is registered on its way along the band, and the word register loads in
// the third cycle after the read starts. So the next word is read while up to four beats of the
// current one are still to be taken, but only when the queue has room for all of them and for
// the beat in flight. A read never meets a cycle in which the text feed reads the same buffer,
// which feed_claim gives a cycle ahead.
module sse_exchange_out (
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 core_open,
  input  logic [5:0]           last_chunk,

  input  logic                 forward_valid,
  input  logic                 forward_buffer,
  input  logic [7:0]           forward_block_id,
  output logic                 forward_done,
  output logic                 forward_sent,

  input  logic [1:0]           feed_claim,
  output logic                 read_valid,
  output logic                 read_buffer,
  output logic [1:0]           read_sram,
  output logic [7:0]           read_address,
  output logic                 beat_take,
  input  logic [63:0]          beat_data,

  output logic                 xout_valid,
  output logic                 xout_first,
  output logic                 xout_last,
  output logic [63:0]          xout_data,
  input  logic                 xout_ready
);

  localparam int QUEUE_DEPTH = 4;

  // Output queue, head at entry 0
  logic [QUEUE_DEPTH-1:0] queue_valid;
  logic [63:0]            queue_data [QUEUE_DEPTH];
  logic [QUEUE_DEPTH-1:0] queue_first;
  logic [QUEUE_DEPTH-1:0] queue_last;
  logic [2:0]             queue_count;
  logic [2:0]             queue_free;
  logic                   pop;
  logic                   push;
  logic [63:0]            push_data;
  logic                   push_first;
  logic                   push_last;

  assign queue_free = 3'(QUEUE_DEPTH) - queue_count;
  assign xout_valid = queue_valid[0] && core_open;
  assign xout_first = queue_first[0];
  assign xout_last = queue_last[0];
  assign xout_data = queue_data[0];
  assign pop = xout_valid && xout_ready;
  assign forward_sent = pop && queue_last[0];

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_valid <= '0;
      queue_first <= '0;
      queue_last <= '0;
      queue_count <= '0;
    end else begin
      queue_count <= queue_count + 3'(push) - 3'(pop);
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        if (pop) begin
          if (push && (3'(i) == queue_count - 3'd1)) begin
            queue_valid[i] <= 1'b1;
            queue_first[i] <= push_first;
            queue_last[i] <= push_last;
          end else if (i < QUEUE_DEPTH - 1) begin
            queue_valid[i] <= queue_valid[i+1];
            queue_first[i] <= queue_first[i+1];
            queue_last[i] <= queue_last[i+1];
          end else begin
            queue_valid[i] <= 1'b0;
          end
        end else if (push && (3'(i) == queue_count)) begin
          queue_valid[i] <= 1'b1;
          queue_first[i] <= push_first;
          queue_last[i] <= push_last;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      if (pop) begin
        if (push && (3'(i) == queue_count - 3'd1)) begin
          queue_data[i] <= push_data;
        end else if (i < QUEUE_DEPTH - 1) begin
          queue_data[i] <= queue_data[i+1];
        end
      end else if (push && (3'(i) == queue_count)) begin
        queue_data[i] <= push_data;
      end
    end
  end

  // D/8 - 1 from the decoder at the far end of the band. The configuration is static during a run
  // and changes at least two cycles before one starts, so a registered copy serves.
  logic [5:0] last_chunk_held;

  always_ff @(posedge clk) begin
    last_chunk_held <= last_chunk;
  end

  // Block state
  logic       active;
  logic [5:0] read_chunk;
  logic [3:0] read_quad;
  logic       reads_done;
  logic       final_read;

  assign final_read = (read_quad == 4'd15) && (read_chunk == last_chunk_held);

  // Word register state
  logic [2:0] beats_left;
  logic       word_final;
  logic [2:0] read_pending;
  logic [2:0] read_pending_final;
  logic       room;
  logic [2:0] queue_used;
  logic       header_push;
  logic       take;
  logic       read_start;

  // Beat in flight, taken from the far buffer in one cycle and pushed in the next. Counting it in
  // the queue's room keeps the data path from the buffers free of the queue's push select.
  logic        beat_pending;
  logic        beat_pending_last;
  logic [63:0] beat_held;

  assign room = queue_count != 3'(QUEUE_DEPTH);
  assign queue_used = queue_count + 3'(beat_pending);
  assign header_push = !active && forward_valid && room;
  assign take = active && (beats_left != '0) && (queue_used < 3'(QUEUE_DEPTH));
  assign read_start = active && !reads_done && (read_pending == '0) && !feed_claim[forward_buffer] &&
                      (4'(beats_left) + 4'(beat_pending) <= 4'(queue_free));

  assign push = header_push || beat_pending;
  assign push_data = header_push ? {56'd0, forward_block_id} : beat_held;
  assign push_first = header_push;
  assign push_last = beat_pending && beat_pending_last;
  assign forward_done = push_last;
  assign beat_take = take;

  always_ff @(posedge clk) begin
    if (reset) begin
      beat_pending <= 1'b0;
      beat_pending_last <= 1'b0;
    end else begin
      beat_pending <= take;
      beat_pending_last <= take && word_final && (beats_left == 3'd1);
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      beat_held <= beat_data;
    end
  end

  // Read request, registered on its way along the band
  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= read_start;
    end
  end

  always_ff @(posedge clk) begin
    read_buffer <= forward_buffer;
    read_sram <= read_quad[3:2];
    read_address <= {read_quad[1:0], read_chunk};
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      active <= 1'b0;
      read_chunk <= '0;
      read_quad <= '0;
      reads_done <= 1'b0;
    end else if (header_push) begin
      active <= 1'b1;
      read_chunk <= '0;
      read_quad <= '0;
      reads_done <= 1'b0;
    end else begin
      if (forward_done) begin
        active <= 1'b0;
      end
      if (read_start) begin
        reads_done <= final_read;
        if (read_chunk == last_chunk_held) begin
          read_chunk <= '0;
          read_quad <= read_quad + 4'd1;
        end else begin
          read_chunk <= read_chunk + 6'd1;
        end
      end
    end
  end

  // The word register loads at the end of the third cycle after the read
  always_ff @(posedge clk) begin
    if (reset) begin
      read_pending <= '0;
      read_pending_final <= '0;
      beats_left <= '0;
      word_final <= 1'b0;
    end else begin
      read_pending <= {read_pending[1:0], read_start};
      read_pending_final <= {read_pending_final[1:0], read_start && final_read};
      if (read_pending[2]) begin
        beats_left <= 3'd4;
        word_final <= read_pending_final[2];
      end else if (take) begin
        beats_left <= beats_left - 3'd1;
      end
    end
  end

endmodule
