// Brings an asynchronous active-low reset into one clock domain as a
// synchronous request. The request is held off in test mode so that
// scan shift and capture never reset the design.
module sse_reset_sync #(
  parameter int STAGES = 3
) (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic request
);

  logic [STAGES-1:0] stage;

  always_ff @(posedge clk) begin
    stage <= {stage[STAGES-2:0], rst_n};
  end

  assign request = !stage[STAGES-1] && !test_mode;

endmodule
