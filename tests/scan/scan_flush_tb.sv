// Scan shift flush of the srlr_top netlist: every chain is compared bit by bit against its traced length and inversion
`timescale 1ns/1ps

module scan_flush_tb;

  // chain table and the ports that the testbench leaves idle, both written by the trace
  `include "scan_chains.svh"
  `include "scan_ports.svh"

  localparam int MARKER_CYCLES = 32;
  localparam int ALTERNATE_CYCLES = 64;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b1;
  logic hresetn = 1'b1;
  logic scan_en = 1'b1;
  logic scan_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  srlr_top dut (.*);

  // both clocks shift at 200 MHz
  always #2.5 clk = ~clk;
  always #2.5 hclk = ~hclk;

  // A marker whose place differs from chain to chain, then alternating bits, then pseudo-random bits.
  function automatic bit pattern(int chain, int cycle);
    logic [31:0] mixed;
    if (cycle < MARKER_CYCLES) begin
      return cycle == chain + 4;
    end
    if (cycle < MARKER_CYCLES + ALTERNATE_CYCLES) begin
      return cycle[0];
    end
    mixed = cycle * 32'h9e3779b1 ^ (chain + 1) * 32'h85ebca77;
    mixed = mixed ^ (mixed >> 15);
    mixed = mixed * 32'h2c1b3c6d;
    mixed = mixed ^ (mixed >> 12);
    return mixed[7];
  endfunction

  int compared [CHAINS];
  int missed [CHAINS];
  int first_miss [CHAINS];

  // Drive and sample on the falling edge, so that each bit leaves after exactly its chain length in rising edges.
  initial begin
    bit expected;
    for (int chain = 0; chain < CHAINS; chain++) begin
      compared[chain] = 0;
      missed[chain] = 0;
      first_miss[chain] = -1;
    end
    for (int cycle = 0; cycle <= SHIFT_CYCLES; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (chain_length(chain) > 0 && cycle >= chain_length(chain)) begin
          expected = pattern(chain, cycle - chain_length(chain)) ^ chain_inverts(chain);
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            missed[chain]++;
            if (first_miss[chain] < 0) begin
              first_miss[chain] = cycle;
            end
          end
        end
        if (cycle < SHIFT_CYCLES) begin
          scan_in[chain] = pattern(chain, cycle);
        end
      end
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("SIM chain %0d compared %0d missed %0d first_miss %0d", chain, compared[chain], missed[chain],
               first_miss[chain]);
    end
    $display("SIM DONE");
    $finish;
  end

endmodule
