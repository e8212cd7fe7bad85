// Scan shift through every chain at 100 MHz: a pseudo-random stream in at scan_in, compared at scan_out
module scan_shift_tb;

  // CHAINS, LENGTHS, INVERTS, the scan signals and the design's instance
  `include "scan_shift_design.svh"

  localparam realtime PERIOD = 10ns;

  int cycles = 0;
  logic [31:0] stream [CHAINS];
  logic [31:0] expected [CHAINS];
  int compared [CHAINS];
  int mismatches [CHAINS];

  function automatic logic [31:0] next(logic [31:0] state);
    return (state >> 1) ^ (state[0] ? 32'h8020_0003 : 32'h0);
  endfunction

  initial begin
    void'($value$plusargs("cycles=%d", cycles));
    clk = 1'b0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      stream[chain] = 32'h1234_5679 + 32'h9e37_79b9 * chain;
      expected[chain] = stream[chain];
      compared[chain] = 0;
      mismatches[chain] = 0;
    end

    for (int cycle = 0; cycle < cycles; cycle++) begin
      // Next bit of each chain's stream, from a 32-bit Galois LFSR
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = stream[chain][0];
        stream[chain] = next(stream[chain]);
      end
      #(PERIOD / 2) clk = 1'b1;
      #(PERIOD / 2) clk = 1'b0;

      // The bit shifted in LENGTHS cycles ago, from a copy of the stream that starts that much later,
      // inverted once for each inversion on the chain
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (LENGTHS[chain] > 0 && cycle >= LENGTHS[chain] - 1) begin
          compared[chain]++;
          if (scan_out[chain] !== (expected[chain][0] ^ INVERTS[chain])) begin
            mismatches[chain]++;
            if (mismatches[chain] <= 3) $display("chain %0d cycle %0d: scan_out %b", chain, cycle, scan_out[chain]);
          end
          expected[chain] = next(expected[chain]);
        end
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d compared %0d mismatches %0d", chain, compared[chain], mismatches[chain]);
    end
    $finish;
  end

endmodule
