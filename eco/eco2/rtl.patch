--- a/rtl/sse_exchange_in.sv
+++ b/rtl/sse_exchange_in.sv
@@ -1,11 +1,11 @@
 // Exchange in: frames text blocks and writes their data beats into the buffer being filled. Beats
 // are registered at the port and framed in the next cycle, where a wrong length drops the block.
 // Every fourth data beat completes a word, written as row quad x 64 + chunk, and the framed beats
-// are registered again on their way along the band to the buffers, as are the block's arrival and
-// drops on their way to run control. Because the framing and that register lag the port, ready is
-// low in the cycle after a beat that could end a block, and until the block's arrival is registered
-// for run control (three cycles) when it does end one. No beat of a later block is then taken
-// before the buffer state has caught up.
+// are registered again on their way along the band to the buffers, as are the block's arrival on
+// its way to run control and its drops on their way to the status fields. Because the framing and
+// that register lag the port, ready is low in the cycle after a beat that could end a block, and
+// until the block's arrival is registered for run control (three cycles) when it does end one. No
+// beat of a later block is then taken before the buffer state has caught up.
 module sse_exchange_in (
   input  logic                 clk,
   input  logic                 reset,
@@ -91,7 +91,7 @@
   assign long_drop = data_beat && final_beat && !in_last;
   assign received = data_beat && final_beat && in_last;
 
-  // Arrival and drops, registered on their way to run control
+  // Arrival and drops, registered on their way east
   always_ff @(posedge clk) begin
     if (reset) begin
       block_received <= 1'b0;
--- a/rtl/sse_fabric_request.sv
+++ b/rtl/sse_fabric_request.sv
@@ -32,11 +32,11 @@
   output logic         status_request,
   input  logic         status_taken,
 
-  output logic [7:0]   config_rejects,
-  output logic [7:0]   unknown_opcodes,
-  output logic [7:0]   write_rejects,
-  output logic [7:0]   start_rejects,
-  output logic [7:0]   format_errors
+  output logic         config_reject_increment,
+  output logic         unknown_opcode_increment,
+  output logic         write_reject_increment,
+  output logic         start_reject_increment,
+  output logic         format_error_increment
 );
 
   // Eight entries cover the round trip of the pointer crossings, so a packet streams at one beat per fabric cycle
@@ -70,32 +70,32 @@
   );
 
   sse_request_decoder u_decoder (
-    .clk                  (core_clk),
-    .reset                (core_reset),
-    .beat_valid           (beat_valid),
-    .beat_ready           (beat_ready),
-    .beat_first           (beat_first),
-    .beat_last            (beat_last),
-    .beat_data            (beat_data),
-    .run_active           (run_active),
-    .cfg_dim              (cfg_dim),
-    .cfg_temperature      (cfg_temperature),
-    .cfg_bias             (cfg_bias),
-    .cfg_own_block        (cfg_own_block),
-    .cfg_blocks_to_score  (cfg_blocks_to_score),
-    .cfg_blocks_to_forward(cfg_blocks_to_forward),
-    .start                (start),
-    .image_beat_valid     (image_beat_valid),
-    .image_beat_half      (image_beat_half),
-    .image_beat_index     (image_beat_index),
-    .image_beat_data      (image_beat_data),
-    .status_request       (status_request),
-    .status_taken         (status_taken),
-    .config_rejects       (config_rejects),
-    .unknown_opcodes      (unknown_opcodes),
-    .write_rejects        (write_rejects),
-    .start_rejects        (start_rejects),
-    .format_errors        (format_errors)
+    .clk                     (core_clk),
+    .reset                   (core_reset),
+    .beat_valid              (beat_valid),
+    .beat_ready              (beat_ready),
+    .beat_first              (beat_first),
+    .beat_last               (beat_last),
+    .beat_data               (beat_data),
+    .run_active              (run_active),
+    .cfg_dim                 (cfg_dim),
+    .cfg_temperature         (cfg_temperature),
+    .cfg_bias                (cfg_bias),
+    .cfg_own_block           (cfg_own_block),
+    .cfg_blocks_to_score     (cfg_blocks_to_score),
+    .cfg_blocks_to_forward   (cfg_blocks_to_forward),
+    .start                   (start),
+    .image_beat_valid        (image_beat_valid),
+    .image_beat_half         (image_beat_half),
+    .image_beat_index        (image_beat_index),
+    .image_beat_data         (image_beat_data),
+    .status_request          (status_request),
+    .status_taken            (status_taken),
+    .config_reject_increment (config_reject_increment),
+    .unknown_opcode_increment(unknown_opcode_increment),
+    .write_reject_increment  (write_reject_increment),
+    .start_reject_increment  (start_reject_increment),
+    .format_error_increment  (format_error_increment)
   );
 
 endmodule
