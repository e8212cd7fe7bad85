// Frames and decodes fabric request packets on the core clock. A beat with first opens a packet and decides it from
// the opcode in its header; configure, start and status act at once, image write data beats are handed on as
// 128-bit beats with their word index and half, and anything else is discarded up to its last beat. A rejected,
// unknown or malformed packet of more than one beat is counted only at its last beat, so a packet cut by the next
// first is counted nowhere. Popping stops while a status request waits for the result path to take it.
module sse_request_decoder (
  input  logic         clk,
  input  logic         reset,

  input  logic         beat_valid,
  output logic         beat_ready,
  input  logic         beat_first,
  input  logic         beat_last,
  input  logic [127:0] beat_data,

  input  logic         run_active,

  output logic [9:0]   cfg_dim,
  output logic [31:0]  cfg_temperature,
  output logic [31:0]  cfg_bias,
  output logic [7:0]   cfg_own_block,
  output logic [7:0]   cfg_blocks_to_score,
  output logic [7:0]   cfg_blocks_to_forward,

  output logic         start,

  output logic         image_beat_valid,
  output logic         image_beat_half,
  output logic [9:0]   image_beat_index,
  output logic [127:0] image_beat_data,

  output logic         status_request,
  input  logic         status_taken,

  output logic [7:0]   config_rejects,
  output logic [7:0]   unknown_opcodes,
  output logic [7:0]   write_rejects,
  output logic [7:0]   start_rejects,
  output logic [7:0]   format_errors
);

  import sse_pkg::OP_CONFIG;
  import sse_pkg::OP_START;
  import sse_pkg::OP_IMAGE_WRITE;
  import sse_pkg::OP_STATUS;
  import sse_pkg::RESET_DIM;
  import sse_pkg::RESET_TEMPERATURE;
  import sse_pkg::RESET_BIAS;

  typedef enum logic [1:0] {
    IDLE,
    IMAGE,
    DISCARD
  } packet_state_t;

  packet_state_t packet_state;
  logic          take;
  logic          header;
  logic [7:0]    opcode;
  logic          single;
  logic          busy;
  logic          start_pending;
  logic [9:0]    new_dim;
  logic          dim_valid;
  logic          high_half;
  logic          image_data_beat;
  logic [9:0]    image_index;
  logic          packet_end;

  logic          header_unknown_opcode;
  logic          header_write_reject;
  logic          header_format_error;
  logic          pending_unknown_opcode;
  logic          pending_write_reject;
  logic          pending_format_error;

  logic          count_config_reject;
  logic          count_unknown_opcode;
  logic          count_write_reject;
  logic          count_start_reject;
  logic          count_format_error;
  logic          accept_config;
  logic          accept_start;
  logic          accept_status;
  logic          accept_image;

  assign beat_ready = !status_request;
  assign take = beat_valid && beat_ready;
  assign header = take && beat_first;
  assign opcode = beat_data[127:120];
  assign single = beat_last;

  // A start counts as a run until the sequencer reports the run
  assign busy = run_active || start_pending;

  // Header decisions
  assign new_dim = beat_data[73:64];
  assign dim_valid = new_dim[2:0] == 3'd0 && new_dim != 10'd0 && new_dim <= 10'd512;

  always_comb begin
    count_config_reject = 1'b0;
    header_unknown_opcode = 1'b0;
    header_write_reject = 1'b0;
    count_start_reject = 1'b0;
    header_format_error = 1'b0;
    accept_config = 1'b0;
    accept_start = 1'b0;
    accept_status = 1'b0;
    accept_image = 1'b0;
    if (header) begin
      case (opcode)
        OP_CONFIG: begin
          if (!single) begin
            header_format_error = 1'b1;
          end else if (busy || !dim_valid) begin
            count_config_reject = 1'b1;
          end else begin
            accept_config = 1'b1;
          end
        end
        OP_START: begin
          if (!single) begin
            header_format_error = 1'b1;
          end else if (busy || cfg_blocks_to_score == 8'd0) begin
            count_start_reject = 1'b1;
          end else begin
            accept_start = 1'b1;
          end
        end
        OP_STATUS: begin
          if (!single) begin
            header_format_error = 1'b1;
          end else begin
            accept_status = 1'b1;
          end
        end
        OP_IMAGE_WRITE: begin
          if (busy) begin
            header_write_reject = 1'b1;
          end else begin
            accept_image = 1'b1;
          end
        end
        default: begin
          header_unknown_opcode = 1'b1;
        end
      endcase
    end
  end

  // Counts held to the packet end
  assign packet_end = take && beat_last && !beat_first;

  always_ff @(posedge clk) begin
    if (reset) begin
      pending_unknown_opcode <= 1'b0;
      pending_write_reject <= 1'b0;
      pending_format_error <= 1'b0;
    end else if (take && (beat_first || beat_last)) begin
      pending_unknown_opcode <= header_unknown_opcode && !beat_last;
      pending_write_reject <= header_write_reject && !beat_last;
      pending_format_error <= header_format_error && !beat_last;
    end
  end

  assign count_unknown_opcode = (header_unknown_opcode && single) || (packet_end && pending_unknown_opcode);
  assign count_write_reject = (header_write_reject && single) || (packet_end && pending_write_reject);
  assign count_format_error = packet_end && pending_format_error;

  // Framing
  always_ff @(posedge clk) begin
    if (reset) begin
      packet_state <= IDLE;
    end else if (take) begin
      if (beat_last) begin
        packet_state <= IDLE;
      end else if (beat_first) begin
        packet_state <= accept_image ? IMAGE : DISCARD;
      end
    end
  end

  // Configuration
  always_ff @(posedge clk) begin
    if (reset) begin
      cfg_temperature <= RESET_TEMPERATURE;
      cfg_bias <= RESET_BIAS;
      cfg_dim <= RESET_DIM;
      cfg_own_block <= 8'd0;
      cfg_blocks_to_score <= 8'd0;
      cfg_blocks_to_forward <= 8'd0;
    end else if (accept_config) begin
      cfg_temperature <= beat_data[31:0];
      cfg_bias <= beat_data[63:32];
      cfg_dim <= new_dim;
      cfg_own_block <= beat_data[87:80];
      cfg_blocks_to_score <= beat_data[95:88];
      cfg_blocks_to_forward <= beat_data[103:96];
    end
  end

  // Start and status
  always_ff @(posedge clk) begin
    if (reset) begin
      start <= 1'b0;
      start_pending <= 1'b0;
      status_request <= 1'b0;
    end else begin
      start <= accept_start;
      if (accept_start) begin
        start_pending <= 1'b1;
      end else if (run_active) begin
        start_pending <= 1'b0;
      end
      if (accept_status) begin
        status_request <= 1'b1;
      end else if (status_taken) begin
        status_request <= 1'b0;
      end
    end
  end

  // Image data beats, two to a word, registered with the word's index and their half
  assign image_data_beat = take && (packet_state == IMAGE) && !beat_first;

  always_ff @(posedge clk) begin
    if (reset) begin
      high_half <= 1'b0;
      image_beat_valid <= 1'b0;
    end else begin
      image_beat_valid <= image_data_beat;
      if (header) begin
        high_half <= 1'b0;
      end else if (image_data_beat) begin
        high_half <= !high_half;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept_image) begin
      image_index <= beat_data[9:0];
    end else if (image_data_beat && high_half) begin
      image_index <= image_index + 10'd1;
    end
  end

  always_ff @(posedge clk) begin
    image_beat_half <= high_half;
    image_beat_index <= image_index;
    image_beat_data <= beat_data;
  end

  // Counters, saturating at 255
  always_ff @(posedge clk) begin
    if (reset) begin
      config_rejects <= 8'd0;
      unknown_opcodes <= 8'd0;
      write_rejects <= 8'd0;
      start_rejects <= 8'd0;
      format_errors <= 8'd0;
    end else begin
      if (count_config_reject && config_rejects != 8'hff) begin
        config_rejects <= config_rejects + 8'd1;
      end
      if (count_unknown_opcode && unknown_opcodes != 8'hff) begin
        unknown_opcodes <= unknown_opcodes + 8'd1;
      end
      if (count_write_reject && write_rejects != 8'hff) begin
        write_rejects <= write_rejects + 8'd1;
      end
      if (count_start_reject && start_rejects != 8'hff) begin
        start_rejects <= start_rejects + 8'd1;
      end
      if (count_format_error && format_errors != 8'hff) begin
        format_errors <= format_errors + 8'd1;
      end
    end
  end

endmodule
