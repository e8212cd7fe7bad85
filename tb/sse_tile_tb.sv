// Self-checking testbench of sse_tile at its own pins, checked against the reference model every cycle
module sse_tile_tb;

  import sse_pkg::*;
  import sse_model_pkg::*;

  localparam int PERIOD_STEPS = 4;
  localparam int POSITIONS = IMAGE_ROWS + TEXT_ROWS;
  localparam int RESET_MIN_CYCLES = 8;

  // Element styles
  localparam int STYLE_ANY = 0;
  localparam int STYLE_SMALL = 1;
  localparam int STYLE_FULL_SCALE = 2;
  localparam int STYLE_SPARSE = 3;
  localparam int STYLE_MODERATE = 4;

  // Ports
  logic core_clk;
  logic ctl_reset;
  logic ctl_enable;
  logic ctl_step;
  logic ctl_first;
  logic ctl_last;
  logic [TEXT_ROWS-1:0] ctl_rows;
  logic [63:0] img_data;
  logic [TEXT_WIDTH-1:0] txt_data;
  logic ctl_drain;
  logic res_valid;
  logic [SUM_WIDTH-1:0] res_sum;
  logic res_nan;
  logic scan_en;
  logic test_mode;
  logic [TILE_SCAN_CHAINS-1:0] scan_in;
  logic [TILE_SCAN_CHAINS-1:0] scan_out;

  sse_tile dut (
    .core_clk  (core_clk),
    .ctl_reset (ctl_reset),
    .ctl_enable(ctl_enable),
    .ctl_step  (ctl_step),
    .ctl_first (ctl_first),
    .ctl_last  (ctl_last),
    .ctl_rows  (ctl_rows),
    .img_data  (img_data),
    .txt_data  (txt_data),
    .ctl_drain (ctl_drain),
    .res_valid (res_valid),
    .res_sum   (res_sum),
    .res_nan   (res_nan),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // The tile's inputs in one cycle
  typedef struct packed {
    logic reset;
    logic enable;
    logic step;
    logic first;
    logic last;
    logic [TEXT_ROWS-1:0] rows;
    logic [63:0] image;
    logic [TEXT_WIDTH-1:0] text;
    logic drain;
  } pins_t;

  // One pass as driven, with the model's sums of its units
  typedef struct {
    int first_step;
    int last_step;
    bit complete;
    int dim;
    logic [TEXT_ROWS-1:0] rows;
    int need;
    logic [UNITS-1:0][SUM_WIDTH-1:0] sums;
    logic [UNITS-1:0] nans;
  } pass_t;

  // Run state. Gate-level runs start the bench's variables at random, so all of them have initializers.
  string test_name = "mixed";
  real core_period_ns = 1.0;
  int errors = 0;
  int unsigned random_state = 32'h2545_f491;

  // Test knobs
  int pass_count = 1200;
  int cut_percent = 3;
  int gap_reset_percent = 2;
  int pause_percent = 15;
  int dead_drain_percent = 8;
  int extra_requests = 3;
  int burst_percent = 50;

  // Sustained load: passes at D = 512, back to back, in blocks of two image groups of 16 passes
  int workload_blocks = 2;
  int load_start_cycle = -1;
  int load_end_cycle = -1;

  // Stimulus plan, one entry a cycle, and what the outputs must show in each cycle
  pins_t plan [$];
  bit enable_needed [$];
  pass_t passes [$];
  int reset_starts [$];
  int drain_floor = 0;
  bit expect_valid [];
  bit expect_nan [];
  logic [SUM_WIDTH-1:0] expect_sum [];
  bit expect_clear [];
  int expect_pass [];
  int expect_unit [];

  // Operands of the pass being built
  logic [7:0] image_rows [IMAGE_ROWS][MAX_ELEMENTS];
  logic [7:0] text_rows [TEXT_ROWS][MAX_ELEMENTS];

  // Placement counters for NaN and extreme rows
  int nan_count = 0;
  int extreme_count = 0;

  // Figures
  int sums_checked = 0;
  int nan_sums = 0;
  int empty_requests = 0;
  int gated_drains = 0;
  int cut_passes = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 30) begin
      $display("ERROR at %0.3f ns: %s", $realtime / 1ns, message);
    end
  endfunction

  task automatic finish_bench();
    $display("test %s: %0d cycles, %0d passes (%0d cut by a reset), %0d resets", test_name, plan.size(),
             passes.size(), cut_passes, reset_starts.size());
    $display("%0d sums checked (%0d NaN), %0d requests that gave nothing, %0d sums drained with the gate closed",
             sums_checked, nan_sums, empty_requests, gated_drains);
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

  // Elements

  function automatic logic [7:0] random_element(int style);
    logic [7:0] code;
    code = 8'(next_random());
    case (style)
      STYLE_SMALL: begin
        code[6:3] = 4'(pick(0, 2));
      end
      STYLE_SPARSE: begin
        if (!chance(20)) begin
          code[6:0] = 7'h00;
        end
      end
      STYLE_MODERATE: begin
        code[6:3] = 4'(pick(2, 7));
      end
      default: begin
      end
    endcase
    if (code[6:0] == 7'h7f) begin
      code[6:0] = 7'h7e;
    end
    return code;
  endfunction

  // Largest and smallest magnitudes, zeros and the edges of the subnormal range
  function automatic logic [7:0] extreme_element();
    logic [7:0] code;
    code = 8'(next_random());
    case (pick(0, 9))
      0, 1, 2: code[6:0] = 7'h7e;
      3: code[6:0] = 7'h00;
      4: code[6:0] = 7'h01;
      5: code[6:0] = 7'h07;
      6: code[6:0] = 7'h08;
      7: code[6:0] = 7'h7d;
      default: code[6:3] = 4'hf;
    endcase
    if (code[6:0] == 7'h7f) begin
      code[6:0] = 7'h78;
    end
    return code;
  endfunction

  function automatic void set_position(int position, int element, logic [7:0] code);
    if (position < IMAGE_ROWS) begin
      image_rows[position][element] = code;
    end else begin
      text_rows[position-IMAGE_ROWS][element] = code;
    end
  endfunction

  function automatic void fill_image(int dim, int style);
    logic [7:0] sign_code;
    for (int row = 0; row < IMAGE_ROWS; row++) begin
      sign_code = {1'(next_random()), 7'h7e};
      for (int e = 0; e < dim; e++) begin
        image_rows[row][e] = (style == STYLE_FULL_SCALE) ? sign_code : random_element(style);
      end
    end
  endfunction

  function automatic void fill_text(int dim, int style);
    logic [7:0] sign_code;
    for (int row = 0; row < TEXT_ROWS; row++) begin
      sign_code = {1'(next_random()), 7'h7e};
      for (int e = 0; e < dim; e++) begin
        text_rows[row][e] = (style == STYLE_FULL_SCALE) ? sign_code : random_element(style);
      end
    end
  endfunction

  function automatic void fill_operands(int dim, int style);
    fill_image(dim, style);
    fill_text(dim, style);
  endfunction

  // Each call takes the next image row or text column in turn
  function automatic int place_extreme_row(int dim);
    int position;
    position = extreme_count % POSITIONS;
    extreme_count++;
    for (int e = 0; e < dim; e++) begin
      set_position(position, e, extreme_element());
    end
    return position;
  endfunction

  // Each call takes the next position in turn, then the other element of a pair, then the other NaN code
  function automatic int place_nan(int dim);
    int position;
    int lane;
    int element;
    logic [7:0] code;
    position = nan_count % POSITIONS;
    lane = (nan_count / POSITIONS) % 2;
    code = ((nan_count / (2 * POSITIONS)) % 2 == 0) ? 8'h7f : 8'hff;
    nan_count++;
    case (pick(0, 3))
      0: element = lane;
      1: element = dim - 2 + lane;
      default: element = 2 * pick(0, dim / 2 - 1) + lane;
    endcase
    set_position(position, element, code);
    return position;
  endfunction

  // Plan building

  function automatic pins_t idle_pins();
    pins_t pins;
    pins.reset = 1'b0;
    pins.enable = 1'b0;
    pins.step = 1'b0;
    pins.first = 1'(next_random());
    pins.last = 1'(next_random());
    pins.rows = TEXT_ROWS'(next_random());
    pins.image = {next_random(), next_random()};
    for (int lane = 0; lane < TEXT_LANES; lane++) begin
      pins.text[64*lane +: 64] = {next_random(), next_random()};
    end
    pins.drain = 1'b0;
    return pins;
  endfunction

  function automatic void add_cycle(pins_t pins);
    plan.push_back(pins);
    enable_needed.push_back(1'b0);
  endfunction

  function automatic void add_idle(int cycles);
    for (int n = 0; n < cycles; n++) begin
      add_cycle(idle_pins());
    end
  endfunction

  function automatic void add_reset(int cycles);
    pins_t pins;
    reset_starts.push_back(plan.size());
    for (int n = 0; n < cycles; n++) begin
      pins = idle_pins();
      pins.reset = 1'b1;
      add_cycle(pins);
    end
    drain_floor = 0;
  endfunction

  function automatic void score(ref pass_t pass);
    logic signed [SUM_WIDTH-1:0] total;
    bit nan;
    int row;
    int column;
    for (int unit = 0; unit < UNITS; unit++) begin
      row = unit / TEXT_ROWS;
      column = unit % TEXT_ROWS;
      total = 0;
      nan = 0;
      for (int e = 0; e < pass.dim; e++) begin
        total += sse_model::e4m3_product(image_rows[row][e], text_rows[column][e]);
        nan |= sse_model::e4m3_is_nan(image_rows[row][e]) | sse_model::e4m3_is_nan(text_rows[column][e]);
      end
      pass.sums[unit] = total;
      pass.nans[unit] = nan;
    end
  endfunction

  function automatic logic [63:0] chunk(bit image, int row, int period);
    logic [63:0] data;
    for (int e = 0; e < 8; e++) begin
      data[8*e +: 8] = image ? image_rows[row][8*period+e] : text_rows[row][8*period+e];
    end
    return data;
  endfunction

  // Adds one pass on the operands already filled. With cut_step above 0 a reset of reset_cycles
  // takes the place of that step and everything after it.
  function automatic void add_pass(int dim, logic [TEXT_ROWS-1:0] rows, int cut_step, int reset_cycles);
    pass_t pass;
    pins_t pins;
    int periods;
    int steps;
    int row;
    pass.dim = dim;
    pass.rows = rows;
    pass.complete = 1'b0;
    pass.first_step = plan.size();
    pass.need = IMAGE_ROWS * $countones(rows) + pick(0, extra_requests);
    score(pass);
    periods = dim / 8;
    steps = 0;

    for (int period = 0; period < periods; period++) begin
      if (period > 0 && chance(pause_percent)) begin
        add_idle(chance(10) ? pick(16, 40) : pick(1, 6));
      end

      // The previous pass must have room to drain before this one's sums replace its own
      if (period == periods - 1 && plan.size() + PERIOD_STEPS - 1 < drain_floor) begin
        add_idle(drain_floor - plan.size() - PERIOD_STEPS + 1);
      end

      for (int step = 0; step < PERIOD_STEPS; step++) begin
        if (steps == cut_step) begin
          pass.last_step = plan.size() - 1;
          passes.push_back(pass);
          cut_passes++;
          add_reset(reset_cycles);
          return;
        end
        pins = idle_pins();
        pins.step = 1'b1;
        if (step == 0) begin
          pins.first = (period == 0);
          pins.last = (period == periods - 1);
          if (period == 0) begin
            pins.rows = rows;
          end
        end
        pins.image = chunk(1'b1, step, period);
        for (int lane = 0; lane < TEXT_LANES; lane++) begin
          row = step * TEXT_LANES + lane;
          if (row < TEXT_ROWS) begin
            pins.text[64*lane +: 64] = chunk(1'b0, row, period);
          end
        end
        if (steps == 0) begin
          pass.first_step = plan.size();
        end
        add_cycle(pins);
        steps++;
      end
    end

    pass.last_step = plan.size() - 1;
    pass.complete = 1'b1;
    passes.push_back(pass);
    drain_floor = pass.last_step + 2 + pass.need;
  endfunction

  function automatic int random_dim();
    case (pick(0, 19))
      0, 1, 2, 3, 4: return 8;
      5, 6, 7, 8, 9: return 8 * pick(2, 8);
      10, 11, 12, 13, 14, 15: return 8 * pick(9, 63);
      default: return MAX_ELEMENTS;
    endcase
  endfunction

  function automatic logic [TEXT_ROWS-1:0] random_rows();
    if (chance(65)) begin
      return '1;
    end
    if (chance(5)) begin
      return '0;
    end
    return TEXT_ROWS'(next_random());
  endfunction

  // Builds the passes and resets of the whole run
  function automatic void build_steps();
    int dim;
    int style;
    int nan_position;
    logic [TEXT_ROWS-1:0] rows;
    int cut_step;

    // Reset from the first cycle, then a step in the first cycle after it
    add_reset(pick(RESET_MIN_CYCLES, RESET_MIN_CYCLES + 4));

    for (int n = 0; n < pass_count; n++) begin
      // Gap before the pass, mostly none right after a reset
      if (plan[plan.size()-1].reset) begin
        if (chance(25)) begin
          add_idle(pick(1, 5));
        end
      end else if (chance(40)) begin
        add_idle(chance(60) ? pick(1, 12) : pick(13, 60));
      end

      // A reset between passes: in a gap, while the last sums are in flight or while they drain
      if (n > 0 && chance(gap_reset_percent)) begin
        add_idle(pick(0, 24));
        add_reset(pick(RESET_MIN_CYCLES, RESET_MIN_CYCLES + 6));
        if (chance(30)) begin
          add_idle(pick(1, 5));
        end
      end

      // Operands
      dim = random_dim();
      case (pick(0, 9))
        0: style = STYLE_FULL_SCALE;
        1: style = STYLE_SMALL;
        2: style = STYLE_SPARSE;
        default: style = STYLE_ANY;
      endcase
      if (style == STYLE_FULL_SCALE && chance(60)) begin
        dim = MAX_ELEMENTS;
      end
      fill_operands(dim, style);
      rows = random_rows();
      if (style != STYLE_FULL_SCALE && chance(50)) begin
        void'(place_extreme_row(dim));
      end
      if (chance(50)) begin
        nan_position = place_nan(dim);
        if (nan_position >= IMAGE_ROWS) begin
          rows[nan_position-IMAGE_ROWS] = 1'b1;
        end
      end

      cut_step = -1;
      if (chance(cut_percent)) begin
        cut_step = pick(1, PERIOD_STEPS * (dim / 8) - 1);
      end
      add_pass(dim, rows, cut_step, pick(RESET_MIN_CYCLES, RESET_MIN_CYCLES + 6));
    end

    // Room for the last pass to finish and drain
    add_idle(pick(6, 30));
    if (plan.size() < drain_floor + TILE_SUM_LATENCY + TILE_DRAIN_LATENCY) begin
      add_idle(drain_floor + TILE_SUM_LATENCY + TILE_DRAIN_LATENCY - plan.size());
    end
  endfunction

  // The tile's share of a block at D = 512, as the top feeds it in steady state: every text group
  // against one image group's rows, then the other's, with steps in every cycle and each pass's
  // sums drained in one burst of exactly 16 requests during the next pass
  function automatic void build_workload();
    add_reset(RESET_MIN_CYCLES);
    add_idle(TILE_WAKE_CYCLES);
    for (int block = 0; block < workload_blocks; block++) begin
      for (int group = 0; group < 2; group++) begin
        fill_image(MAX_ELEMENTS, STYLE_MODERATE);
        for (int text_group = 0; text_group < TEXT_GROUPS; text_group++) begin
          fill_text(MAX_ELEMENTS, STYLE_MODERATE);
          if (load_start_cycle < 0) begin
            load_start_cycle = plan.size();
          end
          add_pass(MAX_ELEMENTS, '1, -1, 0);
        end
      end
    end
    load_end_cycle = plan.size();
    add_idle(TILE_SUM_LATENCY + IMAGE_ROWS * TEXT_ROWS + 20);
  endfunction

  // The clock gate must be open around every pass. Elsewhere it is left open, closed or toggled.
  function automatic void plan_enable();
    int cycles;
    int cycle;
    int gap_end;
    int mode;
    cycles = plan.size();
    foreach (passes[index]) begin
      for (int n = passes[index].first_step - TILE_WAKE_CYCLES; n <= passes[index].last_step + TILE_SUM_LATENCY; n++) begin
        if (n >= 0 && n < cycles) begin
          enable_needed[n] = 1'b1;
        end
      end
    end
    cycle = 0;
    while (cycle < cycles) begin
      if (enable_needed[cycle]) begin
        plan[cycle].enable = 1'b1;
        cycle++;
      end else begin
        gap_end = cycle;
        while (gap_end < cycles && !enable_needed[gap_end]) begin
          gap_end++;
        end
        mode = pick(0, 9);
        while (cycle < gap_end) begin
          plan[cycle].enable = (mode < 3) ? 1'b1 : (mode < 8) ? 1'b0 : 1'(next_random());
          cycle++;
        end
      end
    end
  endfunction

  // Drain requests. Each finished pass gets its requests in its window, in a burst or spread out,
  // plus a few extra that must give nothing. Outside every window requests must give nothing too.
  function automatic void plan_drains();
    int cycles;
    int window_start;
    int window_end;
    bit truncated;
    int size;
    int count;
    int chosen;
    int remaining;
    int start;
    int present [$];
    int requests [$];
    bit blocked [];
    bit in_window [];

    cycles = plan.size();
    blocked = new[cycles];
    in_window = new[cycles];
    expect_valid = new[cycles];
    expect_nan = new[cycles];
    expect_sum = new[cycles];
    expect_clear = new[cycles];
    expect_pass = new[cycles];
    expect_unit = new[cycles];
    for (int cycle = 0; cycle < cycles; cycle++) begin
      blocked[cycle] = plan[cycle].reset || cycle >= cycles - TILE_DRAIN_LATENCY;
      in_window[cycle] = 1'b0;
      expect_valid[cycle] = 1'b0;
      expect_nan[cycle] = 1'b0;
      expect_sum[cycle] = '0;
      expect_clear[cycle] = 1'b0;
      expect_pass[cycle] = -1;
      expect_unit[cycle] = -1;
    end
    foreach (reset_starts[index]) begin
      if (reset_starts[index] + TILE_DRAIN_LATENCY < cycles) begin
        expect_clear[reset_starts[index] + TILE_DRAIN_LATENCY] = 1'b1;
      end
    end

    // A request in cycle e + 8 would fall between two windows
    foreach (passes[index]) begin
      if (passes[index].complete && passes[index].last_step + TILE_SUM_LATENCY - 1 < cycles) begin
        blocked[passes[index].last_step + TILE_SUM_LATENCY - 1] = 1'b1;
      end
    end

    foreach (passes[index]) begin
      if (!passes[index].complete) begin
        continue;
      end
      window_start = passes[index].last_step + TILE_SUM_LATENCY;
      window_end = cycles - 1 - TILE_DRAIN_LATENCY;
      truncated = 1'b0;
      if (index + 1 < passes.size() && passes[index+1].complete) begin
        window_end = passes[index+1].last_step + TILE_SUM_LATENCY - TILE_DRAIN_LATENCY;
      end
      foreach (reset_starts[reset]) begin
        if (reset_starts[reset] > passes[index].last_step) begin
          if (reset_starts[reset] - 1 < window_end) begin
            window_end = reset_starts[reset] - 1;
            truncated = 1'b1;
          end
          break;
        end
      end
      if (window_end < window_start) begin
        continue;
      end
      size = window_end - window_start + 1;
      for (int cycle = window_start; cycle <= window_end; cycle++) begin
        in_window[cycle] = 1'b1;
      end
      if (!truncated && size < passes[index].need) begin
        fail($sformatf("bench: pass %0d has %0d cycles to drain %0d requests", index, size, passes[index].need));
        continue;
      end
      count = truncated ? pick(0, (size < passes[index].need) ? size : passes[index].need) : passes[index].need;

      // A burst, or a random subset in order
      requests.delete();
      if (chance(burst_percent)) begin
        start = window_start + pick(0, size - count);
        for (int n = 0; n < count; n++) begin
          requests.push_back(start + n);
        end
      end else begin
        chosen = 0;
        for (int cycle = window_start; cycle <= window_end; cycle++) begin
          remaining = window_end - cycle + 1;
          if (chosen < count && int'(next_random() % remaining) < count - chosen) begin
            requests.push_back(cycle);
            chosen++;
          end
        end
      end

      present.delete();
      for (int unit = 0; unit < UNITS; unit++) begin
        if (passes[index].rows[unit % TEXT_ROWS]) begin
          present.push_back(unit);
        end
      end
      foreach (requests[n]) begin
        plan[requests[n]].drain = 1'b1;
        if (n < present.size()) begin
          expect_valid[requests[n] + TILE_DRAIN_LATENCY] = 1'b1;
          expect_sum[requests[n] + TILE_DRAIN_LATENCY] = passes[index].sums[present[n]];
          expect_nan[requests[n] + TILE_DRAIN_LATENCY] = passes[index].nans[present[n]];
          expect_pass[requests[n] + TILE_DRAIN_LATENCY] = index;
          expect_unit[requests[n] + TILE_DRAIN_LATENCY] = present[n];
        end
      end
    end

    // Requests with nothing to drain: after a reset, before the first sums, and right after the window opens
    for (int cycle = 0; cycle < cycles; cycle++) begin
      if (!blocked[cycle] && !in_window[cycle] && chance(dead_drain_percent)) begin
        plan[cycle].drain = 1'b1;
      end
    end
  endfunction

  // Outputs against the plan: a sum in each cycle owed one, and otherwise res_valid low and the
  // last drained sum held (0 after a reset)
  logic [SUM_WIDTH-1:0] held_sum = '0;
  logic held_nan = 1'b0;

  function automatic void check_outputs(int cycle);
    string where;
    if (expect_clear[cycle]) begin
      held_sum = '0;
      held_nan = 1'b0;
    end
    if (expect_valid[cycle]) begin
      where = $sformatf("cycle %0d, pass %0d unit %0d", cycle, expect_pass[cycle], expect_unit[cycle]);
      if (res_valid !== 1'b1) begin
        fail($sformatf("%s: res_valid %b, sum expected", where, res_valid));
      end else if (res_nan !== expect_nan[cycle]) begin
        fail($sformatf("%s: res_nan %b, expected %b", where, res_nan, expect_nan[cycle]));
      end else if (!expect_nan[cycle] && res_sum !== expect_sum[cycle]) begin
        fail($sformatf("%s: res_sum %h, expected %h", where, res_sum, expect_sum[cycle]));
      end
      sums_checked++;
      nan_sums += int'(expect_nan[cycle]);
      gated_drains += int'(!plan[cycle-TILE_DRAIN_LATENCY].enable);
      held_sum = res_sum;
      held_nan = res_nan;
    end else begin
      if (res_valid !== 1'b0) begin
        fail($sformatf("cycle %0d: res_valid %b with no sum owed", cycle, res_valid));
      end
      if (res_sum !== held_sum || res_nan !== held_nan) begin
        fail($sformatf("cycle %0d: res_sum %h res_nan %b while res_valid is low, held %h %b", cycle, res_sum,
                       res_nan, held_sum, held_nan));
        held_sum = res_sum;
        held_nan = res_nan;
      end
      if (cycle >= TILE_DRAIN_LATENCY && plan[cycle-TILE_DRAIN_LATENCY].drain) begin
        empty_requests++;
      end
    end
  endfunction

  function automatic void drive(pins_t pins);
    ctl_reset = pins.reset;
    ctl_enable = pins.enable;
    ctl_step = pins.step;
    ctl_first = pins.first;
    ctl_last = pins.last;
    ctl_rows = pins.rows;
    img_data = pins.image;
    txt_data = pins.text;
    ctl_drain = pins.drain;
  endfunction

  // Clock
  initial begin
    core_clk = 1'b0;
    forever begin
      #(core_period_ns * 0.5 * 1ns);
      core_clk = ~core_clk;
    end
  end

  // Watchdog
  initial begin
    longint limit_us;
    limit_us = 2000;
    void'($value$plusargs("timeout_us=%d", limit_us));
    #(limit_us * 1us);
    fail($sformatf("watchdog: no end after %0d us", limit_us));
    finish_bench();
  end

  // Inputs change and outputs are read at the falling edge, half a cycle from the tile's sampling edge
  initial begin
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    ctl_reset = 1'b1;
    ctl_enable = 1'b0;
    ctl_step = 1'b0;
    ctl_first = 1'b0;
    ctl_last = 1'b0;
    ctl_rows = '0;
    img_data = '0;
    txt_data = '0;
    ctl_drain = 1'b0;

    void'($value$plusargs("period_ns=%f", core_period_ns));
    void'($value$plusargs("test=%s", test_name));
    if ($value$plusargs("seed=%d", random_state)) begin
      random_state = (random_state * 32'h9e37_79b9) | 32'h1;
    end
    case (test_name)
      "mixed": begin
      end
      "resets": begin
        pass_count = 500;
        cut_percent = 25;
        gap_reset_percent = 12;
      end
      "workload": begin
        pause_percent = 0;
        dead_drain_percent = 0;
        extra_requests = 0;
        burst_percent = 100;
      end
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    void'($value$plusargs("passes=%d", pass_count));
    $display("test %s, period %0.3f ns, TEXT_ROWS %0d", test_name, core_period_ns, TEXT_ROWS);

    if (test_name == "workload") begin
      build_workload();
    end else begin
      build_steps();
    end
    plan_enable();
    plan_drains();

    for (int cycle = 0; cycle < plan.size(); cycle++) begin
      if (cycle > 0) begin
        @(negedge core_clk);
      end
      if (cycle >= TILE_DRAIN_LATENCY) begin
        check_outputs(cycle);
      end
      if (cycle == load_start_cycle) begin
        $display("FIGURE load_start_ns %0d", $rtoi($realtime / 1ns));
      end
      if (cycle == load_end_cycle) begin
        $display("FIGURE load_end_ns %0d", $rtoi($realtime / 1ns));
      end
      drive(plan[cycle]);
    end
    @(negedge core_clk);
    finish_bench();
  end

endmodule
