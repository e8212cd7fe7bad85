// Self-checking testbench of sse_top against the reference model
module sse_top_tb;

  import sse_pkg::*;
  import sse_model_pkg::*;

  // Element styles for random blocks
  localparam int STYLE_MODERATE = 0;
  localparam int STYLE_ANY = 1;
  localparam int STYLE_EXTREME = 2;

  localparam realtime FAB_PERIOD = 1.333ns;
  localparam realtime FAB_PHASE = 0.37ns;

  // Core cycles of the idle window in the workload
  localparam int IDLE_CYCLES = 2000;

  // Edges of a port's own clock after a reset input falls by which its ports must be closed
  localparam int CLOSE_EDGES = 6;

  // Fabric cycles after the later release by which freq_ready must rise
  localparam int OPEN_FAB_CYCLES = 40;

  // Ports
  logic core_clk;
  logic fab_clk;
  logic core_rst_n;
  logic fab_rst_n;
  logic xin_valid;
  logic xin_first;
  logic xin_last;
  logic [63:0] xin_data;
  logic xin_ready;
  logic xout_valid;
  logic xout_first;
  logic xout_last;
  logic [63:0] xout_data;
  logic xout_ready;
  logic freq_valid;
  logic freq_first;
  logic freq_last;
  logic [127:0] freq_data;
  logic freq_ready;
  logic fres_valid;
  logic fres_first;
  logic fres_last;
  logic [127:0] fres_data;
  logic fres_ready;
  logic scan_en;
  logic test_mode;
  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;

  sse_top dut (
    .core_clk  (core_clk),
    .fab_clk   (fab_clk),
    .core_rst_n(core_rst_n),
    .fab_rst_n (fab_rst_n),
    .xin_valid (xin_valid),
    .xin_first (xin_first),
    .xin_last  (xin_last),
    .xin_data  (xin_data),
    .xin_ready (xin_ready),
    .xout_valid(xout_valid),
    .xout_first(xout_first),
    .xout_last (xout_last),
    .xout_data (xout_data),
    .xout_ready(xout_ready),
    .freq_valid(freq_valid),
    .freq_first(freq_first),
    .freq_last (freq_last),
    .freq_data (freq_data),
    .freq_ready(freq_ready),
    .fres_valid(fres_valid),
    .fres_first(fres_first),
    .fres_last (fres_last),
    .fres_data (fres_data),
    .fres_ready(fres_ready),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // Run state. Processes can run at time zero before the main initial block, and gate-level runs
  // start the bench's variables at random, so everything they read has an initializer.
  string test_name;
  real core_period_ns = 1.0;
  int errors = 0;
  longint core_cycle = 0;
  int unsigned random_state = 32'h2545_f491;
  bit judge = 1'b0;
  int reset_epoch = 0;
  realtime last_core_edge = 0;
  realtime last_fab_edge = 0;
  int core_edges_since_fall = 0;
  int fab_edges_since_fall = 0;
  int core_edges_since_release = 1000;
  int fab_edges_since_release = 1000;

  // Bench's view of the engine's registers
  typedef struct {
    int blocks_scored;
    int blocks_received;
    int blocks_forwarded;
    bit run_active;
    bit nan_seen;
    int config_rejects;
    int unknown_opcodes;
    int write_rejects;
    int xin_drops;
    int start_rejects;
    int format_errors;
    logic [9:0] dim;
    logic [7:0] own_block;
    logic [7:0] blocks_to_score;
    logic [7:0] blocks_to_forward;
    logic [31:0] temperature;
    logic [31:0] bias;
  } engine_state_t;

  engine_state_t engine;
  engine_state_t run_config;
  int run_blocks_sent;
  bit run_nan;

  // Data
  block_t image;
  block_t text;
  result_packet_t packet;
  logic [63:0] text_beats [$];

  // Link traffic and expectations
  logic [129:0] freq_queue [$];
  logic [65:0] xin_queue [$];
  logic [129:0] result_expect [$];
  logic [127:0] status_expect [$];
  logic [127:0] status_mask [$];
  int status_after_packet [$];
  logic [65:0] xout_expect [$];

  int freq_idle_percent = 0;
  int freq_pause_at = -1;
  int freq_taken = 0;
  int xin_idle_percent = 0;
  int xin_pause_at = -1;
  int xin_taken = 0;
  bit xin_may_open = 1'b0;
  int xin_run_end_at = -1;
  longint xin_closed_cycle = 0;
  bit start_accepted [$];
  longint xin_header_cycles [$];
  realtime xin_header_times [$];
  int xout_stall_percent = 0;
  int xout_hold_at = -1;
  bit xout_held = 1'b0;
  int xout_beats = 0;
  int xout_packets = 0;
  int fres_stall_percent = 0;
  int fres_stretch = 0;
  int fres_stretch_left = 0;
  bit fres_stretch_ready = 1'b1;
  int fres_hold_at = -1;
  bit fres_held = 1'b0;
  int fres_beats = 0;
  int results_done = 0;
  int run_results_base = 0;
  int statuses_done = 0;
  bit fres_packet_open = 1'b0;
  bit fres_packet_ended = 1'b0;
  int fres_packet_beat = 0;
  realtime result_start_times [$];
  realtime result_end_time = 0;

  // Result packets taken whole instead of beat by beat, for a run whose outcome has more than one
  // allowed form
  bit result_capture = 1'b0;
  logic [129:0] result_captured [$];

  // Reset bookkeeping: what had crossed each port by the time the ports closed, and whether the next
  // result beat must open a packet
  int freq_taken_at_close = 0;
  int fres_beats_at_close = 0;
  bit drop_request_tail = 1'b0;
  bit request_tail_dropped = 1'b0;
  bit fres_first_due = 1'b0;
  realtime freq_first_time = 0;
  realtime header_time_at_close = 0;

  // Beat held by the engine and not yet taken
  bit xout_pending = 1'b0;
  int xout_pending_epoch = 0;
  logic [65:0] xout_pending_beat;
  bit fres_pending = 1'b0;
  int fres_pending_epoch = 0;
  logic [129:0] fres_pending_beat;

  // Messages

  function automatic void fail(string message);
    errors++;
    if (errors <= 40) begin
      $display("ERROR at %0.3f ns: %s", $realtime / 1ns, message);
    end
  endfunction

  task automatic finish_bench();
    if (result_expect.size() != 0) begin
      fail($sformatf("%0d result beats never arrived", result_expect.size()));
    end
    if (status_expect.size() != 0) begin
      fail($sformatf("%0d status beats never arrived", status_expect.size()));
    end
    if (xout_expect.size() != 0) begin
      fail($sformatf("%0d exchange out beats never arrived", xout_expect.size()));
    end
    $display("test %s: %0d core cycles, %0d result packets, %0d status beats, %0d exchange out packets, %0d resets",
             test_name, core_cycle, results_done, statuses_done, xout_packets, reset_epoch);
    $display("%0d errors", errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;

    // The calling process must not go on printing
    forever begin
      @(posedge core_clk);
    end
  endtask

  // Random numbers (xorshift, so that a run repeats for the same seed)

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic bit chance(int percent);
    return (next_random() % 100) < percent;
  endfunction

  function automatic int pick(int low, int high);
    return low + int'(next_random() % (high - low + 1));
  endfunction

  function automatic logic [7:0] random_element(int style);
    logic [7:0] code;
    code = 8'(next_random());
    case (style)
      STYLE_MODERATE: begin
        code[6:3] = 4'(pick(2, 7));
      end
      STYLE_EXTREME: begin
        case (pick(0, 7))
          0: code = 8'h7e;
          1: code = 8'hfe;
          2: code = {code[7], 4'h0, code[2:0]};
          3: code = {code[7], 7'h00};
          4: code = {code[7], 4'hf, (code[2:0] == 3'h7) ? 3'h6 : code[2:0]};
          default: code[6:3] = 4'(pick(0, 14));
        endcase
      end
      default: begin
      end
    endcase
    if (code[6:0] == 7'h7f) begin
      code[6:0] = 7'h7e;
    end
    return code;
  endfunction

  function automatic void fill_image(int style);
    for (int x = 0; x < 64 * MAX_ELEMENTS; x++) begin
      image[x/MAX_ELEMENTS][x%MAX_ELEMENTS] = random_element(style);
    end
  endfunction

  function automatic void fill_text(int style);
    for (int x = 0; x < 64 * MAX_ELEMENTS; x++) begin
      text[x/MAX_ELEMENTS][x%MAX_ELEMENTS] = random_element(style);
    end
  endfunction

  // Waits

  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic wait_fab(int cycles);
    repeat (cycles) @(posedge fab_clk);
  endtask

  task automatic wait_results(int count, int limit);
    int waited;
    waited = 0;
    while (results_done < count && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    if (results_done < count) begin
      fail($sformatf("%0d of %0d result packets after %0d cycles", results_done, count, limit));
      finish_bench();
    end
  endtask

  task automatic wait_statuses(int count, int limit);
    int waited;
    waited = 0;
    while (statuses_done < count && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    if (statuses_done < count) begin
      fail($sformatf("%0d of %0d status beats after %0d cycles", statuses_done, count, limit));
      finish_bench();
    end
  endtask

  task automatic wait_xout_packets(int count, int limit);
    int waited;
    waited = 0;
    while (xout_packets < count && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    if (xout_packets < count) begin
      fail($sformatf("%0d of %0d exchange out packets after %0d cycles", xout_packets, count, limit));
      finish_bench();
    end
  endtask

  task automatic wait_freq_taken(int count, int limit);
    int waited;
    waited = 0;
    while (freq_taken < count && waited < limit) begin
      @(posedge fab_clk);
      waited++;
    end
    if (freq_taken < count) begin
      fail($sformatf("%0d of %0d request beats taken after %0d fabric cycles", freq_taken, count, limit));
      finish_bench();
    end
  endtask

  // Fabric requests

  task automatic push_request(logic [127:0] data, bit first, bit last);
    freq_queue.push_back({first, last, data});
  endtask

  function automatic bit dim_valid(int dim);
    return dim >= 8 && dim <= MAX_ELEMENTS && dim % 8 == 0;
  endfunction

  task automatic configure(logic [31:0] temperature, logic [31:0] bias, int dim, int own_block, int score,
                           int forward);
    logic [127:0] data;
    data = '0;
    data[127:120] = OP_CONFIG;
    data[31:0] = temperature;
    data[63:32] = bias;
    data[73:64] = 10'(dim);
    data[87:80] = 8'(own_block);
    data[95:88] = 8'(score);
    data[103:96] = 8'(forward);
    push_request(data, 1'b1, 1'b1);
    if (engine.run_active || !dim_valid(dim)) begin
      engine.config_rejects++;
    end else begin
      engine.temperature = temperature;
      engine.bias = bias;
      engine.dim = 10'(dim);
      engine.own_block = 8'(own_block);
      engine.blocks_to_score = 8'(score);
      engine.blocks_to_forward = 8'(forward);
    end
  endtask

  task automatic start_run();
    push_request({OP_START, 120'b0}, 1'b1, 1'b1);
    if (engine.run_active || engine.blocks_to_score == 0) begin
      engine.start_rejects++;
      start_accepted.push_back(1'b0);
    end else begin
      start_accepted.push_back(1'b1);
      engine.run_active = 1'b1;
      engine.blocks_scored = 0;
      engine.blocks_received = 0;
      engine.blocks_forwarded = 0;
      engine.nan_seen = 1'b0;
      run_config = engine;
      run_results_base = results_done + (result_expect.size() + RESULT_BEATS - 1) / RESULT_BEATS;
      run_blocks_sent = 0;
      run_nan = 1'b0;
    end
  endtask

  function automatic logic [7:0] saturate(int count);
    return (count > 255) ? 8'hff : 8'(count);
  endfunction

  function automatic logic [127:0] status_value(engine_state_t state);
    logic [127:0] value;
    value = '0;
    value[7:0] = saturate(state.blocks_scored);
    value[15:8] = saturate(state.blocks_received);
    value[23:16] = saturate(state.blocks_forwarded);
    value[24] = state.run_active;
    value[25] = state.nan_seen;
    value[39:32] = saturate(state.config_rejects);
    value[47:40] = saturate(state.unknown_opcodes);
    value[55:48] = saturate(state.write_rejects);
    value[63:56] = saturate(state.xin_drops);
    value[71:64] = saturate(state.start_rejects);
    value[79:72] = saturate(state.format_errors);
    value[89:80] = state.dim;
    value[103:96] = state.own_block;
    value[111:104] = state.blocks_to_score;
    value[119:112] = state.blocks_to_forward;
    value[127:120] = RESULT_STATUS;
    return value;
  endfunction

  // Expects the engine's registers as the bench sees them; mask leaves out fields that depend on timing
  task automatic request_status(logic [127:0] mask);
    push_request({OP_STATUS, 120'b0}, 1'b1, 1'b1);
    status_expect.push_back(status_value(engine));
    status_mask.push_back(mask);
    status_after_packet.push_back(-1);
  endtask

  // A status request sent while a result packet of the active run is in progress, the run's packet
  // counted from 0. Its beat must come right after that packet's last beat, so ahead of any later
  // packet, and its blocks_scored must count that packet and every one before it.
  task automatic request_status_in_packet(logic [127:0] mask, int packet);
    engine_state_t state;
    state = engine;
    state.blocks_scored = packet + 1;
    push_request({OP_STATUS, 120'b0}, 1'b1, 1'b1);
    status_expect.push_back(status_value(state));
    status_mask.push_back(mask | 128'hff);
    status_after_packet.push_back(packet + 1);
  endtask

  task automatic check_status(logic [127:0] mask);
    int count;
    count = statuses_done + status_expect.size() + 1;
    request_status(mask);
    wait_statuses(count, 20000);
  endtask

  localparam logic [127:0] STATUS_ALL = '1;
  localparam logic [127:0] STATUS_NO_PROGRESS = ~128'h0000_0000_0000_0000_0000_0000_02ff_ffff;

  task automatic write_image_words(int first_word, int count);
    logic [255:0] word;
    push_request({OP_IMAGE_WRITE, 110'b0, 10'(first_word)}, 1'b1, count == 0);
    for (int n = 0; n < count; n++) begin
      word = sse_model::image_word(image, (first_word + n) % 1024);
      push_request(word[127:0], 1'b0, 1'b0);
      push_request(word[255:128], 1'b0, n == count - 1);
    end
    if (engine.run_active) begin
      engine.write_rejects++;
    end
  endtask

  // Writes the chunks that a run at this D reads
  task automatic write_image(int dim);
    if (dim == MAX_ELEMENTS) begin
      write_image_words(0, 1024);
    end else begin
      for (int part = 0; part < 16; part++) begin
        write_image_words(64 * part, dim / 8);
      end
    end
  endtask

  task automatic wait_requests_done(int limit);
    int waited;
    waited = 0;
    while ((freq_queue.size() != 0 || freq_valid) && waited < limit) begin
      @(posedge fab_clk);
      waited++;
    end
    if (freq_queue.size() != 0) begin
      fail($sformatf("%0d request beats still waiting after %0d fabric cycles", freq_queue.size(), limit));
      finish_bench();
    end
  endtask

  // Text blocks

  task automatic queue_block(logic [7:0] id, int dim);
    sse_model::text_packet(text, id, dim, text_beats);
    foreach (text_beats[n]) begin
      xin_queue.push_back({n == 0, n == text_beats.size() - 1, text_beats[n]});
    end
  endtask

  // Expects the result and forward of the block last queued, as the next block of the active run
  task automatic expect_block(logic [7:0] id);
    int dim;
    dim = int'(run_config.dim);
    sse_model::result_packet(image, text, id, dim, run_config.temperature, run_config.bias, run_config.own_block,
                             packet);
    for (int n = 0; n < RESULT_BEATS; n++) begin
      result_expect.push_back({n == 0, n == RESULT_BEATS - 1, packet[n]});
    end
    run_nan |= packet[512][104];
    if (run_blocks_sent < int'(run_config.blocks_to_forward)) begin
      foreach (text_beats[n]) begin
        xout_expect.push_back({n == 0, n == text_beats.size() - 1, text_beats[n]});
      end
    end
    run_blocks_sent++;
    if (run_blocks_sent == int'(run_config.blocks_to_score)) begin
      xin_run_end_at = xin_taken + xin_queue.size();
    end
  endtask

  task automatic send_block(logic [7:0] id);
    queue_block(id, int'(run_config.dim));
    expect_block(id);
  endtask

  // Waits for every result and forward of the run, then for the run to end
  task automatic finish_run(int limit);
    int forwarded;
    forwarded = run_blocks_sent < int'(run_config.blocks_to_forward) ? run_blocks_sent
                                                                   : int'(run_config.blocks_to_forward);
    wait_results(results_done + (result_expect.size() + RESULT_BEATS - 1) / RESULT_BEATS, limit);
    while (xout_expect.size() != 0 && limit > 0) begin
      @(posedge core_clk);
      limit--;
    end
    if (xout_expect.size() != 0) begin
      fail($sformatf("%0d exchange out beats missing at run end", xout_expect.size()));
    end
    engine.run_active = 1'b0;
    engine.blocks_scored = run_blocks_sent;
    engine.blocks_received = run_blocks_sent;
    engine.blocks_forwarded = forwarded;
    engine.nan_seen = run_nan;
    wait_core(20);
  endtask

  // Resets

  function automatic void clear_engine_state();
    engine.blocks_scored = 0;
    engine.blocks_received = 0;
    engine.blocks_forwarded = 0;
    engine.run_active = 1'b0;
    engine.nan_seen = 1'b0;
    engine.config_rejects = 0;
    engine.unknown_opcodes = 0;
    engine.write_rejects = 0;
    engine.xin_drops = 0;
    engine.start_rejects = 0;
    engine.format_errors = 0;
    engine.dim = RESET_DIM;
    engine.own_block = 8'h00;
    engine.blocks_to_score = 8'h00;
    engine.blocks_to_forward = 8'h00;
    engine.temperature = RESET_TEMPERATURE;
    engine.bias = RESET_BIAS;
  endfunction

  function automatic realtime slower_period();
    return (core_period_ns * 1ns > FAB_PERIOD) ? core_period_ns * 1ns : FAB_PERIOD;
  endfunction

  function automatic realtime minimum_reset();
    return (slower_period() * 4 > 5.4ns) ? slower_period() * 4 : 5.4ns;
  endfunction

  // After a reset input has risen: drops what the reset cut, then asks for the status in the first
  // cycles that the request port is open and checks that it shows every value after reset
  task automatic after_reset();
    judge = 1'b1;

    // Nothing moves once the ports have closed, so the cut packets and their expectations go
    while (fab_edges_since_fall <= CLOSE_EDGES || core_edges_since_fall <= CLOSE_EDGES) begin
      @(posedge fab_clk);
    end
    freq_taken_at_close = freq_taken;
    header_time_at_close = freq_first_time;
    fres_beats_at_close = fres_beats;
    fres_first_due = 1'b1;

    // A sender may take back a beat that the reset cut
    request_tail_dropped = drop_request_tail && freq_queue.size() != 0;
    if (request_tail_dropped) begin
      freq_queue.delete();
      freq_valid = 1'b0;
    end
    result_expect.delete();
    status_expect.delete();
    status_mask.delete();
    status_after_packet.delete();
    xout_expect.delete();
    start_accepted.delete();
    fres_packet_open = 1'b0;
    fres_packet_ended = 1'b0;
    xin_may_open = 1'b0;
    clear_engine_state();
    request_status(STATUS_ALL);

    while (!freq_ready && fab_edges_since_release <= OPEN_FAB_CYCLES + 1) begin
      @(posedge fab_clk);
    end
    if (!freq_ready) begin
      fail($sformatf("freq_ready still low %0d fabric cycles after the reset ended", OPEN_FAB_CYCLES));
    end
    wait_statuses(statuses_done + status_expect.size(), 20000);
  endtask

  // The closing limit runs from the first input to fall, so a reset that joins one already low does
  // not restart it
  task automatic reset_fall(bit core, bit fabric);
    reset_epoch++;
    xin_may_open = 1'b0;
    if (core_rst_n && fab_rst_n) begin
      core_edges_since_fall = 0;
      fab_edges_since_fall = 0;
    end
    if (core) begin
      core_rst_n = 1'b0;
    end
    if (fabric) begin
      fab_rst_n = 1'b0;
    end
  endtask

  task automatic reset_rise(bit core, bit fabric);
    if (core) begin
      core_rst_n = 1'b1;
    end
    if (fabric) begin
      fab_rst_n = 1'b1;
    end
    if (core_rst_n && fab_rst_n) begin
      core_edges_since_release = 0;
      fab_edges_since_release = 0;
    end
  endtask

  // Pulls the chosen resets low for the given time. Beats and ready already offered by the senders
  // and receivers stay offered through the reset.
  task automatic apply_reset(bit core, bit fabric, realtime length);
    reset_fall(core, fabric);
    #(length);
    reset_rise(1'b1, 1'b1);
    after_reset();
  endtask

  // Both resets at once from time zero
  task automatic power_up();
    #(20ns);
    reset_rise(1'b1, 1'b1);
    after_reset();
  endtask

  // Clocks

  initial begin
    core_clk = 1'b0;
    forever begin
      #(core_period_ns * 0.5 * 1ns);
      core_clk = ~core_clk;
    end
  end

  initial begin
    fab_clk = 1'b0;
    #(FAB_PHASE);
    forever begin
      #(0.667ns);
      fab_clk = 1'b1;
      #(0.666ns);
      fab_clk = 1'b0;
    end
  end

  // Fabric request sender
  always @(posedge fab_clk) begin
    last_fab_edge = $realtime;
    fab_edges_since_fall++;
    fab_edges_since_release++;
    if (freq_valid && freq_ready) begin
      if (freq_first) begin
        freq_first_time = $realtime;
      end
      if (freq_first && freq_last && freq_data[127:120] == OP_START && start_accepted.size() != 0) begin
        if (start_accepted.pop_front()) begin
          xin_may_open = 1'b1;
        end
      end
      void'(freq_queue.pop_front());
      freq_taken++;
    end
    if (freq_valid && !freq_ready && freq_queue.size() != 0) begin
      // held until taken
    end else if (freq_queue.size() != 0 && freq_taken != freq_pause_at && !chance(freq_idle_percent)) begin
      freq_valid <= 1'b1;
      {freq_first, freq_last, freq_data} <= freq_queue[0];
    end else begin
      freq_valid <= 1'b0;
    end
  end

  // Exchange in sender
  always @(posedge core_clk) begin
    last_core_edge = $realtime;
    core_cycle++;
    core_edges_since_fall++;
    core_edges_since_release++;
    if (xin_valid && xin_ready) begin
      // Beats may still be taken in the cycles before a reset closes the port
      if (judge && !xin_may_open && core_edges_since_fall > CLOSE_EDGES) begin
        fail("exchange in took a beat outside a run or after its last block");
      end
      if (xin_first) begin
        xin_header_cycles.push_back(core_cycle);
        xin_header_times.push_back($realtime);
      end
      void'(xin_queue.pop_front());
      xin_taken++;
      if (xin_taken == xin_run_end_at) begin
        xin_may_open = 1'b0;
        xin_closed_cycle = core_cycle;
      end
    end
    if (xin_valid && !xin_ready && xin_queue.size() != 0) begin
      // held until taken
    end else if (xin_queue.size() != 0 && xin_taken != xin_pause_at && !chance(xin_idle_percent)) begin
      xin_valid <= 1'b1;
      {xin_first, xin_last, xin_data} <= xin_queue[0];
    end else begin
      xin_valid <= 1'b0;
    end
  end

  // Exchange out receiver
  always @(posedge core_clk) begin
    logic [65:0] beat;
    logic [65:0] expected;
    beat = {xout_first, xout_last, xout_data};
    if (judge && xout_pending && xout_pending_epoch == reset_epoch && core_rst_n && fab_rst_n) begin
      if (!xout_valid || beat != xout_pending_beat) begin
        fail("xout beat changed or withdrawn before it was taken");
      end
    end
    xout_pending = xout_valid && !xout_ready;
    xout_pending_beat = beat;
    xout_pending_epoch = reset_epoch;

    if (judge && xout_valid && xout_ready) begin
      if (xout_expect.size() == 0) begin
        fail($sformatf("unexpected xout beat %h first %b last %b", xout_data, xout_first, xout_last));
      end else begin
        expected = xout_expect.pop_front();
        if (beat != expected) begin
          fail($sformatf("xout beat %0d: got first %b last %b %h, expected first %b last %b %h", xout_beats,
                         xout_first, xout_last, xout_data, expected[65], expected[64], expected[63:0]));
        end
      end
      xout_beats++;
      if (xout_last) begin
        xout_packets++;
      end
    end

    if (xout_beats == xout_hold_at) begin
      xout_held = 1'b1;
    end
    xout_ready <= !xout_held && !chance(xout_stall_percent);
  end

  // Fabric result receiver
  always @(posedge fab_clk) begin
    logic [129:0] beat;
    logic [129:0] expected;
    logic [127:0] mask;
    int after_packet;
    beat = {fres_first, fres_last, fres_data};
    if (judge && fres_pending && fres_pending_epoch == reset_epoch && core_rst_n && fab_rst_n) begin
      if (!fres_valid || beat != fres_pending_beat) begin
        fail("fres beat changed or withdrawn before it was taken");
      end
    end
    fres_pending = fres_valid && !fres_ready;
    fres_pending_beat = beat;
    fres_pending_epoch = reset_epoch;

    if (judge && fres_valid && fres_ready) begin
      if (fres_first_due && !fres_first) begin
        fail($sformatf("first result beat after a reset without fres_first: %h last %b", fres_data, fres_last));
      end
      fres_first_due = 1'b0;
      if (fres_first && fres_last) begin
        if (fres_packet_open) begin
          fail("status beat inside a result packet");
        end
        if (fres_data[127:120] != RESULT_STATUS) begin
          fail($sformatf("one-beat result packet without the status code: %h", fres_data));
        end
        if (status_expect.size() == 0) begin
          fail($sformatf("unexpected status beat %h", fres_data));
        end else begin
          expected[127:0] = status_expect.pop_front();
          mask = status_mask.pop_front();
          after_packet = status_after_packet.pop_front();
          if (after_packet >= 0 && !(fres_packet_ended && results_done - run_results_base == after_packet)) begin
            fail($sformatf("status beat after %0d packets of the run, expected right after packet %0d",
                           results_done - run_results_base, after_packet - 1));
          end
          if ((fres_data & mask) != (expected[127:0] & mask)) begin
            fail($sformatf("status %h, expected %h (mask %h)", fres_data, expected[127:0], mask));
          end
        end
        statuses_done++;
        fres_packet_ended = 1'b0;
      end else begin
        if (fres_first) begin
          fres_packet_open = 1'b1;
          fres_packet_beat = 0;
          result_start_times.push_back($realtime);
        end
        if (result_capture) begin
          result_captured.push_back(beat);
        end else if (result_expect.size() == 0) begin
          fail($sformatf("unexpected result beat %h first %b last %b", fres_data, fres_first, fres_last));
        end else begin
          expected = result_expect.pop_front();
          if (beat != expected) begin
            fail($sformatf("result %0d beat %0d: got first %b last %b %h, expected first %b last %b %h",
                           results_done, fres_packet_beat, fres_first, fres_last, fres_data, expected[129],
                           expected[128], expected[127:0]));
          end
        end
        fres_packet_beat++;
        fres_packet_ended = fres_last;
        if (fres_last) begin
          fres_packet_open = 1'b0;
          results_done++;
          result_end_time = $realtime;
        end
      end
      fres_beats++;
    end

    // Ready in stretches of random length when fres_stretch is set
    if (fres_beats == fres_hold_at) begin
      fres_held = 1'b1;
    end
    if (fres_stretch > 0) begin
      if (fres_stretch_left == 0) begin
        fres_stretch_ready = !fres_stretch_ready;
        fres_stretch_left = pick(1, fres_stretch);
      end
      fres_stretch_left--;
    end
    fres_ready <= !fres_held && (fres_stretch == 0 || fres_stretch_ready) && !chance(fres_stall_percent);
  end

  // Ports close within CLOSE_EDGES of their own clock after a reset input falls, and stay closed
  // while a reset input is low and for a few cycles after the later release. Test mode holds the
  // reset requests off, so there the ports stay open.
  always @(posedge core_clk) begin
    if (!test_mode && core_edges_since_fall > CLOSE_EDGES
        && (!core_rst_n || !fab_rst_n || core_edges_since_release <= 2
            || core_edges_since_fall <= CLOSE_EDGES + 3)) begin
      if (xin_ready || xout_valid) begin
        fail($sformatf("core ports open during reset: xin_ready %b xout_valid %b", xin_ready, xout_valid));
      end
    end
    if (judge && !xin_may_open && xin_ready && core_rst_n && fab_rst_n && core_edges_since_release > 2
        && core_cycle > xin_closed_cycle + 2) begin
      fail("xin_ready high outside a run or after the run's last block");
    end
  end

  always @(posedge fab_clk) begin
    if (!test_mode && fab_edges_since_fall > CLOSE_EDGES
        && (!core_rst_n || !fab_rst_n || fab_edges_since_release <= 2
            || fab_edges_since_fall <= CLOSE_EDGES + 3)) begin
      if (freq_ready || fres_valid) begin
        fail($sformatf("fabric ports open during reset: freq_ready %b fres_valid %b", freq_ready, fres_valid));
      end
    end
  end

  // Outputs change only on an edge of their own clock
  always @(xin_ready or xout_valid or xout_first or xout_last or xout_data) begin
    if (judge && $realtime != last_core_edge) begin
      fail("a core port changed between core clock edges");
    end
  end

  always @(freq_ready or fres_valid or fres_first or fres_last or fres_data) begin
    if (judge && $realtime != last_fab_edge) begin
      fail("a fabric port changed between fabric clock edges");
    end
  end

  // Tests

  // Sustained stream at D = 512, the idle window, then the last block
  task automatic test_workload();
    longint block_cycles;
    realtime idle_start;
    realtime idle_end;
    realtime result_spacing;
    power_up();
    fill_image(STYLE_MODERATE);
    for (int row = 0; row < 64; row += 9) begin
      for (int e = 0; e < MAX_ELEMENTS; e += 7) begin
        image[row][e] = random_element(STYLE_ANY);
      end
    end
    write_image(MAX_ELEMENTS);
    configure(32'h3e00_0000, 32'hbe80_0000, MAX_ELEMENTS, 8'h12, 5, 5);
    check_status(STATUS_ALL);
    start_run();
    for (int block = 0; block < 4; block++) begin
      fill_text(STYLE_MODERATE);
      send_block(8'(8'h10 + block));
    end
    wait_results(4, 80000);
    wait_xout_packets(4, 20000);

    // Block time: core cycles between the headers of the third and fourth blocks on exchange in.
    // Each of them waits for a free buffer, so their spacing is the steady-state block time.
    block_cycles = xin_header_cycles[3] - xin_header_cycles[2];
    $display("FIGURE block_cycles %0d", block_cycles);

    // The same block period is the window of sustained load
    $display("FIGURE load_start_ns %0d", $rtoi(xin_header_times[2] / 1ns));
    $display("FIGURE load_end_ns %0d", $rtoi(xin_header_times[3] / 1ns));
    result_spacing = result_start_times[3] - result_start_times[2];
    $display("result packet spacing %0.1f core cycles", result_spacing / (core_period_ns * 1ns));

    // The engine waits for exchange in with every result delivered
    wait_core(200);
    idle_start = $realtime;
    $display("FIGURE idle_start_ns %0d", $rtoi(idle_start / 1ns));
    wait_core(IDLE_CYCLES);
    idle_end = $realtime;
    $display("FIGURE idle_end_ns %0d", $rtoi(idle_end / 1ns));
    if (!xin_ready) begin
      fail("exchange in not ready while the run waits for its last block");
    end

    fill_text(STYLE_MODERATE);
    send_block(8'h14);
    finish_run(40000);
    check_status(STATUS_ALL);
  endtask

  // D = 8 and D = 256 with the result stream held for random stretches
  task automatic test_rates();
    power_up();
    fill_image(STYLE_MODERATE);
    write_image(256);
    fres_stretch = 300;
    configure(32'h4000_0000, 32'h0000_0000, 8, 8'h01, 2, 0);
    start_run();
    fill_text(STYLE_MODERATE);
    send_block(8'h01);
    fill_text(STYLE_ANY);
    send_block(8'h02);
    finish_run(60000);
    check_status(STATUS_ALL);

    // Exchange in late and exchange out stalling as well
    configure(32'h3e80_0000, 32'h3f00_0000, 256, 8'h03, 2, 7);
    start_run();
    xout_stall_percent = 30;
    xin_idle_percent = 70;
    fill_text(STYLE_MODERATE);
    send_block(8'h03);
    fill_text(STYLE_MODERATE);
    send_block(8'h04);
    finish_run(80000);
    fres_stretch = 0;
    xout_stall_percent = 0;
    xin_idle_percent = 0;
    check_status(STATUS_ALL);
  endtask

  // Rejected and malformed requests, and requests that meet a run
  task automatic test_requests();
    int taken;
    power_up();
    freq_idle_percent = 30;
    fill_image(STYLE_MODERATE);
    write_image(16);

    // D out of range, then a block at the D configured before
    configure(32'h3f80_0000, 32'h0000_0000, 8, 8'h05, 1, 0);
    configure(32'h4000_0000, 32'h3f80_0000, 100, 8'h06, 2, 1);
    configure(32'h4000_0000, 32'h3f80_0000, 0, 8'h06, 2, 1);
    configure(32'h4000_0000, 32'h3f80_0000, 520, 8'h06, 2, 1);
    check_status(STATUS_ALL);
    start_run();
    fill_text(STYLE_MODERATE);
    send_block(8'h05);
    finish_run(30000);
    check_status(STATUS_ALL);

    // Unknown opcode, whose later beats look like requests, then a full configure
    push_request({8'h55, 120'h1}, 1'b1, 1'b0);
    push_request({OP_CONFIG, 120'h2}, 1'b0, 1'b0);
    push_request({OP_START, 120'h3}, 1'b0, 1'b1);
    engine.unknown_opcodes++;
    configure(32'h3f40_0000, 32'hbf00_0000, 16, 8'h07, 1, 1);
    check_status(STATUS_ALL);

    // Two-beat configure and start: format errors, nothing changes
    push_request({OP_CONFIG, 120'h0000_0000_0000_0200_3f80_0000_3f80_0000}, 1'b1, 1'b0);
    push_request({OP_CONFIG, 120'h0}, 1'b0, 1'b1);
    push_request({OP_START, 120'h0}, 1'b1, 1'b0);
    push_request({OP_START, 120'h0}, 1'b0, 1'b1);
    push_request({OP_STATUS, 120'h0}, 1'b1, 1'b0);
    push_request({OP_STATUS, 120'h0}, 1'b0, 1'b1);
    engine.format_errors += 3;
    check_status(STATUS_ALL);

    // Counters saturate at 255
    for (int n = 0; n < 256; n++) begin
      configure(32'h3f80_0000, 32'h0000_0000, 8 * n + 4, 8'h08, 1, 0);
      push_request({8'(8'h85 + n % 100), 120'(n)}, 1'b1, 1'b1);
      engine.unknown_opcodes++;
    end
    check_status(STATUS_ALL);

    // A header alone writes nothing, a word without its second beat is not written, and the word
    // index wraps at 1024. Words 0 and 1 hold chunks 0 and 1 of image rows 0 to 3.
    push_request({OP_IMAGE_WRITE, 120'h0}, 1'b1, 1'b1);
    for (int e = 0; e < 8; e++) begin
      for (int r = 0; r < 4; r++) begin
        image[r][e] = random_element(STYLE_ANY);
        image[60+r][504+e] = random_element(STYLE_ANY);
      end
    end
    write_image_words(1023, 2);
    push_request({OP_IMAGE_WRITE, 120'h1}, 1'b1, 1'b0);
    push_request({4{next_random()}}, 1'b0, 1'b1);

    // A block offered before the run is not taken
    fill_text(STYLE_MODERATE);
    queue_block(8'h07, 16);
    taken = xin_taken;
    wait_core(300);
    if (xin_taken != taken) begin
      fail("exchange in took a block before the run started");
    end

    // Start with nothing to score
    configure(32'h3f40_0000, 32'hbf00_0000, 16, 8'h07, 0, 0);
    start_run();
    check_status(STATUS_ALL);
    if (xin_taken != taken) begin
      fail("exchange in took a block after a rejected start");
    end

    // A run that takes the waiting block, with configure, image write, start and status sent while
    // it is active
    configure(32'h3f40_0000, 32'hbf00_0000, 16, 8'h07, 2, 1);
    start_run();
    expect_block(8'h07);
    configure(32'h4040_0000, 32'h4000_0000, 32, 8'h01, 3, 3);
    write_image_words(0, 4);
    start_run();
    request_status(STATUS_NO_PROGRESS);
    fres_stall_percent = 60;

    // A status request while the result packet is in progress
    taken = fres_beats + 100;
    while (fres_beats < taken) begin
      @(posedge fab_clk);
    end
    if (!fres_packet_open) begin
      fail("no result packet in progress for the status request");
    end
    request_status_in_packet(STATUS_NO_PROGRESS, 0);
    wait_statuses(statuses_done + status_expect.size(), 20000);

    // Blocks whose last comes early, that a new first cuts, or whose beat 8D lacks last are dropped
    fill_text(STYLE_MODERATE);
    sse_model::text_packet(text, 8'h30, 16, text_beats);
    for (int n = 0; n <= 20; n++) begin
      xin_queue.push_back({n == 0, n == 20, text_beats[n]});
    end
    for (int n = 0; n <= 40; n++) begin
      xin_queue.push_back({n == 0, 1'b0, text_beats[n]});
    end
    sse_model::text_packet(text, 8'h31, 16, text_beats);
    foreach (text_beats[n]) begin
      xin_queue.push_back({n == 0, 1'b0, text_beats[n]});
    end
    xin_queue.push_back({2'b00, 64'h0123_4567_89ab_cdef});
    xin_queue.push_back({2'b01, 64'hfedc_ba98_7654_3210});
    engine.xin_drops += 3;
    fill_text(STYLE_ANY);
    send_block(8'h32);
    finish_run(60000);
    fres_stall_percent = 0;
    check_status(STATUS_ALL);

    status_at_packet_end();
    cut_request_packets();
  endtask

  // A status request that waits for the end of a result packet while the next packet is ready behind
  // it. The result stream is held inside the run's first packet while the array goes on until it stops.
  task automatic status_at_packet_end();
    int waited;
    configure(32'h3f80_0000, 32'h3e00_0000, 16, 8'h34, 3, 0);
    start_run();
    fres_hold_at = fres_beats + 200;
    for (int block = 0; block < 3; block++) begin
      fill_text(STYLE_MODERATE);
      send_block(8'(8'h33 + block));
    end
    waited = 0;
    while (!fres_held) begin
      @(posedge core_clk);
      waited++;
      if (waited > 30000) begin
        fail("the result stream was never held inside the first packet");
        finish_bench();
      end
    end
    wait_core(2000);
    request_status_in_packet(STATUS_NO_PROGRESS, 0);
    wait_freq_taken(freq_taken + freq_queue.size(), 2000);
    wait_core(200);
    fres_held = 1'b0;
    fres_hold_at = -1;
    finish_run(60000);
    check_status(STATUS_ALL);
  endtask

  // Request packets cut by the _first of the next packet. Each cut packet is dropped as incomplete
  // and, like every packet that the framing drops, counted in no status field. The image words that
  // it completed stay written, and the packet that cut it acts.
  task automatic cut_request_packets();
    logic [7:0] kept [4][8];
    logic [255:0] word;
    fill_image(STYLE_MODERATE);
    write_image(32);
    check_status(STATUS_ALL);

    // An image write cut after the first beat of its third word by a status request: words 0 and 1
    // hold the new chunks 0 and 1 of image rows 0 to 3, and word 2 keeps the old chunk 2
    for (int r = 0; r < 4; r++) begin
      for (int e = 0; e < 8; e++) begin
        kept[r][e] = image[r][16+e];
      end
      for (int e = 0; e < 24; e++) begin
        image[r][e] = random_element(STYLE_ANY);
      end
    end
    push_request({OP_IMAGE_WRITE, 110'b0, 10'd0}, 1'b1, 1'b0);
    for (int n = 0; n < 2; n++) begin
      word = sse_model::image_word(image, n);
      push_request(word[127:0], 1'b0, 1'b0);
      push_request(word[255:128], 1'b0, 1'b0);
    end
    word = sse_model::image_word(image, 2);
    push_request(word[127:0], 1'b0, 1'b0);
    for (int r = 0; r < 4; r++) begin
      for (int e = 0; e < 8; e++) begin
        image[r][16+e] = kept[r][e];
      end
    end
    check_status(STATUS_ALL);

    // An image write header alone, cut by a configure that takes effect
    push_request({OP_IMAGE_WRITE, 110'b0, 10'd4}, 1'b1, 1'b0);
    configure(32'h3f00_0000, 32'h3e00_0000, 32, 8'h3a, 1, 1);

    // An unknown opcode with one more beat, cut by a status request
    push_request({8'h77, 120'h5}, 1'b1, 1'b0);
    push_request({OP_CONFIG, 120'h0}, 1'b0, 1'b0);
    check_status(STATUS_ALL);

    // A configure and a status header without _last, each cut by the next request. Neither is a
    // malformed packet of more beats: the configuration stays, and one status beat answers both.
    push_request({OP_CONFIG, 16'h0, 8'h02, 8'h02, 8'h3b, 6'h0, 10'd64, 32'h0, 32'h3f80_0000}, 1'b1, 1'b0);
    push_request({OP_STATUS, 120'h0}, 1'b1, 1'b0);
    check_status(STATUS_ALL);

    // The run scores with the words as written. An image write during the run, cut by a status
    // request, is dropped before it is complete.
    start_run();
    fill_text(STYLE_MODERATE);
    send_block(8'h3a);
    push_request({OP_IMAGE_WRITE, 110'b0, 10'd0}, 1'b1, 1'b0);
    push_request({4{next_random()}}, 1'b0, 1'b0);
    request_status(STATUS_NO_PROGRESS);
    finish_run(30000);
    check_status(STATUS_ALL);
  endtask

  // The cut packets alone, every counter judged
  task automatic test_cut_requests();
    power_up();
    cut_request_packets();
  endtask

  // NaN and extreme elements, extreme temperature and bias, and idling between blocks and runs
  task automatic test_values();
    fill_image(STYLE_EXTREME);
    power_up();
    write_image(8);

    // Image without NaN, text with NaN in one row
    configure(32'h3f80_0000, 32'h0000_0000, 8, 8'h40, 2, 0);
    start_run();
    fill_text(STYLE_EXTREME);
    text[3][5] = 8'h7f;
    text[40][0] = 8'hff;
    send_block(8'h40);
    wait_results(results_done + 1, 30000);

    // Idle between blocks with the clocks gated, then the next block
    wait_core(1500);
    fill_text(STYLE_EXTREME);
    send_block(8'h41);
    finish_run(30000);
    check_status(STATUS_ALL);

    // Idle after the run end, then overflowing products and an infinite temperature
    wait_core(1500);
    configure(32'h7f80_0000, 32'h8000_0000, 8, 8'h42, 1, 0);
    start_run();
    fill_text(STYLE_EXTREME);
    send_block(8'h42);
    finish_run(30000);
    check_status(STATUS_ALL);

    // Subnormal temperature with a large bias: every logit equals the bias
    configure(32'h0000_0001, 32'h41a0_0000, 8, 8'h43, 1, 0);
    start_run();
    fill_text(STYLE_EXTREME);
    send_block(8'h43);
    finish_run(30000);

    // Small temperature that walks the fit's segments, with a NaN bias in between
    configure(32'h3c00_0000, 32'hbf00_0000, 8, 8'h44, 2, 0);
    start_run();
    fill_text(STYLE_ANY);
    send_block(8'h44);
    fill_text(STYLE_EXTREME);
    send_block(8'h45);
    finish_run(40000);
    configure(32'h3f80_0000, 32'h7fc0_0001, 8, 8'h46, 1, 0);
    start_run();
    fill_text(STYLE_MODERATE);
    send_block(8'h46);
    finish_run(30000);
    check_status(STATUS_ALL);

    // NaN codes in the image, in both signs
    image[17][3] = 8'hff;
    image[50][6] = 8'h7f;
    write_image_words(sse_model::image_word_index(17, 0), 1);
    write_image_words(sse_model::image_word_index(50, 0), 1);
    configure(32'h3f80_0000, 32'h0000_0000, 8, 8'h47, 1, 0);
    start_run();
    fill_text(STYLE_EXTREME);
    send_block(8'h47);
    finish_run(30000);
    check_status(STATUS_ALL);

    nan_positions();
  endtask

  // A NaN code reaching every unit of every tile through each element of the pair, from the text
  // and from the image in turn, with both codes. The other operand of each such sum is free of NaN,
  // so the one element alone must make the sum NaN.
  task automatic nan_positions();
    int dim;
    int element;
    dim = 16;
    fill_image(STYLE_ANY);
    write_image(dim);

    // Text side: in block b half of the row quads carry one NaN in each row, in elements of parity
    // b mod 2
    configure(32'h3f80_0000, 32'h0000_0000, dim, 8'h93, 4, 0);
    start_run();
    for (int block = 0; block < 4; block++) begin
      fill_text(STYLE_ANY);
      for (int row = 0; row < 64; row++) begin
        if ((row / 4 + block / 2) % 2 == 0) begin
          element = 2 * ((row / 4 + row) % (dim / 2)) + block % 2;
          text[row][element] = ((row + block) % 2 == 0) ? 8'h7f : 8'hff;
        end
      end
      send_block(8'(8'h90 + block));
    end
    finish_run(80000);
    check_status(STATUS_ALL);

    // Image side: every other tile's rows carry one NaN each, and the tiles swap in the second setup.
    // Image group g takes elements of parity (g + setup) mod 2, so each tile sees both parities.
    for (int setup = 0; setup < 2; setup++) begin
      fill_image(STYLE_ANY);
      for (int row = 0; row < 64; row++) begin
        if ((row / 4 + setup) % 2 == 0) begin
          element = 2 * ((row / 4 + row) % (dim / 2)) + (row / 32 + setup) % 2;
          image[row][element] = ((row + setup) % 2 == 0) ? 8'hff : 8'h7f;
        end
      end
      write_image(dim);
      configure(32'h3f80_0000, 32'h0000_0000, dim, 8'(8'h94 + setup), 1, 0);
      start_run();
      fill_text(STYLE_ANY);
      send_block(8'(8'h94 + setup));
      finish_run(40000);
      check_status(STATUS_ALL);
    end
  endtask

  // In test mode neither reset input resets anything: a run waiting for its second block keeps
  // xin_ready and freq_ready high through a pulse of each reset, and goes on once test_mode is low
  // again. Scan shift has no chains in the RTL, so scan_en stays low and nothing is shifted.
  task automatic test_test_mode();
    realtime length;
    power_up();
    fill_image(STYLE_MODERATE);
    write_image(8);
    configure(32'h3fc0_0000, 32'hbe00_0000, 8, 8'ha1, 2, 2);
    configure(32'h3f80_0000, 32'h0000_0000, 100, 8'ha2, 1, 0);
    push_request({8'h66, 120'h0}, 1'b1, 1'b1);
    engine.unknown_opcodes++;
    start_run();
    fill_text(STYLE_MODERATE);
    send_block(8'ha0);
    wait_results(1, 30000);
    wait_xout_packets(1, 10000);
    engine.blocks_scored = 1;
    engine.blocks_received = 1;
    engine.blocks_forwarded = 1;
    check_status(STATUS_ALL);

    // Each reset kind at twice its minimum length
    @(negedge core_clk);
    test_mode = 1'b1;
    wait_core(10);
    length = 2 * minimum_reset();
    for (int kind = 0; kind < 3; kind++) begin
      core_rst_n = (kind == 1);
      fab_rst_n = (kind == 0);
      for (int n = 0; n < 40; n++) begin
        @(posedge core_clk);
        if (!xin_ready || !freq_ready) begin
          fail($sformatf("reset kind %0d in test mode: xin_ready %b freq_ready %b", kind, xin_ready, freq_ready));
        end
        if (n == $rtoi(length / (core_period_ns * 1ns)) + 1) begin
          core_rst_n = 1'b1;
          fab_rst_n = 1'b1;
        end
      end
    end
    @(negedge core_clk);
    test_mode = 1'b0;
    wait_core(10);

    // Nothing was reset: the configuration, the counters and the run are as before
    check_status(STATUS_ALL);
    fill_text(STYLE_MODERATE);
    send_block(8'ha1);
    finish_run(30000);
    check_status(STATUS_ALL);
  endtask

  // One block forwarded and two not, with exchange out held so that the run waits for a buffer
  task automatic test_forward();
    int waited;
    int taken;
    power_up();
    fill_image(STYLE_MODERATE);
    write_image(8);
    configure(32'h3f80_0000, 32'h3e80_0000, 8, 8'h51, 3, 1);
    start_run();

    // Both output streams held from the start: valid must rise without ready
    xout_held = 1'b1;
    fres_held = 1'b1;
    fill_text(STYLE_MODERATE);
    send_block(8'h50);
    fill_text(STYLE_MODERATE);
    send_block(8'h51);
    fill_text(STYLE_MODERATE);
    send_block(8'h52);

    // A block beyond the run's count is offered and never taken
    fill_text(STYLE_MODERATE);
    queue_block(8'h53, 8);
    waited = 0;
    while (!(xout_valid && fres_valid) && waited < 20000) begin
      @(posedge core_clk);
      waited++;
    end
    if (!xout_valid || !fres_valid) begin
      fail($sformatf("valid waits for ready: xout_valid %b fres_valid %b", xout_valid, fres_valid));
    end
    wait_core(1000);
    fres_held = 1'b0;

    // The third block needs the first block's buffer, which exchange out still holds
    wait_results(1, 30000);
    wait_core(3000);
    if (xin_header_cycles.size() > 2) begin
      fail("exchange in took a third block while both buffers were in use");
    end
    xout_held = 1'b0;
    finish_run(40000);
    check_status(STATUS_ALL);
    taken = xin_taken;
    wait_core(300);
    if (xin_taken != taken || xin_queue.size() != 65) begin
      fail("exchange in took a block beyond the run's count");
    end
  endtask

  // One reset kind in mid-traffic, with a packet open on every link, then a cut image write
  task automatic reset_round(bit core, bit fabric);
    int freq_base;
    int xin_base;
    int waited;
    logic [7:0] id;
    id = 8'(8'h60 + 4 * {core, fabric});

    configure(32'h3f80_0000, 32'h0000_0000, 8, id + 8'h2, 3, 2);
    start_run();
    fill_text(STYLE_MODERATE);
    send_block(id);
    fill_text(STYLE_MODERATE);
    send_block(id + 8'h1);
    fill_text(STYLE_MODERATE);
    queue_block(id + 8'h2, 8);

    // Hold every link inside a packet: exchange in in the second block, exchange out in the
    // first forward, results in the first packet and requests in an image write (rejected)
    xin_base = xin_taken;
    xin_pause_at = xin_base + 65 + 20;
    xout_hold_at = xout_beats + 20;
    fres_hold_at = fres_beats + 40;
    freq_base = freq_taken;
    freq_pause_at = freq_base + 6;
    write_image_words(64, 8);
    waited = 0;
    while (!(xin_taken == xin_pause_at && xout_held && fres_held && freq_taken == freq_pause_at)) begin
      @(posedge core_clk);
      waited++;
      if (waited > 40000) begin
        fail("links never reached the middle of their packets");
        finish_bench();
      end
    end
    wait_core(pick(3, 9));
    #(pick(1, 9) * 0.1ns);

    // Everything stays offered through the reset
    xin_pause_at = -1;
    freq_pause_at = -1;
    xout_held = 1'b0;
    xout_hold_at = -1;
    fres_held = 1'b0;
    fres_hold_at = -1;
    apply_reset(core, fabric, minimum_reset());

    // The request tail was dropped and the status behind it answered. The block tail is dropped
    // and the complete block behind it is scored with the image written before the reset.
    configure(32'h3f80_0000, 32'h0000_0000, 8, id + 8'h2, 2, 1);
    start_run();
    expect_block(id + 8'h2);
    fill_text(STYLE_MODERATE);
    send_block(id + 8'h3);
    finish_run(40000);
    check_status(STATUS_ALL);

    // Image write cut by the reset, then written again in full and used
    for (int n = 0; n < 8; n++) begin
      for (int r = 0; r < 4; r++) begin
        for (int e = 0; e < 8; e++) begin
          image[r][8*n+e] = random_element(STYLE_MODERATE);
        end
      end
    end
    freq_base = freq_taken;
    freq_pause_at = freq_base + 6;
    write_image_words(0, 8);
    wait_freq_taken(freq_pause_at, 2000);
    wait_fab(pick(2, 6));
    #(pick(1, 9) * 0.1ns);
    freq_pause_at = -1;
    apply_reset(core, fabric, minimum_reset());
    write_image_words(0, 8);
    configure(32'h3f80_0000, 32'h0000_0000, 8, id, 1, 0);
    start_run();
    fill_text(STYLE_MODERATE);
    send_block(id);
    finish_run(30000);
    check_status(STATUS_ALL);
  endtask

  task automatic test_reset(bit core, bit fabric);
    power_up();
    fill_image(STYLE_MODERATE);
    write_image(64);
    wait_requests_done(10000);
    reset_round(core, fabric);
  endtask

  // Resets swept in steps of a third of the slower clock's period over a status request and its answer, as they
  // cross to the core clock and back
  task automatic test_reset_sweep();
    int delivered;
    int cut;
    power_up();
    fill_image(STYLE_MODERATE);
    write_image(8);
    wait_requests_done(10000);
    delivered = 0;
    cut = 0;
    for (int kind = 0; kind < 3; kind++) begin
      for (int offset = 0; offset < 28; offset++) begin
        configure(32'h3fc0_0000, 32'h3f00_0000, 16 + 8 * offset, 8'(offset), 1, 0);
        request_status(STATUS_ALL);
        wait_freq_taken(freq_taken + 2, 2000);
        #(offset * (slower_period() / 3 + 0.037ns));
        if (status_expect.size() == 0) begin
          delivered++;
        end else begin
          cut++;
        end
        apply_reset(kind != 1, kind != 0, minimum_reset());
      end
    end
    $display("reset sweep: %0d status answers out before the reset fell, %0d still in flight", delivered, cut);
    if (delivered == 0 || cut == 0) begin
      fail("the sweep did not reach both sides of the crossing");
    end

    // A second reset, in the same domain or the other, while the engine leaves the first
    for (int gap = 1; gap < 24; gap += 3) begin
      for (int same = 0; same < 2; same++) begin
        reset_fall(gap % 2 == 1, gap % 2 == 0);
        #(minimum_reset());
        reset_rise(1'b1, 1'b1);
        wait_fab(gap);
        reset_fall((gap % 2 == 1) == (same == 1), (gap % 2 == 0) == (same == 1));
        #(minimum_reset());
        reset_rise(1'b1, 1'b1);
        after_reset();
      end
    end

    // Overlapping resets of the two domains, released in either order
    for (int order = 0; order < 2; order++) begin
      reset_fall(1'b1, 1'b0);
      #(3.1ns);
      reset_fall(1'b0, 1'b1);
      #(minimum_reset());
      reset_rise(order == 0, order == 1);
      #(2.3ns);
      reset_rise(1'b1, 1'b1);
      after_reset();
    end
    configure(32'h3f80_0000, 32'h0000_0000, 8, 8'h70, 1, 1);
    start_run();
    fill_text(STYLE_ANY);
    send_block(8'h70);
    finish_run(30000);
    check_status(STATUS_ALL);
  endtask

  // Sweep reset kinds: core, fabric, both, then overlapping with core or fabric first
  localparam int RESET_KINDS = 5;
  localparam int KIND_CORE_FIRST = 3;

  // A third of the slower period plus a little, so that offsets pass every phase of both clocks
  function automatic realtime sweep_step();
    return slower_period() / 3 + 0.037ns;
  endfunction

  function automatic string kind_name(int kind);
    case (kind)
      0: return "core";
      1: return "fabric";
      2: return "both";
      KIND_CORE_FIRST: return "core first";
      default: return "fabric first";
    endcase
  endfunction

  // Each input of the kind low for exactly the minimum length
  task automatic sweep_reset(int kind, realtime lag);
    bit core_first;
    if (kind < KIND_CORE_FIRST) begin
      reset_fall(kind != 1, kind != 0);
      #(minimum_reset());
      reset_rise(1'b1, 1'b1);
    end else begin
      core_first = kind == KIND_CORE_FIRST;
      reset_fall(core_first, !core_first);
      #(lag);
      reset_fall(!core_first, core_first);
      #(minimum_reset() - lag);
      reset_rise(core_first, !core_first);
      #(lag);
      reset_rise(1'b1, 1'b1);
    end
    after_reset();
  endtask

  function automatic realtime sweep_lag(int index);
    return (1 + index % 4) * 1.1ns;
  endfunction

  // Inverse of the model's image_word
  function automatic void put_image_word(int word, logic [255:0] data);
    int chunk;
    chunk = word % 64;
    for (int row = 0; row < 64; row++) begin
      if (sse_model::image_word_index(row, chunk) == word) begin
        for (int e = 0; e < 8; e++) begin
          image[row][8*chunk+e] = data[64*(row%4)+8*e +: 8];
        end
      end
    end
  endfunction

  localparam int SWEEP_WORDS = 4;
  localparam int SWEEP_WRITE_DIM = 8 * SWEEP_WORDS;

  // One image write cut by a reset at offset into the case. The packet is offered only four fabric cycles
  // in, so the first offsets reset an idle engine and the packet waits at the closed port. written comes
  // back as -1 when the scored block matches no allowed outcome.
  task automatic write_case(int kind, int index, realtime offset, output int written, output int taken,
                            output realtime header_to_fall);
    logic [255:0] old_words [SWEEP_WORDS];
    logic [255:0] new_words [SWEEP_WORDS];
    int first_word;
    int base;
    int least;
    int most;
    bit pushed;
    bit matched;
    realtime fall_time;
    result_packet_t choice;

    // Chunks 0 to 3 of a tile, tiles and SRAMs in turn
    first_word = 256 * (index % 4) + 64 * ((index / 4) % 4);
    for (int n = 0; n < SWEEP_WORDS; n++) begin
      old_words[n] = sse_model::image_word(image, first_word + n);
      for (int b = 0; b < 32; b++) begin
        new_words[n][8*b +: 8] = random_element(STYLE_MODERATE);
      end
    end

    @(negedge fab_clk);
    base = freq_taken;
    pushed = 1'b0;
    drop_request_tail = index % 2 == 1;
    fork
      begin
        repeat (4) @(negedge fab_clk);
        push_request({OP_IMAGE_WRITE, 110'b0, 10'(first_word)}, 1'b1, 1'b0);
        for (int n = 0; n < SWEEP_WORDS; n++) begin
          push_request(new_words[n][127:0], 1'b0, 1'b0);
          push_request(new_words[n][255:128], 1'b0, n == SWEEP_WORDS - 1);
        end
        pushed = 1'b1;
      end
    join_none
    #(offset);
    fall_time = $realtime;
    sweep_reset(kind, sweep_lag(index));
    drop_request_tail = 1'b0;
    wait (pushed);
    wait_requests_done(2000);

    // Allowed outcomes. A packet not begun at the close is written whole after it, unless taken back.
    taken = freq_taken_at_close - base;
    header_to_fall = (taken > 0) ? fall_time - header_time_at_close : -1ns;
    least = 0;
    if (taken == 0) begin
      most = request_tail_dropped ? 0 : SWEEP_WORDS;
      least = most;
    end else begin
      most = (taken - 1) / 2;
    end

    // Scored block
    result_capture = 1'b1;
    result_captured.delete();
    configure(32'h3f00_0000, 32'h3e00_0000, SWEEP_WRITE_DIM, 8'(index), 1, 0);
    start_run();
    fill_text(STYLE_MODERATE);
    send_block(8'(index));
    result_expect.delete();
    wait_results(results_done + 1, 30000);
    result_capture = 1'b0;
    finish_run(30000);
    written = -1;
    for (int count = most; count >= least && written < 0; count--) begin
      for (int n = 0; n < SWEEP_WORDS; n++) begin
        put_image_word(first_word + n, (n < count) ? new_words[n] : old_words[n]);
      end
      sse_model::result_packet(image, text, 8'(index), SWEEP_WRITE_DIM, 32'h3f00_0000, 32'h3e00_0000,
                               8'(index), choice);
      matched = result_captured.size() == RESULT_BEATS;
      for (int n = 0; n < RESULT_BEATS && matched; n++) begin
        matched = result_captured[n] == {n == 0, n == RESULT_BEATS - 1, choice[n]};
      end
      if (matched) begin
        written = count;
      end
    end
    if (written < 0) begin
      fail($sformatf("write sweep, %s reset %0.3f ns into case %0d: %0d beats taken before the close, result matches no image with %0d to %0d of words %0d to %0d written",
                     kind_name(kind), offset / 1ns, index, taken, least, most, first_word,
                     first_word + SWEEP_WORDS - 1));

      // Known words for later cases
      write_image_words(first_word, SWEEP_WORDS);
    end
    check_status(STATUS_ALL);
  endtask

  // The header is taken 7.3 ns into a case and the last word written about 16.5 ns after it
  localparam realtime WRITE_SWEEP_SPAN = 28ns;

  // Each reset kind over an image write, from before its header until after its last word is written
  task automatic test_reset_sweep_write();
    int written;
    int taken;
    int settled;
    int cases;
    int index;
    int counts [SWEEP_WORDS+1];
    realtime offset;
    realtime header_to_fall;
    realtime first_word_ns;
    realtime last_word_ns;
    string outcomes;
    power_up();
    fill_image(STYLE_MODERATE);
    write_image(SWEEP_WRITE_DIM);
    wait_requests_done(10000);
    cases = 0;
    index = 0;
    foreach (counts[n]) begin
      counts[n] = 0;
    end
    for (int kind = 0; kind < RESET_KINDS; kind++) begin
      outcomes = "";
      settled = 0;
      first_word_ns = -1ns;
      last_word_ns = -1ns;
      for (int step = 0; step * sweep_step() <= WRITE_SWEEP_SPAN; step++) begin
        offset = step * sweep_step();
        write_case(kind, index, offset, written, taken, header_to_fall);
        outcomes = {outcomes, (written < 0) ? "x" : $sformatf("%0d", written)};
        index++;
        cases++;
        if (taken > 0 && written >= 0) begin
          counts[written]++;
          if (written > 0 && first_word_ns < 0) begin
            first_word_ns = header_to_fall;
          end
          if (written == SWEEP_WORDS) begin
            if (settled == 0) begin
              last_word_ns = header_to_fall;
            end
            settled++;
          end else begin
            settled = 0;
          end
        end
      end
      $display("write sweep, %s reset: first word kept from %0.2f ns after the header, every word from %0.2f ns, words written by offset %s",
               kind_name(kind), first_word_ns / 1ns, last_word_ns / 1ns, outcomes);
      if (settled < 3) begin
        fail($sformatf("write sweep, %s reset: not every word written at the end of the sweep", kind_name(kind)));
      end
    end
    $display("write sweep: %0d cases, packets begun before the close leaving 0 to %0d words: %0d %0d %0d %0d %0d", cases,
             SWEEP_WORDS, counts[0], counts[1], counts[2], counts[3], counts[4]);
    $display("FIGURE write_cases %0d", cases);
    for (int n = 0; n <= SWEEP_WORDS; n++) begin
      if (counts[n] == 0) begin
        fail($sformatf("write sweep: no packet begun before the close left %0d words written", n));
      end
    end
  endtask

  // One block at D = 8, its result packet cut at offset after the block's last beat on exchange in. A
  // kind below 0 lets the packet through and times its first and last beat.
  task automatic result_case(int kind, int index, realtime offset, output int delivered,
                             output realtime first_at, output realtime last_at);
    int beats;
    int target;
    realtime reference;
    configure(32'h3fc0_0000, 32'hbf00_0000, 8, 8'(index % 3 == 0 ? index : index + 1), 1, 0);
    start_run();
    fill_text(STYLE_MODERATE);
    send_block(8'(index));
    target = xin_taken + xin_queue.size();
    while (xin_taken < target) begin
      @(negedge core_clk);
    end
    reference = $realtime;
    beats = fres_beats;
    first_at = 0;
    last_at = 0;
    if (kind < 0) begin
      finish_run(30000);
      first_at = result_start_times[result_start_times.size()-1] - reference;
      last_at = result_end_time - reference;
      delivered = RESULT_BEATS;
      check_status(STATUS_ALL);
    end else begin
      #(offset);
      sweep_reset(kind, sweep_lag(index));
      delivered = fres_beats_at_close - beats;
    end
  endtask

  // Each reset kind over a result packet, from 8 core cycles before its first beat is taken at fres_,
  // which covers its way through the crossing, until its last beat. +parts and +part split the cases.
  task automatic test_reset_sweep_result();
    int part;
    int parts;
    int cases;
    int delivered;
    int none;
    int some;
    int all;
    int cycles;
    realtime first_at;
    realtime last_at;
    realtime start;
    realtime unused;
    int kinds [$];
    realtime offsets [$];
    part = 0;
    parts = 1;
    void'($value$plusargs("part=%d", part));
    void'($value$plusargs("parts=%d", parts));
    power_up();
    fill_image(STYLE_MODERATE);
    write_image(8);
    wait_requests_done(10000);
    result_case(-1, 0, 0, delivered, first_at, last_at);
    start = first_at - 8 * core_period_ns * 1ns;
    cycles = $rtoi((last_at - start) / (core_period_ns * 1ns)) + 2;
    $display("result sweep: first beat at fres_ %0.2f ns and last %0.2f ns after the block's last beat, %0d core cycles swept",
             first_at / 1ns, last_at / 1ns, cycles);

    // Both ends for every kind, then each cycle with the kinds in turn
    for (int kind = 0; kind < RESET_KINDS; kind++) begin
      for (int step = 0; step < 60; step++) begin
        kinds.push_back(kind);
        offsets.push_back((step < 30 ? start : last_at - 12ns - 30 * sweep_step()) + step * sweep_step());
      end
    end
    for (int cycle = 0; cycle < cycles; cycle++) begin
      kinds.push_back(cycle % RESET_KINDS);
      offsets.push_back(start + cycle * core_period_ns * 1ns + (cycle % 3) * core_period_ns * 1ns / 3 + 0.05ns);
    end

    cases = 0;
    none = 0;
    some = 0;
    all = 0;
    foreach (kinds[index]) begin
      if (index % parts == part) begin
        result_case(kinds[index], index, offsets[index], delivered, unused, unused);
        cases++;
        none += delivered == 0;
        some += delivered > 0 && delivered < RESULT_BEATS;
        all += delivered == RESULT_BEATS;
      end
    end
    $display("result sweep part %0d of %0d: %0d cases, packet cut before its first beat %0d, inside %0d, after its last %0d",
             part, parts, cases, none, some, all);
    $display("FIGURE result_cases %0d", cases);
    if (none == 0 || some == 0 || all == 0) begin
      fail("the result sweep did not reach before, inside and after the packet");
    end

    // A whole block after the last reset
    configure(32'h3f80_0000, 32'h0000_0000, 8, 8'h71, 1, 1);
    start_run();
    fill_text(STYLE_ANY);
    send_block(8'h71);
    finish_run(30000);
    check_status(STATUS_ALL);
  endtask

  // From a random start state: one reset alone at its minimum length, then the other, then both
  task automatic test_random_start(bit core_first);
    #(minimum_reset());
    reset_rise(1'b1, 1'b1);
    after_reset();

    fill_image(STYLE_ANY);
    write_image(8);
    configure(32'h3f80_0000, 32'h0000_0000, 8, 8'h80, 1, 1);
    start_run();
    fill_text(STYLE_ANY);
    send_block(8'h80);
    finish_run(30000);
    check_status(STATUS_ALL);

    apply_reset(!core_first, core_first, minimum_reset());
    apply_reset(1'b1, 1'b1, minimum_reset());
    configure(32'h3f80_0000, 32'h0000_0000, 8, 8'h81, 1, 0);
    start_run();
    fill_text(STYLE_ANY);
    send_block(8'h81);
    finish_run(30000);
    check_status(STATUS_ALL);
  endtask

  // Short run for another TEXT_ROWS: two blocks at D = 512, then one at D = 256 with the results
  // held in stretches
  task automatic test_text_rows();
    real spacing;
    power_up();
    fill_image(STYLE_MODERATE);
    write_image(MAX_ELEMENTS);
    configure(32'h3e00_0000, 32'h0000_0000, MAX_ELEMENTS, 8'h21, 2, 0);
    start_run();
    fill_text(STYLE_MODERATE);
    send_block(8'h20);
    fill_text(STYLE_MODERATE);
    send_block(8'h21);
    finish_run(60000);

    // The second block has arrived before the first is scored, so its result packet starts one block
    // time after the first one
    spacing = (result_start_times[1] - result_start_times[0]) / (core_period_ns * 1ns);
    $display("FIGURE block_cycles %0d", $rtoi(spacing + 0.5));

    fres_stretch = 200;
    configure(32'h3e80_0000, 32'hbf00_0000, 256, 8'h22, 1, 1);
    start_run();
    fill_text(STYLE_ANY);
    send_block(8'h22);
    finish_run(60000);
    fres_stretch = 0;
    check_status(STATUS_ALL);
  endtask

  // Watchdog
  initial begin
    longint limit_us;
    limit_us = 400;
    void'($value$plusargs("timeout_us=%d", limit_us));
    #(limit_us * 1us);
    fail($sformatf("watchdog: no end after %0d us", limit_us));
    finish_bench();
  end

  initial begin
    string first_reset;
    xout_pending_beat = '0;
    fres_pending_beat = '0;
    run_blocks_sent = 0;
    run_nan = 1'b0;
    clear_engine_state();
    run_config = engine;

    xin_valid = 1'b0;
    xin_first = 1'b0;
    xin_last = 1'b0;
    xin_data = '0;
    xout_ready = 1'b1;
    freq_valid = 1'b0;
    freq_first = 1'b0;
    freq_last = 1'b0;
    freq_data = '0;
    fres_ready = 1'b1;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;

    void'($value$plusargs("period_ns=%f", core_period_ns));
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if ($value$plusargs("seed=%d", random_state)) begin
      random_state = (random_state * 32'h9e37_79b9) | 32'h1;
    end
    if (!$value$plusargs("first_reset=%s", first_reset)) begin
      first_reset = "core";
    end

    // Resets from time zero: both, or one alone from a random start state
    if (test_name == "random_start") begin
      core_rst_n = (first_reset != "core");
      fab_rst_n = (first_reset == "core");
    end else begin
      core_rst_n = 1'b0;
      fab_rst_n = 1'b0;
    end
    $display("test %s, core period %0.3f ns, TEXT_ROWS %0d", test_name, core_period_ns, TEXT_ROWS);

    case (test_name)
      "workload": test_workload();
      "rates": test_rates();
      "requests": test_requests();
      "cut_requests": test_cut_requests();
      "values": test_values();
      "forward": test_forward();
      "test_mode": test_test_mode();
      "reset_core": test_reset(1'b1, 1'b0);
      "reset_fabric": test_reset(1'b0, 1'b1);
      "reset_both": test_reset(1'b1, 1'b1);
      "reset_sweep": test_reset_sweep();
      "reset_sweep_write": test_reset_sweep_write();
      "reset_sweep_result": test_reset_sweep_result();
      "random_start": test_random_start(first_reset == "core");
      "text_rows": test_text_rows();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    wait_core(50);
    finish_bench();
  end

endmodule
