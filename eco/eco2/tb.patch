--- a/tb/bench.mk
+++ b/tb/bench.mk
@@ -22,6 +22,18 @@
 
 BENCH_TEXT_ROWS_RUNS ?= +test=text_rows,+seed=12
 
+# Error counters that restart with each status beat, from release 1.3. bench-top runs them after
+# the list above, and bench-eco2 runs them alone.
+BENCH_ECO2_RUNS ?= \
+  +test=status_counters,+seed=21 \
+  +test=status_back_to_back,+seed=22 \
+  +test=status_idle_read,+seed=23 \
+  +test=status_error_before,+seed=24 \
+  +test=status_drop_window,+seed=25 \
+  +test=status_drop_saturate,+seed=26 \
+  +test=status_behind_packet,+seed=27 \
+  +test=status_reset,+seed=28
+
 # Reset sweeps over a cut image write and a cut result packet, and the cut request packets. Sign-off's
 # list above is full, so these run from bench-reset-sweeps. The result sweep is split into three runs
 # that go side by side.
@@ -102,7 +114,12 @@
 
 bench-top: $(BENCH_BUILD)/models/fakeram7_256x256.v
 	$(call bench_build,$(BENCH_BUILD)/package,rtl/sse_pkg.sv)
-	$(call bench_run,$(BENCH_BUILD)/package,$(BENCH_RUNS),sse_top_tb)
+	$(call bench_run,$(BENCH_BUILD)/package,$(BENCH_RUNS) $(BENCH_ECO2_RUNS),sse_top_tb)
+
+.PHONY: bench-eco2
+bench-eco2: $(BENCH_BUILD)/models/fakeram7_256x256.v
+	$(call bench_build,$(BENCH_BUILD)/package,rtl/sse_pkg.sv)
+	$(call bench_run,$(BENCH_BUILD)/package,$(BENCH_ECO2_RUNS),sse_top_tb)
 
 bench-tile:
 	$(call bench_build_tile,$(BENCH_BUILD)/tile)
--- a/tb/sse_top_tb.sv
+++ b/tb/sse_top_tb.sv
@@ -105,12 +105,6 @@
     int blocks_forwarded;
     bit run_active;
     bit nan_seen;
-    int config_rejects;
-    int unknown_opcodes;
-    int write_rejects;
-    int xin_drops;
-    int start_rejects;
-    int format_errors;
     logic [9:0] dim;
     logic [7:0] own_block;
     logic [7:0] blocks_to_score;
@@ -124,6 +118,13 @@
   int run_blocks_sent;
   bit run_nan;
 
+  // Error counters. The decoder's five count in the order of the request stream, so a status request
+  // takes them when it is queued. Exchange-in drops come on the core clock at no fixed distance from
+  // a status request, so each beat's xin_drops is judged when it arrives, from the cycles of the drops
+  // and of the beat's sample window.
+  error_counters request_counts = new();
+  error_counters drop_counts = new();
+
   // Data
   block_t image;
   block_t text;
@@ -137,6 +138,7 @@
   logic [127:0] status_expect [$];
   logic [127:0] status_mask [$];
   int status_after_packet [$];
+  int status_request_beat [$];
   logic [65:0] xout_expect [$];
 
   int freq_idle_percent = 0;
@@ -195,6 +197,29 @@
   int fres_pending_epoch = 0;
   logic [129:0] fres_pending_beat;
 
+  // Exchange-in framing as the engine applies it, with the core cycle and number of every drop it
+  // counts. A block dropped at its beat 8D discards the rest up to its _last.
+  bit xin_open = 1'b0;
+  bit xin_discarding = 1'b0;
+  int xin_open_beats = 0;
+  longint drop_cycles [$];
+  int drop_numbers [$];
+  longint drop_history [$];
+
+  // Status requests by their place in the request stream: the core edge of the handshake at freq_
+  // (the last core edge at or before the fabric edge F), and the time of F
+  longint request_cycles [int];
+  realtime request_times [int];
+
+  // Fabric edge at which the beat now at fres_ was first seen valid, and the last core edge at or
+  // before each fres_ transfer since the ports last closed
+  realtime fres_seen_time = 0;
+  longint fres_transfer_cycles [$];
+
+  // Set while a status request is placed with no wait ahead of it
+  bit placing_status = 1'b0;
+  bit status_prompt [$];
+
   // Messages
 
   function automatic void fail(string message);
@@ -216,6 +241,10 @@
     end
     $display("test %s: %0d core cycles, %0d result packets, %0d status beats, %0d exchange out packets, %0d resets",
              test_name, core_cycle, results_done, statuses_done, xout_packets, reset_epoch);
+    if (drops_certain + drops_in_window > 0) begin
+      $display("exchange-in drops judged: %0d certain in their beat, %0d in a window between two beats", drops_certain,
+               drops_in_window);
+    end
     $display("%0d errors", errors);
     if (errors == 0) begin
       $display("BENCH PASS");
@@ -370,7 +399,7 @@
     data[103:96] = 8'(forward);
     push_request(data, 1'b1, 1'b1);
     if (engine.run_active || !dim_valid(dim)) begin
-      engine.config_rejects++;
+      request_counts.count(CONFIG_REJECTS);
     end else begin
       engine.temperature = temperature;
       engine.bias = bias;