--- a/rtl/sse_fabric_result.sv
+++ b/rtl/sse_fabric_result.sv
@@ -1,7 +1,7 @@
 // Fabric result port. Result packets from the epilogue and single status beats share one crossing to the fabric
 // clock; a waiting status beat is let in only between result packets. A full crossing holds the epilogue. The
 // status request and its answer are registered each way along the band, and the request is seen again only after
-// it has been seen low.
+// it has been seen low. The status fields restart their error counts at the edge that takes the beat (status_take).
 module sse_fabric_result (
   input  logic         core_clk,
   input  logic         fab_clk,
@@ -17,6 +17,7 @@
   output logic         beat_ready,
 
   input  logic         status_request,
+  output logic         status_take,
   output logic         status_taken,
   input  logic [127:0] status_beat,
 
@@ -35,7 +36,6 @@
   logic         in_packet;
   logic         packet_ended;
   logic         status_turn;
-  logic         status_take;
   logic         fifo_write_ready;
   logic         fifo_write_valid;
   logic [129:0] fifo_write_data;
--- a/rtl/sse_request_decoder.sv
+++ b/rtl/sse_request_decoder.sv
@@ -2,7 +2,8 @@
 // the opcode in its header; configure, start and status act at once, image write data beats are handed on as
 // 128-bit beats with their word index and half, and anything else is discarded up to its last beat. A rejected,
 // unknown or malformed packet of more than one beat is counted only at its last beat, so a packet cut by the next
-// first is counted nowhere. Popping stops while a status request waits for the result path to take it.
+// first is counted nowhere. Each count leaves as a one-cycle increment towards the status fields, which keep the
+// counts. Popping stops while a status request waits for the result path to take it.
 module sse_request_decoder (
   input  logic         clk,
   input  logic         reset,
@@ -32,11 +33,11 @@
   output logic         status_request,
   input  logic         status_taken,
 
-  output logic [7:0]   config_rejects,
-  output logic [7:0]   unknown_opcodes,
-  output logic [7:0]   write_rejects,
-  output logic [7:0]   start_rejects,
-  output logic [7:0]   format_errors
+  output logic         config_reject_increment,
+  output logic         unknown_opcode_increment,
+  output logic         write_reject_increment,
+  output logic         start_reject_increment,
+  output logic         format_error_increment
 );
 
   import sse_pkg::OP_CONFIG;
@@ -251,30 +252,20 @@
     image_beat_data <= beat_data;
   end
 
-  // Counters, saturating at 255
+  // Increments, registered for the way east along the band
   always_ff @(posedge clk) begin
     if (reset) begin
-      config_rejects <= 8'd0;
-      unknown_opcodes <= 8'd0;
-      write_rejects <= 8'd0;
-      start_rejects <= 8'd0;
-      format_errors <= 8'd0;
+      config_reject_increment <= 1'b0;
+      unknown_opcode_increment <= 1'b0;
+      write_reject_increment <= 1'b0;
+      start_reject_increment <= 1'b0;
+      format_error_increment <= 1'b0;
     end else begin
-      if (count_config_reject && config_rejects != 8'hff) begin
-        config_rejects <= config_rejects + 8'd1;
-      end
-      if (count_unknown_opcode && unknown_opcodes != 8'hff) begin
-        unknown_opcodes <= unknown_opcodes + 8'd1;
-      end
-      if (count_write_reject && write_rejects != 8'hff) begin
-        write_rejects <= write_rejects + 8'd1;
-      end
-      if (count_start_reject && start_rejects != 8'hff) begin
-        start_rejects <= start_rejects + 8'd1;
-      end
-      if (count_format_error && format_errors != 8'hff) begin
-        format_errors <= format_errors + 8'd1;
-      end
+      config_reject_increment <= count_config_reject;
+      unknown_opcode_increment <= count_unknown_opcode;
+      write_reject_increment <= count_write_reject;
+      start_reject_increment <= count_start_reject;
+      format_error_increment <= count_format_error;
     end
   end
 
--- a/rtl/sse_run_control.sv
+++ b/rtl/sse_run_control.sv
@@ -15,7 +15,6 @@
   output logic       receive_allowed,
   input  logic       block_received,
   input  logic [7:0] block_id,
-  input  logic [1:0] block_drops,
 
   output logic       score_valid,
   output logic       score_buffer,
@@ -35,7 +34,6 @@
   output logic [7:0] blocks_scored,
   output logic [7:0] blocks_received,
   output logic [7:0] blocks_forwarded,
-  output logic [7:0] xin_drops,
   output logic       nan_seen
 );
 
@@ -186,19 +184,4 @@
     end
   end
 
-  // Drops count until saturation and clear only at reset
-  logic [8:0] drops_sum;
-
-  assign drops_sum = 9'(xin_drops) + 9'(block_drops);
-
-  always_ff @(posedge clk) begin
-    if (reset) begin
-      xin_drops <= '0;
-    end else if (drops_sum[8]) begin
-      xin_drops <= 8'hff;
-    end else begin
-      xin_drops <= drops_sum[7:0];
-    end
-  end
-
 endmodule
--- a/rtl/sse_top.sv
+++ b/rtl/sse_top.sv
@@ -92,43 +92,43 @@
   logic [127:0]         image_beat_data;
   logic                 status_request;
   logic                 status_taken;
-  logic [7:0]           config_rejects;
-  logic [7:0]           unknown_opcodes;
-  logic [7:0]           write_rejects;
-  logic [7:0]           start_rejects;
-  logic [7:0]           format_errors;
+  logic                 config_reject_increment;
+  logic                 unknown_opcode_increment;
+  logic                 write_reject_increment;
+  logic                 start_reject_increment;
+  logic                 format_error_increment;
 
   sse_fabric_request u_request (
-    .fab_clk              (fab_clk),
-    .core_clk             (core_clk),
-    .fab_reset            (fab_reset),
-    .core_reset           (core_reset),
-    .fab_open             (request_open),
-    .test_mode            (test_mode),
-    .freq_valid           (freq_valid),
-    .freq_first           (freq_first),
-    .freq_last            (freq_last),
-    .freq_data            (freq_data),
-    .freq_ready           (freq_ready),
-    .run_active           (run_active),
-    .cfg_dim              (cfg_dim),
-    .cfg_temperature      (cfg_temperature),
-    .cfg_bias             (cfg_bias),
-    .cfg_own_block        (cfg_own_block),
-    .cfg_blocks_to_score  (cfg_blocks_to_score),
-    .cfg_blocks_to_forward(cfg_blocks_to_forward),
-    .start                (start),
-    .image_beat_valid     (image_beat_valid),
-    .image_beat_half      (image_beat_half),
-    .image_beat_index     (image_beat_index),
-    .image_beat_data      (image_beat_data),
-    .status_request       (status_request),
-    .status_taken         (status_taken),
-    .config_rejects       (config_rejects),
-    .unknown_opcodes      (unknown_opcodes),
-    .write_rejects        (write_rejects),
-    .start_rejects        (start_rejects),
-    .format_errors        (format_errors)
+    .fab_clk                 (fab_clk),
+    .core_clk                (core_clk),
+    .fab_reset               (fab_reset),
+    .core_reset              (core_reset),
+    .fab_open                (request_open),
+    .test_mode               (test_mode),
+    .freq_valid              (freq_valid),
+    .freq_first              (freq_first),
+    .freq_last               (freq_last),
+    .freq_data               (freq_data),
+    .freq_ready              (freq_ready),
+    .run_active              (run_active),
+    .cfg_dim                 (cfg_dim),
+    .cfg_temperature         (cfg_temperature),
+    .cfg_bias                (cfg_bias),
+    .cfg_own_block           (cfg_own_block),
+    .cfg_blocks_to_score     (cfg_blocks_to_score),
+    .cfg_blocks_to_forward   (cfg_blocks_to_forward),
+    .start                   (start),
+    .image_beat_valid        (image_beat_valid),
+    .image_beat_half         (image_beat_half),
+    .image_beat_index        (image_beat_index),
+    .image_beat_data         (image_beat_data),
+    .status_request          (status_request),
+    .status_taken            (status_taken),
+    .config_reject_increment (config_reject_increment),
+    .unknown_opcode_increment(unknown_opcode_increment),
+    .write_reject_increment  (write_reject_increment),
+    .start_reject_increment  (start_reject_increment),
+    .format_error_increment  (format_error_increment)
   );
 
   // Last chunk of a row, D/8 - 1
@@ -157,7 +157,6 @@
   logic [7:0] blocks_scored;
   logic [7:0] blocks_received;
   logic [7:0] blocks_forwarded;
-  logic [7:0] xin_drops;
   logic       nan_seen;
 
   sse_run_control u_run_control (
@@ -171,7 +170,6 @@
     .receive_allowed  (receive_allowed),
     .block_received   (block_received),
     .block_id         (received_block_id),
-    .block_drops      (block_drops),
     .score_valid      (score_valid),
     .score_buffer     (score_buffer),
     .score_block_id   (score_block_id),
@@ -187,7 +185,6 @@
     .blocks_scored    (blocks_scored),
     .blocks_received  (blocks_received),
     .blocks_forwarded (blocks_forwarded),
-    .xin_drops        (xin_drops),
     .nan_seen         (nan_seen)
   );
 
@@ -977,8 +974,11 @@
 
   assign result_sent = result_valid && result_ready && result_last;
 
-  // Status beat. The counters and configuration are registered on their way east to the result
-  // path, so a status beat carries the values of the cycle before it enters the crossing.
+  // Status beat. The run counters and the configuration are registered on their way east to the
+  // result path, so a status beat carries their values of the cycle before it enters the crossing.
+  // The six error counts are kept in the field registers themselves, fed by increments that are
+  // registered on their way east. At the edge that takes the beat (status_take) each count restarts
+  // from the increment arriving with it, so an event below saturation lands in exactly one beat.
   typedef struct packed {
     logic [7:0]           blocks_to_forward;
     logic [7:0]           blocks_to_score;
@@ -999,23 +999,43 @@
 
   status_fields_t status_fields;
   logic [127:0]   status_beat;
+  logic           status_take;
+
+  // Count since the last beat plus the arriving increment, saturating at 255
+  function automatic logic [7:0] error_count(input logic [7:0] count, input logic [1:0] increment,
+                                             input logic restart);
+    logic [8:0] sum;
+    sum = (restart ? 9'd0 : 9'(count)) + 9'(increment);
+    return sum[8] ? 8'hff : sum[7:0];
+  endfunction
 
   always_ff @(posedge core_clk) begin
     status_fields.blocks_to_forward <= cfg_blocks_to_forward;
     status_fields.blocks_to_score <= cfg_blocks_to_score;
     status_fields.own_block <= cfg_own_block;
     status_fields.dim <= cfg_dim;
-    status_fields.format_errors <= format_errors;
-    status_fields.start_rejects <= start_rejects;
-    status_fields.xin_drops <= xin_drops;
-    status_fields.write_rejects <= write_rejects;
-    status_fields.unknown_opcodes <= unknown_opcodes;
-    status_fields.config_rejects <= config_rejects;
     status_fields.nan_seen <= nan_seen;
     status_fields.run_active <= run_active;
     status_fields.blocks_forwarded <= blocks_forwarded;
     status_fields.blocks_received <= blocks_received;
     status_fields.blocks_scored <= blocks_scored;
+    if (core_reset) begin
+      status_fields.format_errors <= '0;
+      status_fields.start_rejects <= '0;
+      status_fields.xin_drops <= '0;
+      status_fields.write_rejects <= '0;
+      status_fields.unknown_opcodes <= '0;
+      status_fields.config_rejects <= '0;
+    end else begin
+      status_fields.format_errors <= error_count(status_fields.format_errors, 2'(format_error_increment), status_take);
+      status_fields.start_rejects <= error_count(status_fields.start_rejects, 2'(start_reject_increment), status_take);
+      status_fields.xin_drops <= error_count(status_fields.xin_drops, block_drops, status_take);
+      status_fields.write_rejects <= error_count(status_fields.write_rejects, 2'(write_reject_increment), status_take);
+      status_fields.unknown_opcodes <= error_count(status_fields.unknown_opcodes, 2'(unknown_opcode_increment),
+                                                   status_take);
+      status_fields.config_rejects <= error_count(status_fields.config_rejects, 2'(config_reject_increment),
+                                                  status_take);
+    end
   end
 
   assign status_beat = {
@@ -1053,6 +1073,7 @@
     .beat_data     (result_data),
     .beat_ready    (result_ready),
     .status_request(status_request),
+    .status_take   (status_take),
     .status_taken  (status_taken),
     .status_beat   (status_beat),
     .fres_valid    (fres_valid),
