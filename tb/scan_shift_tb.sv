// ----------------------------------------------------------------------
// scan_shift_tb.sv  Scan shift through every chain of a netlist
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module scan_shift_tb;

  `include "scan_chains.svh"

  localparam realtime PERIOD     = 5.0ns;
  localparam int      EXTRA_BITS = 64;

  function automatic int longest_chain();
    int longest = 0;
    foreach (CHAIN_LENGTH[chain]) begin
      longest = CHAIN_LENGTH[chain] > longest ? CHAIN_LENGTH[chain] : longest;
    end
    return longest;
  endfunction

  localparam int SHIFT_CYCLES = longest_chain() + EXTRA_BITS;

  // Design
  logic              clk = 1'b0;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;

  always #(PERIOD / 2) clk = ~clk;

  // Only the test ports are driven, since scan enable masks every other
  // input of a scan flop.
`ifdef SCAN_TOP
  pe_top dut (
    .clk        (clk),
    .mgmt_clk   (clk),
    .rst_n      (1'b1),
    .mgmt_rst_n (1'b1),
    .scan_en    (1'b1),
    .test_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`else
  pe_slice dut (
    .clk        (clk),
    .rst_n      (1'b1),
    .scan_en    (1'b1),
    .test_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`endif

  // Pattern
  // Each chain gets a pseudo-random stream of its own, so that a stuck,
  // shortened, lengthened or swapped chain shows within a few bits.
  function automatic logic pattern_bit(int chain, int cycle);
    int unsigned mix;
    mix = (chain + 1) * 32'h9E3779B1 ^ (cycle + 1) * 32'h85EBCA77;
    mix ^= mix >> 15;
    mix *= 32'h2C1B3C6D;
    mix ^= mix >> 12;
    mix *= 32'h297A2D39;
    mix ^= mix >> 15;
    return mix[0];
  endfunction

  // Shift
  logic stream [CHAINS][SHIFT_CYCLES + 1];
  logic observed [CHAINS][SHIFT_CYCLES + 1];
  int   compared [CHAINS];
  int   mismatches [CHAINS];
  int   first_mismatch [CHAINS];

  int failed_chains;

  initial begin
    failed_chains = 0;
    foreach (stream[chain, cycle]) begin
      stream[chain][cycle] = pattern_bit(chain, cycle);
    end
    foreach (scan_in[chain]) begin
      scan_in[chain] = stream[chain][0];
      compared[chain] = 0;
      mismatches[chain] = 0;
      first_mismatch[chain] = -1;
    end

    // Inputs change on the falling edge. After n rising edges a chain of
    // length L shows the bit that went in at cycle n - L, inverted where L
    // is odd, because every scan flop has only an inverted output.
    for (int cycle = 1; cycle <= SHIFT_CYCLES; cycle++) begin
      @(negedge clk);
      foreach (scan_out[chain]) begin
        observed[chain][cycle] = scan_out[chain];
        if (cycle >= CHAIN_LENGTH[chain]) begin
          compared[chain]++;
          if (scan_out[chain] !== (stream[chain][cycle - CHAIN_LENGTH[chain]] ^ CHAIN_LENGTH[chain][0])) begin
            mismatches[chain]++;
            if (first_mismatch[chain] < 0) begin
              first_mismatch[chain] = cycle;
            end
          end
        end
      end
      foreach (scan_in[chain]) begin
        scan_in[chain] = stream[chain][cycle];
      end
    end

    // Results
    $display("chain          length  inverted  compared  mismatches");
    for (int chain = 0; chain < CHAINS; chain++) begin
      string name;
      name = $sformatf("scan_in[%0d]", chain);
      while (name.len() < 13) begin
        name = {name, " "};
      end
      $display("%s %7d %9s %9d %11d", name, CHAIN_LENGTH[chain],
        CHAIN_LENGTH[chain][0] ? "yes" : "no", compared[chain], mismatches[chain]);
      if (mismatches[chain] > 0 || compared[chain] < EXTRA_BITS) begin
        failed_chains++;
        report_failure(chain);
      end
    end

    if (failed_chains > 0) begin
      $error("scan shift: %0d of %0d chains FAILED", failed_chains, CHAINS);
    end else begin
      $display("scan shift: all %0d chains PASSED after %0d cycles", CHAINS, SHIFT_CYCLES);
    end
    $finish;
  end

  // Diagnosis
  // The tail of a failing chain's output is matched against the stream of
  // every chain at every delay and both polarities, which tells a short,
  // long or inverted chain from one that carries another chain's bits.
  task automatic report_failure(int chain);
    int tail_start = SHIFT_CYCLES - EXTRA_BITS + 1;
    int unknowns = 0;
    int best_agreeing = -1;
    int best_source = -1;
    int best_length = -1;
    int best_inverted = 0;

    for (int cycle = tail_start; cycle <= SHIFT_CYCLES; cycle++) begin
      unknowns += $isunknown(observed[chain][cycle]);
    end
    if (unknowns == EXTRA_BITS) begin
      $error("scan_in[%0d]: %0d of %0d bits wrong from cycle %0d. The last %0d bits are all unknown, so the chain is open or longer than the shift.",
        chain, mismatches[chain], compared[chain], first_mismatch[chain], EXTRA_BITS);
      return;
    end

    for (int source = 0; source < CHAINS && best_agreeing < EXTRA_BITS; source++) begin
      for (int length = 0; length < tail_start; length++) begin
        for (int inverted = 0; inverted < 2; inverted++) begin
          int agreeing = 0;
          for (int cycle = tail_start; cycle <= SHIFT_CYCLES; cycle++) begin
            agreeing += observed[chain][cycle] === (stream[source][cycle - length] ^ inverted[0]);
          end
          if (agreeing > best_agreeing) begin
            best_agreeing = agreeing;
            best_source = source;
            best_length = length;
            best_inverted = inverted;
          end
        end
      end
    end
    $error("scan_in[%0d]: %0d of %0d bits wrong from cycle %0d. Its last %0d bits hold %0d unknowns, and at best %0d agree with the stream of scan_in[%0d] after %0d flops%s.",
      chain, mismatches[chain], compared[chain], first_mismatch[chain], EXTRA_BITS, unknowns,
      best_agreeing, best_source, best_length, best_inverted ? ", inverted" : "");
  endtask

endmodule
