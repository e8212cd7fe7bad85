// Four-state reset check of sse_top: no control output may be X or Z after a reset from an unknown start
package four_state_pkg;

  // Edges of a port's own clock after a reset input falls by which its ports must be closed
  localparam int CLOSE_EDGES = 6;

  // Fabric cycles after the release by which the engine has left reset
  localparam int OPEN_FAB_CYCLES = 40;

endpackage

module four_state_tb;

  import four_state_pkg::*;

  // The core period of the speed grade, 1.0 ns unless +period_ns gives another
  realtime core_period = 1.0ns;
  localparam realtime FAB_PERIOD = 1.333ns;
  localparam realtime FAB_PHASE = 0.37ns;

  // Reset pulse at the specified minimum length, four periods of the slower clock
  localparam realtime RESET_START = 20.3ns;
  localparam realtime RESET_LENGTH = 5.4ns;

  // Core cycles checked after the engine has left reset
  localparam int CHECK_CORE_CYCLES = 200;

  logic core_clk = 1'b0;
  logic fab_clk = 1'b0;
  logic reset_pulse = 1'b0;

  initial begin
    real period_ns;
    if ($value$plusargs("period_ns=%f", period_ns)) core_period = period_ns * 1ns;
    $display("core period %0.3f ns", core_period / 1ns);
    forever #(core_period / 2) core_clk = !core_clk;
  end

  initial begin
    #FAB_PHASE;
    forever #(FAB_PERIOD / 2) fab_clk = !fab_clk;
  end

  initial begin
    #RESET_START;
    reset_pulse = 1'b1;
    #RESET_LENGTH;
    reset_pulse = 1'b0;
  end

  // One engine for each case, so that every case starts from X
  int errors [3];

  four_state_case #(.NAME("core reset alone"), .CORE_RESET(1'b1), .FAB_RESET(1'b0)) u_core (
    .core_clk   (core_clk),
    .fab_clk    (fab_clk),
    .reset_pulse(reset_pulse),
    .errors     (errors[0])
  );

  four_state_case #(.NAME("fabric reset alone"), .CORE_RESET(1'b0), .FAB_RESET(1'b1)) u_fab (
    .core_clk   (core_clk),
    .fab_clk    (fab_clk),
    .reset_pulse(reset_pulse),
    .errors     (errors[1])
  );

  four_state_case #(.NAME("both resets"), .CORE_RESET(1'b1), .FAB_RESET(1'b1)) u_both (
    .core_clk   (core_clk),
    .fab_clk    (fab_clk),
    .reset_pulse(reset_pulse),
    .errors     (errors[2])
  );

  // End of the run
  initial begin
    wait (reset_pulse);
    wait (!reset_pulse);
    repeat (OPEN_FAB_CYCLES) @(posedge fab_clk);
    repeat (CHECK_CORE_CYCLES) @(posedge core_clk);
    #(core_period / 4);
    $display("core reset alone: %0d unknown outputs", errors[0]);
    $display("fabric reset alone: %0d unknown outputs", errors[1]);
    $display("both resets: %0d unknown outputs", errors[2]);
    if (errors[0] + errors[1] + errors[2] == 0) begin
      $display("FOUR-STATE PASS");
    end else begin
      $error("FOUR-STATE FAIL: %0d unknown outputs", errors[0] + errors[1] + errors[2]);
    end
    $finish;
  end

endmodule

// One engine from X under one reset case, with its ports watched
module four_state_case #(
  parameter string NAME = "",
  parameter bit CORE_RESET = 1'b1,
  parameter bit FAB_RESET = 1'b1
) (
  input  logic core_clk,
  input  logic fab_clk,
  input  logic reset_pulse,
  output int   errors
);

  import sse_pkg::SCAN_CHAINS;
  import sse_pkg::TILES;
  import four_state_pkg::*;

  logic core_rst_n;
  logic fab_rst_n;
  logic xin_ready;
  logic xout_valid;
  logic xout_first;
  logic xout_last;
  logic [63:0] xout_data;
  logic freq_ready;
  logic fres_valid;
  logic fres_first;
  logic fres_last;
  logic [127:0] fres_data;
  logic [SCAN_CHAINS-1:0] scan_out;

  assign core_rst_n = !(CORE_RESET && reset_pulse);
  assign fab_rst_n = !(FAB_RESET && reset_pulse);

  // Quiet senders, ready receivers, data left unknown
  sse_top dut (
    .core_clk  (core_clk),
    .fab_clk   (fab_clk),
    .core_rst_n(core_rst_n),
    .fab_rst_n (fab_rst_n),
    .xin_valid (1'b0),
    .xin_first (1'b0),
    .xin_last  (1'b0),
    .xin_data  ('x),
    .xin_ready (xin_ready),
    .xout_valid(xout_valid),
    .xout_first(xout_first),
    .xout_last (xout_last),
    .xout_data (xout_data),
    .xout_ready(1'b1),
    .freq_valid(1'b0),
    .freq_first(1'b0),
    .freq_last (1'b0),
    .freq_data ('x),
    .freq_ready(freq_ready),
    .fres_valid(fres_valid),
    .fres_first(fres_first),
    .fres_last (fres_last),
    .fres_data (fres_data),
    .fres_ready(1'b1),
    .scan_en   (1'b0),
    .test_mode (1'b0),
    .scan_in   ('x),
    .scan_out  (scan_out)
  );

  // Tile outputs, read through the hierarchy
  logic [TILES-1:0] tile_valid;

  assign tile_valid = {dut.u_tile_7.res_valid, dut.u_tile_6.res_valid, dut.u_tile_5.res_valid,
                       dut.u_tile_4.res_valid, dut.u_tile_3.res_valid, dut.u_tile_2.res_valid,
                       dut.u_tile_1.res_valid, dut.u_tile_0.res_valid};

  // Check windows, counted in edges of each clock
  int core_edges = -1;
  int fab_edges = -1;
  int fab_open_edges = -1;

  always @(posedge core_clk) begin
    if (reset_pulse || core_edges >= 0) core_edges <= core_edges + 1;
  end

  always @(posedge fab_clk) begin
    if (reset_pulse || fab_edges >= 0) fab_edges <= fab_edges + 1;
    if ((fab_edges >= 0 && !reset_pulse) || fab_open_edges >= 0) fab_open_edges <= fab_open_edges + 1;
  end

  task automatic expect_known(input string port, input logic [SCAN_CHAINS-1:0] value);
    if ($isunknown(value)) begin
      errors++;
      if (errors <= 10) $display("%0.3f ns, %s: %s is %0b", $realtime, NAME, port, value);
    end
  endtask

  initial errors = 0;

  // Ports closed within CLOSE_EDGES of their own clock, and every output known once the engine has left reset
  always @(negedge core_clk) begin
    if (core_edges >= CLOSE_EDGES) begin
      expect_known("xin_ready", xin_ready);
      expect_known("xout_valid", xout_valid);
    end
    if (fab_open_edges >= OPEN_FAB_CYCLES) begin
      expect_known("xout_first", xout_first);
      expect_known("xout_last", xout_last);
      expect_known("scan_out", scan_out);
      expect_known("tile res_valid", tile_valid);
    end
  end

  always @(negedge fab_clk) begin
    if (fab_edges >= CLOSE_EDGES) begin
      expect_known("freq_ready", freq_ready);
      expect_known("fres_valid", fres_valid);
    end
    if (fab_open_edges >= OPEN_FAB_CYCLES) begin
      expect_known("fres_first", fres_first);
      expect_known("fres_last", fres_last);
    end
  end

endmodule
