// ============================================================================
// scan_shift_tb.sv
// Shifts a pattern through every scan chain
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  `include "chains.svh"

  // Bits shifted after the longest chain has filled
  localparam int EXTRA_BITS = 64;
  localparam int SHIFTS     = LONGEST + EXTRA_BITS;

  // Shift clock of 100 MHz
  localparam real HALF_PERIOD = 5.0;

  logic        core_clk   = 1'b0;
  logic        ring_clk   = 1'b0;
  logic        core_rst_n = 1'b1;
  logic        ring_rst_n = 1'b1;
  logic        scan_en    = 1'b1;
  logic [15:0] scan_in    = '0;
  logic [15:0] scan_out;

  `include "dut.svh"

  longint unsigned generator [CHAINS];
  bit              sent      [CHAINS][SHIFTS];
  int              checked   [CHAINS];
  int              differ    [CHAINS];
  int              first_bad [CHAINS];

  // xorshift64, seeded apart for every chain
  function automatic bit next_bit(int chain);
    longint unsigned state;
    state = generator[chain];
    state = state ^ (state << 13);
    state = state ^ (state >> 7);
    state = state ^ (state << 17);
    generator[chain] = state;
    return state[63];
  endfunction

  function automatic bit in_phase(int chain, bit ring);
    return chain_length[chain] > 0 && ((chain == RING_CHAIN) == ring);
  endfunction

  // One clock drives its own chains while the other clock stays low, so a
  // flop on the wrong clock stalls its chain.
  task automatic shift(bit ring);
    int longest;
    bit expected;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (in_phase(chain, ring) && chain_length[chain] > longest) begin
        longest = chain_length[chain];
      end
    end

    for (int cycle = 0; cycle < longest + EXTRA_BITS; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (in_phase(chain, ring)) begin
          sent[chain][cycle] = next_bit(chain);
          scan_in[chain] = sent[chain][cycle];
        end
      end
      #(HALF_PERIOD - 1.0);

      // scan_out holds the bit that entered one chain length ago
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (in_phase(chain, ring) && cycle >= chain_length[chain]) begin
          expected = sent[chain][cycle - chain_length[chain]] ^ chain_inverted[chain];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            if (differ[chain] == 0) begin
              first_bad[chain] = cycle;
            end
            differ[chain]++;
          end
        end
      end

      #1.0;
      if (ring) begin
        ring_clk = 1'b1;
      end else begin
        core_clk = 1'b1;
      end
      #(HALF_PERIOD);
      ring_clk = 1'b0;
      core_clk = 1'b0;
    end
  endtask

  initial begin
    load_chains();
    for (int chain = 0; chain < CHAINS; chain++) begin
      generator[chain] = 64'h9e37_79b9_7f4a_7c15 * (chain + 1);
      checked[chain] = 0;
      differ[chain] = 0;
      first_bad[chain] = -1;
    end
    #(4 * HALF_PERIOD);

    shift(1'b0);
    shift(1'b1);

    // Lines for untraced chains come from the trace
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (chain_length[chain] > 0) begin
        if (differ[chain] == 0 && checked[chain] >= EXTRA_BITS) begin
          $display("chain %0d length %0d inverted %0d: pass, %0d bits checked",
                   chain, chain_length[chain], chain_inverted[chain], checked[chain]);
        end else begin
          $display("chain %0d length %0d inverted %0d: FAIL, %0d of %0d bits differ, first at shift %0d",
                   chain, chain_length[chain], chain_inverted[chain], differ[chain], checked[chain],
                   first_bad[chain]);
        end
      end
    end
    $display("SIMULATION DONE");
    $finish;
  end

endmodule
