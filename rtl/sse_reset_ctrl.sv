// Reset sequencing for the core and fabric domains, so that a reset of either input resets the whole engine. Each
// domain steps through OPEN, CLOSED, RESET and DONE, and sees the other's state through synchronizers (the states
// are Gray coded, so a sample taken during a change reads as the old or the new state). The core domain leads and
// the fabric domain follows one step behind: a domain resets its logic only once the ports of both domains are
// closed, and opens its ports only once both sides have left reset. Each port side has its own
// copy of its domain's open register, because the links enter at the west end and leave at the east.
module sse_reset_ctrl (
  input  logic core_clk,
  input  logic fab_clk,
  input  logic core_rst_n,
  input  logic fab_rst_n,
  input  logic test_mode,

  output logic core_reset,
  output logic fab_reset,
  output logic exchange_in_open,
  output logic exchange_out_open,
  output logic request_open,
  output logic result_open
);

  import sse_pkg::RESET_HOLD_CYCLES;

  typedef enum logic [1:0] {
    OPEN   = 2'b00,
    CLOSED = 2'b01,
    RESET  = 2'b11,
    DONE   = 2'b10
  } sequence_state_t;

  localparam int COUNT_WIDTH = $clog2(RESET_HOLD_CYCLES + 1);
  localparam logic [COUNT_WIDTH-1:0] HOLD = COUNT_WIDTH'(RESET_HOLD_CYCLES);

  // Core domain
  logic                   core_request_core;
  logic                   core_request_fab;
  logic                   core_request;
  logic                   core_wants;
  logic                   core_leave;
  sequence_state_t        core_state;
  sequence_state_t        core_state_next;
  sequence_state_t        fab_state_at_core;
  logic [1:0]             fab_state_bits_at_core;
  logic                   core_owed;
  logic                   core_owed_next;
  logic [COUNT_WIDTH-1:0] core_count;
  logic                   core_reset_q;
  logic                   core_open_next;
  logic                   exchange_in_open_q;
  logic                   exchange_out_open_q;

  // Fabric domain
  logic                   fab_request_core;
  logic                   fab_request_fab;
  logic                   fab_request;
  logic                   fab_wants;
  logic                   fab_leave;
  sequence_state_t        fab_state;
  sequence_state_t        fab_state_next;
  sequence_state_t        core_state_at_fab;
  logic [1:0]             core_state_bits_at_fab;
  logic                   fab_owed;
  logic                   fab_owed_next;
  logic [COUNT_WIDTH-1:0] fab_count;
  logic                   fab_reset_q;
  logic                   fab_open_next;
  logic                   request_open_q;
  logic                   result_open_q;

  // Reset inputs seen in each domain
  sse_reset_sync u_core_rst_at_core (
    .clk      (core_clk),
    .rst_n    (core_rst_n),
    .test_mode(test_mode),
    .request  (core_request_core)
  );

  sse_reset_sync u_fab_rst_at_core (
    .clk      (core_clk),
    .rst_n    (fab_rst_n),
    .test_mode(test_mode),
    .request  (core_request_fab)
  );

  sse_reset_sync u_core_rst_at_fab (
    .clk      (fab_clk),
    .rst_n    (core_rst_n),
    .test_mode(test_mode),
    .request  (fab_request_core)
  );

  sse_reset_sync u_fab_rst_at_fab (
    .clk      (fab_clk),
    .rst_n    (fab_rst_n),
    .test_mode(test_mode),
    .request  (fab_request_fab)
  );

  // State of each domain seen in the other
  for (genvar bit_index = 0; bit_index < 2; bit_index++) begin : g_state_sync
    sse_sync u_fab_state_at_core (
      .clk(core_clk),
      .d  (fab_state[bit_index]),
      .q  (fab_state_bits_at_core[bit_index])
    );

    sse_sync u_core_state_at_fab (
      .clk(fab_clk),
      .d  (core_state[bit_index]),
      .q  (core_state_bits_at_fab[bit_index])
    );
  end

  assign fab_state_at_core = sequence_state_t'(fab_state_bits_at_core);
  assign core_state_at_fab = sequence_state_t'(core_state_bits_at_fab);

  // Core sequence, leading
  assign core_request = core_request_core || core_request_fab;
  assign core_wants = core_request || core_owed;
  assign core_leave = core_count == HOLD && fab_state_at_core == RESET && !core_request;

  always_comb begin
    core_state_next = core_state;
    case (core_state)
      OPEN: begin
        if (core_wants || fab_state_at_core == CLOSED || fab_state_at_core == RESET) begin
          core_state_next = CLOSED;
        end
      end
      CLOSED: begin
        if (fab_state_at_core == CLOSED || fab_state_at_core == RESET) begin
          core_state_next = RESET;
        end
      end
      RESET: begin
        if (core_leave) begin
          core_state_next = DONE;
        end
      end
      DONE: begin
        // An open fabric side is seen here only after a random start. Going through OPEN with the ports still
        // shut lets the fabric close before anything is reset.
        if (fab_state_at_core == OPEN) begin
          core_state_next = OPEN;
        end else if (core_wants || fab_state_at_core == CLOSED) begin
          core_state_next = RESET;
        end else if (fab_state_at_core == DONE) begin
          core_state_next = OPEN;
        end
      end
    endcase
    // The moves below repeat those above in a form that resolves a state that starts unknown in simulation. Under
    // a request bit 0 is set at once, and CLOSED or RESET go on to RESET once the fabric is seen closed. The one
    // change is from DONE with the fabric seen open, a state that only a random start gives, where a request now
    // goes to CLOSED rather than through OPEN.
    if (core_request) begin
      if (core_state[0]) begin
        core_state_next = sequence_state_t'({core_state[1] || fab_state_bits_at_core[0], 1'b1});
      end else begin
        core_state_next = sequence_state_t'({core_state[1] && fab_state_at_core != OPEN, 1'b1});
      end
    end
    if (core_state[0] && fab_state_bits_at_core[0] && !core_leave) begin
      core_state_next = RESET;
    end
    if (test_mode) begin
      core_state_next = OPEN;
    end
  end

  // A request is owed until the domain has been through RESET after it
  assign core_owed_next = !test_mode && (core_request || (core_owed && !(core_state == RESET && core_leave)));

  // The hold counts only while the fabric is in reset, so that the fabric side of each crossing has been seen
  // empty through the pointer synchronizers before the core leaves reset
  assign core_open_next = core_state_next == OPEN && !core_owed_next;

  always_ff @(posedge core_clk) begin
    core_state <= core_state_next;
    core_owed <= core_owed_next;
    core_reset_q <= core_state_next == RESET;
    exchange_in_open_q <= core_open_next;
    exchange_out_open_q <= core_open_next;
    if (core_state != RESET || fab_state_at_core != RESET || core_request) begin
      core_count <= '0;
    end else if (core_count != HOLD) begin
      core_count <= core_count + 1'b1;
    end
  end

  assign core_reset = core_reset_q && !test_mode;
  assign exchange_in_open = exchange_in_open_q;
  assign exchange_out_open = exchange_out_open_q;

  // Fabric sequence, following
  assign fab_request = fab_request_core || fab_request_fab;
  assign fab_wants = fab_request || fab_owed;
  assign fab_leave = fab_count == HOLD && core_state_at_fab == DONE && !fab_request;

  always_comb begin
    fab_state_next = fab_state;
    case (fab_state)
      OPEN: begin
        if (fab_wants || core_state_at_fab != OPEN) begin
          fab_state_next = CLOSED;
        end
      end
      CLOSED: begin
        if (core_state_at_fab == RESET) begin
          fab_state_next = RESET;
        end
      end
      RESET: begin
        if (fab_leave) begin
          fab_state_next = DONE;
        end
      end
      DONE: begin
        // This side entered DONE after seeing the core in DONE, so a core seen closed or in reset now has started a
        // new sequence
        if (core_state_at_fab == CLOSED || core_state_at_fab == RESET) begin
          fab_state_next = RESET;
        end else if (core_state_at_fab == OPEN) begin
          fab_state_next = OPEN;
        end
      end
    endcase
    // The same moves in a form that resolves an unknown state: under a request bit 0 is set once the core is seen
    // closed or in reset, and CLOSED or RESET go on to RESET once the core is seen in reset
    if (fab_request) begin
      if (fab_state[0]) begin
        fab_state_next = sequence_state_t'({fab_state[1] || core_state_at_fab == RESET, 1'b1});
      end else begin
        fab_state_next = sequence_state_t'({fab_state[1] && core_state_at_fab != OPEN,
                                            !fab_state[1] || core_state_bits_at_fab[0]});
      end
    end
    if (fab_state[0] && core_state_at_fab == RESET) begin
      fab_state_next = RESET;
    end
    if (test_mode) begin
      fab_state_next = OPEN;
    end
  end

  assign fab_owed_next = !test_mode && (fab_request || (fab_owed && !(fab_state == RESET && fab_leave)));

  assign fab_open_next = fab_state_next == OPEN && !fab_owed_next;

  always_ff @(posedge fab_clk) begin
    fab_state <= fab_state_next;
    fab_owed <= fab_owed_next;
    fab_reset_q <= fab_state_next == RESET;
    request_open_q <= fab_open_next;
    result_open_q <= fab_open_next;
    if (fab_state != RESET || fab_request) begin
      fab_count <= '0;
    end else if (fab_count != HOLD) begin
      fab_count <= fab_count + 1'b1;
    end
  end

  assign fab_reset = fab_reset_q && !test_mode;
  assign request_open = request_open_q;
  assign result_open = result_open_q;

endmodule