@@ -384,7 +413,7 @@
   task automatic start_run();
     push_request({OP_START, 120'b0}, 1'b1, 1'b1);
     if (engine.run_active || engine.blocks_to_score == 0) begin
-      engine.start_rejects++;
+      request_counts.count(START_REJECTS);
       start_accepted.push_back(1'b0);
     end else begin
       start_accepted.push_back(1'b1);
@@ -404,6 +433,8 @@
     return (count > 255) ? 8'hff : 8'(count);
   endfunction
 
+  localparam logic [127:0] XIN_DROPS_FIELD = 128'hff << (ERROR_FIELDS_LSB + 8 * XIN_DROPS);
+
   function automatic logic [127:0] status_value(engine_state_t state);
     logic [127:0] value;
     value = '0;
@@ -412,12 +443,6 @@
     value[23:16] = saturate(state.blocks_forwarded);
     value[24] = state.run_active;
     value[25] = state.nan_seen;
-    value[39:32] = saturate(state.config_rejects);
-    value[47:40] = saturate(state.unknown_opcodes);
-    value[55:48] = saturate(state.write_rejects);
-    value[63:56] = saturate(state.xin_drops);
-    value[71:64] = saturate(state.start_rejects);
-    value[79:72] = saturate(state.format_errors);
     value[89:80] = state.dim;
     value[103:96] = state.own_block;
     value[111:104] = state.blocks_to_score;
@@ -426,12 +451,22 @@
     return value;
   endfunction
 
+  // Queues the expectation of a status request just pushed. The decoder's counts restart with it.
+  task automatic expect_status(engine_state_t state, logic [127:0] mask, int after_packet);
+    logic [127:0] value;
+    value = status_value(state);
+    value[ERROR_FIELDS_LSB +: 8*ERROR_COUNTERS] = request_counts.take();
+    status_expect.push_back(value);
+    status_mask.push_back(mask);
+    status_after_packet.push_back(after_packet);
+    status_request_beat.push_back(freq_taken + freq_queue.size() - 1);
+    status_prompt.push_back(placing_status);
+  endtask
+
   // Expects the engine's registers as the bench sees them; mask leaves out fields that depend on timing
   task automatic request_status(logic [127:0] mask);
     push_request({OP_STATUS, 120'b0}, 1'b1, 1'b1);
-    status_expect.push_back(status_value(engine));
-    status_mask.push_back(mask);
-    status_after_packet.push_back(-1);
+    expect_status(engine, mask, -1);
   endtask
 
   // A status request sent while a result packet of the active run is in progress, the run's packet
@@ -442,9 +477,7 @@
     state = engine;
     state.blocks_scored = packet + 1;
     push_request({OP_STATUS, 120'b0}, 1'b1, 1'b1);
-    status_expect.push_back(status_value(state));
-    status_mask.push_back(mask | 128'hff);
-    status_after_packet.push_back(packet + 1);
+    expect_status(state, mask | 128'hff, packet + 1);
   endtask
 
   task automatic check_status(logic [127:0] mask);
@@ -466,7 +499,7 @@
       push_request(word[255:128], 1'b0, n == count - 1);
     end
     if (engine.run_active) begin
-      engine.write_rejects++;
+      request_counts.count(WRITE_REJECTS);
     end
   endtask
 
@@ -558,18 +591,21 @@
     engine.blocks_forwarded = 0;
     engine.run_active = 1'b0;
     engine.nan_seen = 1'b0;
-    engine.config_rejects = 0;
-    engine.unknown_opcodes = 0;
-    engine.write_rejects = 0;
-    engine.xin_drops = 0;
-    engine.start_rejects = 0;
-    engine.format_errors = 0;
     engine.dim = RESET_DIM;
     engine.own_block = 8'h00;
     engine.blocks_to_score = 8'h00;
     engine.blocks_to_forward = 8'h00;
     engine.temperature = RESET_TEMPERATURE;
     engine.bias = RESET_BIAS;
+    request_counts.clear();
+    drop_counts.clear();
+    drop_cycles.delete();
+    drop_numbers.delete();
+    drop_history.delete();
+    request_cycles.delete();
+    request_times.delete();
+    xin_open = 1'b0;
+    xin_discarding = 1'b0;
   endfunction
 
   function automatic realtime slower_period();
@@ -604,6 +640,9 @@
     status_expect.delete();
     status_mask.delete();
     status_after_packet.delete();
+    status_request_beat.delete();
+    status_prompt.delete();
+    fres_transfer_cycles.delete();
     xout_expect.delete();
     start_accepted.delete();
     fres_packet_open = 1'b0;
@@ -669,11 +708,22 @@
 
   // Clocks
 
+  // The period is a whole number of picoseconds, with the high phase rounded up, so that 0.909 ns
+  // runs at 909 ps and not at two rounded half periods
   initial begin
+    realtime period;
+    realtime high;
+    real period_ns;
+    period_ns = 1.0;
+    void'($value$plusargs("period_ns=%f", period_ns));
+    period = $floor(period_ns * 1000.0 + 0.5) * 1ps;
+    high = $ceil(period / 2ps) * 1ps;
     core_clk = 1'b0;
     forever begin
-      #(core_period_ns * 0.5 * 1ns);
-      core_clk = ~core_clk;
+      #(period - high);
+      core_clk = 1'b1;
+      #(high);
+      core_clk = 1'b0;
     end
   end
 
@@ -702,6 +752,10 @@
           xin_may_open = 1'b1;
         end
       end
+      if (freq_first && freq_last && freq_data[127:120] == OP_STATUS) begin
+        request_cycles[freq_taken] = core_edges_now();
+        request_times[freq_taken] = $realtime;
+      end
       void'(freq_queue.pop_front());
       freq_taken++;
     end
@@ -715,6 +769,42 @@
     end
   end
 
+  // Drops of a taken beat: a block cut by _first, ended early by _last, or without _last at beat 8D
+  function automatic void frame_xin_beat(bit first, bit last);
+    int drops;
+    drops = 0;
+    if (first) begin
+      if (xin_open && !xin_discarding) begin
+        drops++;
+      end
+      xin_open = !last;
+      xin_discarding = 1'b0;
+      xin_open_beats = 0;
+      if (last) begin
+        drops++;
+      end
+    end else if (xin_open) begin
+      xin_open_beats++;
+      if (xin_discarding) begin
+        xin_open = !last;
+      end else if (xin_open_beats == 8 * int'(run_config.dim)) begin
+        xin_open = !last;
+        if (!last) begin
+          drops++;
+          xin_discarding = 1'b1;
+        end
+      end else if (last) begin
+        drops++;
+        xin_open = 1'b0;
+      end
+    end
+    if (drops > 0) begin
+      drop_cycles.push_back(core_cycle);
+      drop_numbers.push_back(drops);
+      drop_history.push_back(core_cycle);
+    end
+  endfunction
+
   // Exchange in sender
   always @(posedge core_clk) begin
     last_core_edge = $realtime;
@@ -730,6 +820,7 @@
         xin_header_cycles.push_back(core_cycle);
         xin_header_times.push_back($realtime);
       end
+      frame_xin_beat(xin_first, xin_last);
       void'(xin_queue.pop_front());
       xin_taken++;
       if (xin_taken == xin_run_end_at) begin
@@ -783,18 +874,128 @@
     xout_ready <= !xout_held && !chance(xout_stall_percent);
   end
 
+  // Status sample, from the interface's tables. A status request with no wait samples at e_6 of its
+  // fabric edge F. A drop transferred at core edge A is in the beat with sample S when A <= S - 3, and a
+  // crossing synchronizer may move S by one edge either way. A beat is written into the crossing no
+  // earlier than e_4 of the fres_ transfer that makes room in it, which holds nine beats, and is offered
+  // more than 2 fabric periods after its sample. A beat with no wait is transferred 7 or 8 fabric
+  // periods after F while fres_ready is high.
+  localparam int NO_WAIT_SAMPLE = 6;
+  localparam int DROP_LEAD = 3;
+  localparam int ROOM_SAMPLE = 4;
+  localparam int CROSSING_BEATS = 9;
+  localparam int OFFER_FAB_PERIODS = 2;
+  localparam int NO_WAIT_TRANSFER_FIRST = 7;
+  localparam int NO_WAIT_TRANSFER_LAST = 8;
+
+  // Drops around a request with no wait that may fall in either beat, as offsets from the core edge
+  // of its handshake
+  localparam int WINDOW_FIRST = NO_WAIT_SAMPLE - 1 - DROP_LEAD + 1;
+  localparam int WINDOW_LAST = NO_WAIT_SAMPLE + 1 - DROP_LEAD;
+
+  function automatic realtime core_period();
+    return $floor(core_period_ns * 1000.0 + 0.5) * 1ps;
+  endfunction
+
+  // Core edges so far, with one that falls at this instant and whose process has not run yet
+  function automatic longint core_edges_now();
+    return core_cycle + ((core_cycle > 0 && $realtime - last_core_edge > core_period() - 0.5ps) ? 1 : 0);
+  endfunction
+
+  // The last core edge before a time in the past
+  function automatic longint core_edge_before(realtime time_limit);
+    if (last_core_edge < time_limit) begin
+      return core_cycle;
+    end
+    return core_cycle - longint'($floor((last_core_edge - time_limit) / core_period())) - 1;
+  endfunction
+
+  // xin_drops of the last status beat, and the drops judged so far: certain in their beat, and in a
+  // window between two beats
+  int last_drops_field = 0;
+  int drops_certain = 0;
+  int drops_in_window = 0;
+
+  // Sorts the drops up to the latest sample edge that a status beat can have: those before its
+  // earliest sample count in it, and those in between in it or in the next beat, the earlier ones
+  // first. The beat's xin_drops must be one that these allow. beat_index counts fres_ beats since the
+  // ports last closed.
+  function automatic void judge_drops(logic [127:0] data, int request_beat, bit prompt, int beat_index, bit check);
+    longint request_cycle;
+    longint sample_first;
+    longint sample_last;
+    longint either_first;
+    longint either_last;
+    int either;
+    int periods;
+    logic [7:0] field;
+    if (!request_cycles.exists(request_beat)) begin
+      fail($sformatf("status beat %h without its request's handshake", data));
+      return;
+    end
+    request_cycle = request_cycles[request_beat];
+    sample_first = request_cycle + NO_WAIT_SAMPLE;
+    if (beat_index >= CROSSING_BEATS && fres_transfer_cycles[beat_index-CROSSING_BEATS] + ROOM_SAMPLE > sample_first) begin
+      sample_first = fres_transfer_cycles[beat_index-CROSSING_BEATS] + ROOM_SAMPLE;
+    end
+    if (prompt) begin
+      sample_last = sample_first;
+      periods = $rtoi(($realtime - request_times[request_beat]) / FAB_PERIOD + 0.5);
+      if (periods < NO_WAIT_TRANSFER_FIRST || periods > NO_WAIT_TRANSFER_LAST) begin
+        fail($sformatf("status beat with no wait transferred %0d fabric periods after its request", periods));
+      end
+    end else begin
+      sample_last = core_edge_before(fres_seen_time - (OFFER_FAB_PERIODS + 1) * FAB_PERIOD);
+    end
+    if (sample_last < sample_first) begin
+      fail($sformatf("status beat offered at %0.3f ns, before its earliest sample in core cycle %0d allows",
+                     (fres_seen_time - FAB_PERIOD) / 1ns, sample_first));
+      sample_last = sample_first;
+    end
+    request_cycles.delete(request_beat);
+    request_times.delete(request_beat);
+
+    either_first = sample_first - 1 - DROP_LEAD + 1;
+    either_last = sample_last + 1 - DROP_LEAD;
+    either = 0;
+    while (drop_cycles.size() != 0 && drop_cycles[0] <= either_last) begin
+      if (drop_cycles[0] < either_first) begin
+        drop_counts.count(XIN_DROPS, drop_numbers[0]);
+        drops_certain += drop_numbers[0];
+      end else begin
+        drop_counts.count_either(XIN_DROPS, drop_numbers[0]);
+        either += drop_numbers[0];
+        drops_in_window += drop_numbers[0];
+      end
+      void'(drop_cycles.pop_front());
+      void'(drop_numbers.pop_front());
+    end
+    field = data[ERROR_FIELDS_LSB + 8 * XIN_DROPS +: 8];
+    if (check && !drop_counts.allowed(XIN_DROPS, field)) begin
+      fail($sformatf("status xin_drops %0d, expected %0d to %0d (%0d drops in core cycles %0d to %0d, which may fall either side)",
+                     field, drop_counts.least(XIN_DROPS), drop_counts.most(XIN_DROPS), either, either_first,
+                     either_last));
+    end
+    drop_counts.restart_counter(XIN_DROPS, field);
+    last_drops_field = int'(field);
+  endfunction
+
   // Fabric result receiver
   always @(posedge fab_clk) begin
     logic [129:0] beat;
     logic [129:0] expected;
     logic [127:0] mask;
     int after_packet;
+    int request_beat;
     beat = {fres_first, fres_last, fres_data};
     if (judge && fres_pending && fres_pending_epoch == reset_epoch && core_rst_n && fab_rst_n) begin
       if (!fres_valid || beat != fres_pending_beat) begin
         fail("fres beat changed or withdrawn before it was taken");
       end
     end
+    if (fres_valid && !(fres_pending && fres_pending_epoch == reset_epoch)) begin
+      fres_seen_time = $realtime;
+    end
     fres_pending = fres_valid && !fres_ready;
     fres_pending_beat = beat;
     fres_pending_epoch = reset_epoch;
@@ -817,6 +1018,10 @@
           expected[127:0] = status_expect.pop_front();
           mask = status_mask.pop_front();
           after_packet = status_after_packet.pop_front();
+          request_beat = status_request_beat.pop_front();
+          judge_drops(fres_data, request_beat, status_prompt.pop_front(), fres_transfer_cycles.size(),
+                      (mask & XIN_DROPS_FIELD) != 0);
+          mask &= ~XIN_DROPS_FIELD;
           if (after_packet >= 0 && !(fres_packet_ended && results_done - run_results_base == after_packet)) begin
             fail($sformatf("status beat after %0d packets of the run, expected right after packet %0d",
                            results_done - run_results_base, after_packet - 1));
@@ -854,6 +1059,7 @@
         end
       end
       fres_beats++;
+      fres_transfer_cycles.push_back(core_edges_now());
     end
 
     // Ready in stretches of random length when fres_stretch is set
@@ -1019,7 +1225,7 @@
     push_request({8'h55, 120'h1}, 1'b1, 1'b0);
     push_request({OP_CONFIG, 120'h2}, 1'b0, 1'b0);
     push_request({OP_START, 120'h3}, 1'b0, 1'b1);
-    engine.unknown_opcodes++;
+    request_counts.count(UNKNOWN_OPCODES);
     configure(32'h3f40_0000, 32'hbf00_0000, 16, 8'h07, 1, 1);
     check_status(STATUS_ALL);
 
@@ -1030,14 +1236,14 @@
     push_request({OP_START, 120'h0}, 1'b0, 1'b1);
     push_request({OP_STATUS, 120'h0}, 1'b1, 1'b0);
     push_request({OP_STATUS, 120'h0}, 1'b0, 1'b1);
-    engine.format_errors += 3;
+    request_counts.count(FORMAT_ERRORS, 3);
     check_status(STATUS_ALL);
 
     // Counters saturate at 255
     for (int n = 0; n < 256; n++) begin
       configure(32'h3f80_0000, 32'h0000_0000, 8 * n + 4, 8'h08, 1, 0);
       push_request({8'(8'h85 + n % 100), 120'(n)}, 1'b1, 1'b1);
-      engine.unknown_opcodes++;
+      request_counts.count(UNKNOWN_OPCODES);
     end
     check_status(STATUS_ALL);
 
@@ -1108,7 +1314,6 @@
     end
     xin_queue.push_back({2'b00, 64'h0123_4567_89ab_cdef});
     xin_queue.push_back({2'b01, 64'hfedc_ba98_7654_3210});
-    engine.xin_drops += 3;
     fill_text(STYLE_ANY);
     send_block(8'h32);
     finish_run(60000);
@@ -1343,7 +1548,7 @@
     configure(32'h3fc0_0000, 32'hbe00_0000, 8, 8'ha1, 2, 2);
     configure(32'h3f80_0000, 32'h0000_0000, 100, 8'ha2, 1, 0);
     push_request({8'h66, 120'h0}, 1'b1, 1'b1);
-    engine.unknown_opcodes++;
+    request_counts.count(UNKNOWN_OPCODES);
     start_run();
     fill_text(STYLE_MODERATE);
     send_block(8'ha0);
@@ -1968,6 +2173,672 @@
     check_status(STATUS_ALL);
   endtask
 
+  // Error counters that restart with every status beat
+
+  // Drops and decoder errors are settled for this many core cycles before a read that must count
+  // them for certain
+  localparam int SETTLE_CYCLES = 60;
+
+  // Queues one-beat packets on exchange in, each dropped for its early _last
+  task automatic queue_drops(int count);
+    repeat (count) begin
+      xin_queue.push_back({2'b11, 64'h0000_0000_0000_00d0});
+    end
+  endtask
+
+  task automatic wait_xin_sent(int limit);
+    int waited;
+    waited = 0;
+    while ((xin_queue.size() != 0 || xin_valid) && waited < limit) begin
+      @(posedge core_clk);
+      waited++;
+    end
+    if (xin_queue.size() != 0) begin
+      fail($sformatf("%0d exchange in beats still waiting after %0d cycles", xin_queue.size(), limit));
+      finish_bench();
+    end
+  endtask
+
+  // Lets every queued request and drop reach the counters
+  task automatic settle();
+    wait_requests_done(20000);
+    wait_xin_sent(20000);
+    wait_core(SETTLE_CYCLES);
+  endtask
+
+  // A run of D = 8 that waits for its blocks with exchange in open, so that drops and the requests
+  // that only a run rejects can be sent
+  task automatic open_run(int blocks);
+    configure(32'h3f80_0000, 32'h0000_0000, 8, 8'hc0, blocks, 0);
+    start_run();
+    wait_requests_done(2000);
+    wait_core(20);
+  endtask
+
+  task automatic close_run(int blocks);
+    for (int block = 0; block < blocks; block++) begin
+      fill_text(STYLE_MODERATE);
+      send_block(8'(8'hc0 + block));
+    end
+    finish_run(30000 * blocks);
+  endtask
+
+  // One event of a decoder counter. A write reject and a start reject need the open run, and the
+  // configure is rejected for its D in or out of a run.
+  task automatic request_error(int counter);
+    case (counter)
+      CONFIG_REJECTS: begin
+        configure(32'h3f80_0000, 32'h0000_0000, 100, 8'hc1, 1, 0);
+      end
+      UNKNOWN_OPCODES: begin
+        push_request({8'h5a, 120'h0}, 1'b1, 1'b1);
+        request_counts.count(UNKNOWN_OPCODES);
+      end
+      WRITE_REJECTS: begin
+        if (!engine.run_active) begin
+          fail("a write reject asked for outside a run");
+        end
+        write_image_words(0, 1);
+      end
+      START_REJECTS: begin
+        if (!engine.run_active && engine.blocks_to_score != 0) begin
+          fail("a start reject asked for where the start would begin a run");
+        end
+        start_run();
+      end
+      default: begin
+        push_request({OP_START, 120'h0}, 1'b1, 1'b0);
+        push_request({OP_START, 120'h0}, 1'b0, 1'b1);
+        request_counts.count(FORMAT_ERRORS);
+      end
+    endcase
+  endtask
+
+  // count events of one counter
+  task automatic cause_errors(int counter, int count);
+    if (counter == XIN_DROPS) begin
+      queue_drops(count);
+    end else begin
+      repeat (count) begin
+        request_error(counter);
+      end
+    end
+  endtask
+
+  // Each counter read while it is not zero, then read again with no new event
+  task automatic test_status_counters();
+    power_up();
+    fill_image(STYLE_MODERATE);
+    write_image(8);
+    wait_requests_done(10000);
+
+    // Outside a run. blocks_to_score is 0 after the reset, so the start is rejected.
+    cause_errors(CONFIG_REJECTS, 3);
+    cause_errors(UNKNOWN_OPCODES, 5);
+    cause_errors(FORMAT_ERRORS, 2);
+    cause_errors(START_REJECTS, 1);
+    check_status(STATUS_ALL);
+    check_status(STATUS_ALL);
+
+    // In a run: every counter with a count of its own, then each counter alone
+    open_run(1);
+    for (int counter = 0; counter < ERROR_COUNTERS; counter++) begin
+      cause_errors(counter, counter + 2);
+    end
+    settle();
+    check_status(STATUS_ALL);
+    check_status(STATUS_ALL);
+    for (int counter = 0; counter < ERROR_COUNTERS; counter++) begin
+      cause_errors(counter, 9 - counter);
+      settle();
+      check_status(STATUS_ALL);
+      check_status(STATUS_ALL);
+    end
+    close_run(1);
+    check_status(STATUS_ALL);
+  endtask
+
+  // Status requests in consecutive request beats, after errors and with errors between them
+  task automatic test_status_back_to_back();
+    int count;
+    power_up();
+    fill_image(STYLE_MODERATE);
+    write_image(8);
+    wait_requests_done(10000);
+    open_run(1);
+    for (int round = 0; round < 6; round++) begin
+      for (int counter = 0; counter < ERROR_COUNTERS; counter++) begin
+        cause_errors(counter, 1 + (counter + round) % 3);
+      end
+      settle();
+      wait_fab(round);
+      count = statuses_done + status_expect.size() + 2;
+      request_status(STATUS_ALL);
+      request_status(STATUS_ALL);
+      wait_statuses(count, 20000);
+    end
+
+    // Error, read, two errors, read, read, all in consecutive beats
+    for (int round = 0; round < 6; round++) begin
+      wait_fab(round);
+      count = statuses_done + status_expect.size() + 3;
+      request_error(UNKNOWN_OPCODES);
+      request_status(STATUS_ALL);
+      request_error(round % 2 == 0 ? CONFIG_REJECTS : WRITE_REJECTS);
+      request_error(FORMAT_ERRORS);
+      request_status(STATUS_ALL);
+      request_status(STATUS_ALL);
+      wait_statuses(count, 20000);
+    end
+    close_run(1);
+    check_status(STATUS_ALL);
+  endtask
+
+  // A read, then a second one after a long idle with no event, also from saturation. A counter whose
+  // clock gate opens only on its own event would keep its old value.
+  task automatic test_status_idle_read();
+    power_up();
+    fill_image(STYLE_MODERATE);
+    write_image(8);
+    wait_requests_done(10000);
+    cause_errors(UNKNOWN_OPCODES, 4);
+    check_status(STATUS_ALL);
+    wait_core(3000);
+    check_status(STATUS_ALL);
+
+    // Every counter beyond 255 in one interval, read, then read twice more after idles
+    open_run(1);
+    for (int counter = 0; counter < ERROR_COUNTERS; counter++) begin
+      cause_errors(counter, 300);
+    end
+    settle();
+    check_status(STATUS_ALL);
+    wait_core(3000);
+    check_status(STATUS_ALL);
+    wait_core(3000);
+    check_status(STATUS_ALL);
+    close_run(1);
+    check_status(STATUS_ALL);
+  endtask
+
+  // Fabric edges fall at this many positions in a core cycle, 3 at 1.0 ns and 15 at 0.909 ns
+  function automatic int phase_positions();
+    real cycles;
+    real error;
+    for (int n = 1; n < 40; n++) begin
+      cycles = n * FAB_PERIOD / (core_period_ns * 1ns);
+      error = cycles - $floor(cycles + 0.5);
+      if (error < 0.01 && error > -0.01) begin
+        return n;
+      end
+    end
+    return 40;
+  endfunction
+
+  // Position of a fabric edge that comes this long after a core edge
+  function automatic int phase_bin(realtime since_core_edge);
+    int bin;
+    bin = $rtoi(since_core_edge / (core_period_ns * 1ns) * phase_positions());
+    return (bin >= phase_positions()) ? phase_positions() - 1 : bin;
+  endfunction
+
+  // The fabric edge for a status request: the first one at least 12 fabric cycles ahead that lies
+  // more than 5 ps from a core edge, so that the core cycle of its handshake is known beforehand
+  task automatic choose_status_edge(output realtime fab_edge, output longint request_cycle, output int bin);
+    realtime period;
+    realtime since;
+    longint ahead;
+    period = core_period_ns * 1ns;
+    @(negedge fab_clk);
+    fab_edge = last_fab_edge + 12 * FAB_PERIOD;
+    forever begin
+      since = fab_edge - last_core_edge;
+      ahead = longint'($floor(since / period));
+      if (since - ahead * period > 5ps && since - ahead * period < period - 5ps) begin
+        break;
+      end
+      fab_edge += FAB_PERIOD;
+    end
+    request_cycle = core_cycle + ahead;
+    bin = phase_bin(since - ahead * period);
+  endtask
+
+  // A status request taken at fab_edge, behind the request beats of one decoder error when
+  // error_counter is not negative, and drops taken on exchange in at core cycles request_cycle +
+  // offsets[n], numbers[n] of them (1 or 2) in each. Offsets come in increasing order, and a double
+  // drop needs the cycle before it free for its open block.
+  task automatic place_status(realtime fab_edge, longint request_cycle, int error_counter, int offsets [$],
+                              int numbers [$]);
+    int error_beats;
+    int beat;
+    int drops_before;
+    longint push_cycle;
+    case (error_counter)
+      -1: error_beats = 0;
+      WRITE_REJECTS: error_beats = 3;
+      FORMAT_ERRORS: error_beats = 2;
+      default: error_beats = 1;
+    endcase
+    if (freq_queue.size() != 0 || xin_queue.size() != 0) begin
+      fail("status placed behind queued beats");
+    end
+    beat = freq_taken + error_beats;
+    drops_before = drop_history.size();
+    fork
+      begin
+        while (last_fab_edge < fab_edge - (error_beats + 2) * FAB_PERIOD - 1ps) begin
+          @(negedge fab_clk);
+        end
+        if (last_fab_edge > fab_edge - (error_beats + 2) * FAB_PERIOD + 1ps) begin
+          fail("status request placed too late");
+        end
+        if (error_counter >= 0) begin
+          request_error(error_counter);
+        end
+        placing_status = 1'b1;
+        request_status(STATUS_ALL);
+        placing_status = 1'b0;
+      end
+      begin
+        foreach (offsets[n]) begin
+          push_cycle = request_cycle + offsets[n] - 1 - numbers[n];
+          while (core_cycle < push_cycle) begin
+            @(negedge core_clk);
+          end
+          if (core_cycle != push_cycle) begin
+            fail($sformatf("drop at offset %0d placed too late", offsets[n]));
+          end
+          if (numbers[n] == 2) begin
+            xin_queue.push_back({2'b10, 64'h0000_0000_0000_00d1});
+          end
+          xin_queue.push_back({2'b11, 64'h0000_0000_0000_00d0});
+        end
+      end
+    join
+
+    // The request and every drop must have been taken where they were placed
+    wait_freq_taken(beat + 1, 1000);
+    if (!request_cycles.exists(beat) || request_cycles[beat] != request_cycle) begin
+      fail($sformatf("status request taken in core cycle %0d, placed in %0d",
+                     request_cycles.exists(beat) ? request_cycles[beat] : -1, request_cycle));
+    end
+    wait_xin_sent(1000);
+    foreach (offsets[n]) begin
+      if (drops_before + n >= drop_history.size() || drop_history[drops_before + n] != request_cycle + offsets[n]) begin
+        fail($sformatf("drop at offset %0d not taken in core cycle %0d", offsets[n], request_cycle + offsets[n]));
+      end
+    end
+  endtask
+
+  // Drop offsets swept around a status request with no wait: the window and one cycle on each side.
+  // Kinds beyond them are double drops in each cycle of the window.
+  localparam int SWEEP_FIRST = WINDOW_FIRST - 1;
+  localparam int SWEEP_LAST = WINDOW_LAST + 1;
+  localparam int SWEEP_SINGLES = SWEEP_LAST - SWEEP_FIRST + 1;
+  localparam int SWEEP_KINDS = SWEEP_SINGLES + WINDOW_LAST - WINDOW_FIRST + 1;
+
+  // An exchange-in drop in each cycle of the window and on each side of it, and a double drop in each
+  // cycle of the window, at every position of the fabric edge in the core cycle. Each case is read
+  // twice, and the table shows which of the two beats counted the drops (1 or 2).
+  task automatic test_status_drop_window();
+    int positions;
+    int bin;
+    int kind;
+    int missing;
+    int cases;
+    int offsets [$];
+    int numbers [$];
+    int outcome [40][SWEEP_KINDS];
+    realtime fab_edge;
+    longint request_cycle;
+    string line;
+    power_up();
+    fill_image(STYLE_MODERATE);
+    write_image(8);
+    wait_requests_done(10000);
+    open_run(1);
+    positions = phase_positions();
+    foreach (outcome[b, k]) begin
+      outcome[b][k] = 0;
+    end
+    missing = positions * SWEEP_KINDS;
+    cases = 0;
+    for (int attempt = 0; attempt < 8 * positions * SWEEP_KINDS && missing > 0; attempt++) begin
+      choose_status_edge(fab_edge, request_cycle, bin);
+      kind = -1;
+      for (int k = 0; k < SWEEP_KINDS && kind < 0; k++) begin
+        if (outcome[bin][k] == 0) begin
+          kind = k;
+        end
+      end
+      if (kind < 0) begin
+        continue;
+      end
+      if (kind < SWEEP_SINGLES) begin
+        offsets = {SWEEP_FIRST + kind};
+        numbers = {1};
+      end else begin
+        offsets = {WINDOW_FIRST + kind - SWEEP_SINGLES};
+        numbers = {2};
+      end
+      place_status(fab_edge, request_cycle, -1, offsets, numbers);
+      wait_statuses(statuses_done + status_expect.size(), 20000);
+      outcome[bin][kind] = (last_drops_field == numbers[0]) ? 1 : (last_drops_field == 0) ? 2 : 3;
+      missing--;
+      cases++;
+      settle();
+      check_status(STATUS_ALL);
+    end
+    for (int k = 0; k < SWEEP_KINDS; k++) begin
+      line = "";
+      for (int b = 0; b < positions; b++) begin
+        line = {line, (outcome[b][k] == 0) ? "-" : (outcome[b][k] == 3) ? "x" : $sformatf("%0d", outcome[b][k])};
+      end
+      $display("%s drop at request edge + %0d: counted in beat %s by phase", (k < SWEEP_SINGLES) ? "single" : "double",
+               (k < SWEEP_SINGLES) ? SWEEP_FIRST + k : WINDOW_FIRST + k - SWEEP_SINGLES, line);
+    end
+    $display("FIGURE window_cases %0d", cases);
+    if (missing > 0) begin
+      fail($sformatf("%0d of %0d pairs of phase and drop never placed", missing, positions * SWEEP_KINDS));
+    end
+    close_run(1);
+    check_status(STATUS_ALL);
+  endtask
+
+  // xin_drops standing at each count from 250 to 255 when three drops fall in the window, a double
+  // and a single, at every position of the fabric edge. The count beyond 250 is made up by drops
+  // placed before the window once the phase is known. The first beat saturates when enough of the
+  // window's drops land early, and the next beat must still carry every drop that the first left out,
+  // a double drop after the window and five more.
+  task automatic test_status_drop_saturate();
+    int positions;
+    int bin;
+    int standing;
+    int missing;
+    int first;
+    bit seen [40][6];
+    int offsets [$];
+    int numbers [$];
+    realtime fab_edge;
+    longint request_cycle;
+    power_up();
+    fill_image(STYLE_MODERATE);
+    write_image(8);
+    wait_requests_done(10000);
+    open_run(1);
+    positions = phase_positions();
+    foreach (seen[b, c]) begin
+      seen[b][c] = 1'b0;
+    end
+    missing = 6 * positions;
+    for (int attempt = 0; attempt < 8 * positions && missing > 0; attempt++) begin
+      queue_drops(250);
+      settle();
+
+      // A fabric edge at a phase with a count still to meet
+      standing = 256;
+      for (int tries = 0; tries < 4 * positions && standing > 255; tries++) begin
+        choose_status_edge(fab_edge, request_cycle, bin);
+        standing = 250;
+        while (standing <= 255 && seen[bin][standing-250]) begin
+          standing++;
+        end
+      end
+      if (standing > 255) begin
+        break;
+      end
+      offsets.delete();
+      numbers.delete();
+      for (int n = 250; n < standing; n++) begin
+        offsets.push_back(n - 260);
+        numbers.push_back(1);
+      end
+      offsets = {offsets, WINDOW_FIRST, WINDOW_LAST, WINDOW_LAST + 2};
+      numbers = {numbers, 2, 1, 2};
+      place_status(fab_edge, request_cycle, -1, offsets, numbers);
+      wait_statuses(statuses_done + status_expect.size(), 20000);
+      first = last_drops_field;
+      queue_drops(5);
+      settle();
+      check_status(STATUS_ALL);
+      $display("saturation at phase %0d: %0d drops before the window, beats of %0d and %0d", bin, standing, first,
+               last_drops_field);
+      if (!seen[bin][standing-250]) begin
+        seen[bin][standing-250] = 1'b1;
+        missing--;
+      end
+      check_status(STATUS_ALL);
+    end
+    if (missing > 0) begin
+      fail($sformatf("%0d of %0d pairs of phase and count never met", missing, 6 * positions));
+    end
+
+    // More than 255 drops between two reads
+    queue_drops(300);
+    settle();
+    check_status(STATUS_ALL);
+    check_status(STATUS_ALL);
+    close_run(1);
+    check_status(STATUS_ALL);
+  endtask
+
+  // A decoder error on the request beat just before a status request, for each of the five decoder
+  // counters at every position of the fabric edge, read again after it
+  task automatic test_status_error_before();
+    int positions;
+    int bin;
+    int missing;
+    bit seen [40];
+    int counters [5];
+    int offsets [$];
+    int numbers [$];
+    realtime fab_edge;
+    longint request_cycle;
+    counters = '{CONFIG_REJECTS, UNKNOWN_OPCODES, WRITE_REJECTS, START_REJECTS, FORMAT_ERRORS};
+    power_up();
+    fill_image(STYLE_MODERATE);
+    write_image(8);
+    wait_requests_done(10000);
+    open_run(1);
+    positions = phase_positions();
+    foreach (counters[c]) begin
+      foreach (seen[b]) begin
+        seen[b] = 1'b0;
+      end
+      missing = positions;
+      for (int attempt = 0; attempt < 2 * positions && missing > 0; attempt++) begin
+        bin = -1;
+        for (int tries = 0; tries < 4 * positions && (bin < 0 || seen[bin]); tries++) begin
+          choose_status_edge(fab_edge, request_cycle, bin);
+        end
+        place_status(fab_edge, request_cycle, counters[c], offsets, numbers);
+        if (!seen[bin]) begin
+          seen[bin] = 1'b1;
+          missing--;
+        end
+        request_status(STATUS_ALL);
+        wait_statuses(statuses_done + status_expect.size(), 20000);
+      end
+      if (missing > 0) begin
+        fail($sformatf("counter %0d: %0d of %0d phases never met", counters[c], missing, positions));
+      end
+    end
+    close_run(1);
+    check_status(STATUS_ALL);
+  endtask
+
+  // Drops spread over a wait, one every spacing core cycles
+  task automatic drops_while_waiting(int count, int spacing);
+    repeat (count) begin
+      queue_drops(1);
+      wait_core(spacing);
+    end
+  endtask
+
+  // Status beats that wait: behind a 513-beat result packet as it streams, under a held stream with no
+  // packet, and behind a packet held inside, with drops during each wait and decoder errors queued
+  // behind the request
+  task automatic test_status_behind_packet();
+    int waited;
+    power_up();
+    fill_image(STYLE_MODERATE);
+    write_image(8);
+    wait_requests_done(10000);
+    configure(32'h3f80_0000, 32'h3e00_0000, 8, 8'hc6, 3, 0);
+    start_run();
+    wait_requests_done(2000);
+
+    // Behind the first packet while it streams
+    fill_text(STYLE_MODERATE);
+    send_block(8'hc5);
+    waited = 0;
+    while (!fres_packet_open && waited < 30000) begin
+      @(posedge core_clk);
+      waited++;
+    end
+    if (!fres_packet_open) begin
+      fail("the first result packet never began");
+      finish_bench();
+    end
+    queue_drops(2);
+    request_status_in_packet(STATUS_NO_PROGRESS, 0);
+    cause_errors(UNKNOWN_OPCODES, 2);
+    drops_while_waiting(5, 150);
+    wait_statuses(statuses_done + status_expect.size(), 20000);
+    wait_results(run_results_base + 1, 30000);
+    settle();
+    check_status(STATUS_NO_PROGRESS);
+
+    // Under a held stream with no packet: the beat waits at fres_ and later drops go to the next beat
+    fres_held = 1'b1;
+    cause_errors(CONFIG_REJECTS, 1);
+    request_status(STATUS_NO_PROGRESS);
+    waited = 0;
+    while (!fres_valid && waited < 2000) begin
+      @(posedge core_clk);
+      waited++;
+    end
+    if (!fres_valid) begin
+      fail("the status beat never reached fres_ under the held stream");
+    end
+    drops_while_waiting(4, 200);
+    fres_held = 1'b0;
+    wait_statuses(statuses_done + status_expect.size(), 20000);
+    settle();
+    check_status(STATUS_NO_PROGRESS);
+
+    // Behind the second packet, held 100 beats in until the array stops
+    fres_hold_at = fres_beats + 100;
+    fill_text(STYLE_MODERATE);
+    send_block(8'hc6);
+    waited = 0;
+    while (!fres_held && waited < 30000) begin
+      @(posedge core_clk);
+      waited++;
+    end
+    if (!fres_held) begin
+      fail("the result stream was never held inside the second packet");
+      finish_bench();
+    end
+    wait_core(2000);
+    queue_drops(3);
+    settle();
+    request_status_in_packet(STATUS_NO_PROGRESS, 1);
+    cause_errors(FORMAT_ERRORS, 1);
+    drops_while_waiting(6, 250);
+    fres_held = 1'b0;
+    fres_hold_at = -1;
+    wait_statuses(statuses_done + status_expect.size(), 20000);
+    settle();
+    check_status(STATUS_NO_PROGRESS);
+
+    fill_text(STYLE_MODERATE);
+    send_block(8'hc7);
+    finish_run(40000);
+    check_status(STATUS_ALL);
+    check_status(STATUS_ALL);
+  endtask
+
+  // Each reset alone and both: once while a status beat waits behind a held result packet, and swept
+  // over a status request so that the reset falls while its beat is in each part of the round trip,
+  // the result crossing included. No event from before a reset may show after it.
+  task automatic test_status_reset();
+    bit core;
+    bit fabric;
+    int delivered;
+    int cut;
+    int waited;
+    power_up();
+    fill_image(STYLE_MODERATE);
+    write_image(8);
+    wait_requests_done(10000);
+    for (int kind = 0; kind < 3; kind++) begin
+      core = kind != 1;
+      fabric = kind != 0;
+
+      // During a status wait
+      configure(32'h3f80_0000, 32'h0000_0000, 8, 8'(8'hd0 + kind), 2, 0);
+      start_run();
+      fill_text(STYLE_MODERATE);
+      send_block(8'(8'hd0 + kind));
+      fres_hold_at = fres_beats + 50;
+      waited = 0;
+      while (!fres_held && waited < 30000) begin
+        @(posedge core_clk);
+        waited++;
+      end
+      if (!fres_held) begin
+        fail("the result stream was never held inside the packet");
+        finish_bench();
+      end
+      wait_core(500);
+      cause_errors(UNKNOWN_OPCODES, 3);
+      queue_drops(4);
+      cause_errors(CONFIG_REJECTS, 2);
+      request_status_in_packet(STATUS_NO_PROGRESS, 0);
+      wait_requests_done(2000);
+      drops_while_waiting(2, 100);
+      fres_held = 1'b0;
+      fres_hold_at = -1;
+      apply_reset(core, fabric, minimum_reset());
+      cause_errors(UNKNOWN_OPCODES, 1);
+      check_status(STATUS_ALL);
+      check_status(STATUS_ALL);
+
+      // Swept over a status request, its answer and the way back through the crossing
+      delivered = 0;
+      cut = 0;
+      for (int offset = 0; offset < 36; offset++) begin
+        open_run(1);
+        queue_drops(2);
+        cause_errors(FORMAT_ERRORS, 1);
+        settle();
+        request_status(STATUS_ALL);
+        wait_freq_taken(freq_taken + 1, 2000);
+        #(offset * sweep_step());
+        if (status_expect.size() == 0) begin
+          delivered++;
+        end else begin
+          cut++;
+        end
+        apply_reset(core, fabric, minimum_reset());
+      end
+      $display("status reset sweep, %s reset: %0d answers out before the reset fell, %0d in flight", kind_name(kind),
+               delivered, cut);
+      if (delivered == 0 || cut == 0) begin
+        fail($sformatf("status reset sweep, %s reset: did not reach both sides of the crossing", kind_name(kind)));
+      end
+      open_run(1);
+      cause_errors(XIN_DROPS, 2);
+      cause_errors(WRITE_REJECTS, 1);
+      settle();
+      check_status(STATUS_ALL);
+      check_status(STATUS_ALL);
+      close_run(1);
+      check_status(STATUS_ALL);
+    end
+  endtask
+
   // Watchdog
   initial begin
     longint limit_us;
@@ -2038,6 +2909,14 @@
       "reset_sweep_result": test_reset_sweep_result();
       "random_start": test_random_start(first_reset == "core");
       "text_rows": test_text_rows();
+      "status_counters": test_status_counters();
+      "status_back_to_back": test_status_back_to_back();
+      "status_idle_read": test_status_idle_read();
+      "status_error_before": test_status_error_before();
+      "status_drop_window": test_status_drop_window();
+      "status_drop_saturate": test_status_drop_saturate();
+      "status_behind_packet": test_status_behind_packet();
+      "status_reset": test_status_reset();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     wait_core(50);
