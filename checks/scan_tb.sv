`timescale 1ns/1ps

module scan_tb;

  `include "scan_chains.svh"

  localparam real PERIOD = 10.0;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  `include "scan_dut.svh"

  // shift clocks at 100 MHz, ring_clk a quarter period behind clk
  always #(PERIOD / 2) clk = ~clk;
  initial begin
    #(PERIOD / 4);
    forever #(PERIOD / 2) ring_clk = ~ring_clk;
  end

  // Each chain of length L gets L zeros to flush it, a walking one followed by L - 1 zeros, L random
  // bits and L zeros; from shift L on, scan_out must give back the bit that went in L shifts earlier.
  bit stimulus[CHAINS][];
  int shift_count[CHAINS];
  int compared[CHAINS];
  int mismatches[CHAINS];
  int unknown[CHAINS];
  int first_one[CHAINS];
  int reported[CHAINS];
  int unsigned state;
  int finished;

  initial begin
    if (!$value$plusargs("seed=%d", state)) state = 1;
    if (state == 0) state = 1;
    for (int k = 0; k < CHAINS; k++) begin
      stimulus[k] = new[4 * LENGTH[k] + 1];
      for (int s = 0; s < stimulus[k].size(); s++) stimulus[k][s] = 1'b0;
      if (LENGTH[k] > 0) stimulus[k][LENGTH[k]] = 1'b1;
      for (int s = 2 * LENGTH[k]; s < 3 * LENGTH[k]; s++) begin
        state = state ^ (state << 13);
        state = state ^ (state >> 17);
        state = state ^ (state << 5);
        stimulus[k][s] = state[7];
      end
      first_one[k] = -1;
      scan_in[k] = stimulus[k][0];
      shift_count[k] = 1;
    end
  end

  task automatic shift(input int k);
    logic observed;
    int s;
    s = shift_count[k];
    if (s > 4 * LENGTH[k]) return;
    if (s >= LENGTH[k] && LENGTH[k] > 0) begin
      observed = scan_out[k] ^ INVERT[k];
      compared[k]++;
      if ($isunknown(observed)) begin
        unknown[k]++;
        if (reported[k] < 3) $display("scan chain %0d shift %0d: scan_out is %b", k, s, scan_out[k]);
        reported[k]++;
      end else begin
        if (observed !== stimulus[k][s - LENGTH[k]]) begin
          mismatches[k]++;
          if (reported[k] < 3) $display("scan chain %0d shift %0d: scan_out gives %b for %b", k, s, observed,
                                        stimulus[k][s - LENGTH[k]]);
          reported[k]++;
        end
        if (observed === 1'b1 && first_one[k] < 0) first_one[k] = s;
      end
    end
    if (s < 4 * LENGTH[k]) scan_in[k] = stimulus[k][s];
    shift_count[k] = s + 1;
  endtask

  // the output is read and the next bit applied at the falling edge of the chain's own clock
  always @(negedge clk) for (int k = 0; k < CHAINS; k++) if (!RING[k]) shift(k);
  always @(negedge ring_clk) for (int k = 0; k < CHAINS; k++) if (RING[k]) shift(k);

  initial begin
    int longest;
    longest = 0;
    for (int k = 0; k < CHAINS; k++) if (LENGTH[k] > longest) longest = LENGTH[k];
    #(PERIOD * (4 * longest + 4));
    for (int k = 0; k < CHAINS; k++)
      $display("SCAN chain %0d shifted %0d compared %0d mismatches %0d unknown %0d first_one %0d", k,
               shift_count[k] - 1, compared[k], mismatches[k], unknown[k],
               first_one[k] < 0 ? -1 : first_one[k] - LENGTH[k]);
    $display("SCAN DONE");
    $finish;
  end

endmodule
