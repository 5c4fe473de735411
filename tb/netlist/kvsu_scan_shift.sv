module kvsu_scan_shift #(
  parameter int CHAINS = 8
) (
  input  logic              clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  import kvsu_netlist_pkg::*;

  localparam int CHECKED = 200;

  int   lengths [CHAINS];
  bit   inverts [CHAINS];
  logic sent [CHAINS][$];
  logic seen [CHAINS][$];

  initial begin
    scan_in = '0;
  end

  // mismatches over the cycles in which the chain delivers the pattern, for a delay and polarity
  function automatic int mismatches(int chain, int delay, bit invert);
    int count = 0;
    for (int cycle = delay; cycle < seen[chain].size(); cycle++) begin
      if (seen[chain][cycle] !== (sent[chain][cycle - delay] ^ invert)) begin
        count++;
      end
    end
    return count;
  endfunction

  // shifts a random pattern through every chain and returns the chains that fail
  task automatic run(input int seed, output int failed);
    int longest = 0;
    int cycles;
    int unsigned random_state = seed;
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length_%0d=%%d", chain), lengths[chain])) begin
        $display("FAIL scan chain %0d has no expected length", chain);
        failed++;
      end
      if (!$value$plusargs($sformatf("invert_%0d=%%d", chain), inverts[chain])) begin
        inverts[chain] = 0;
      end
      longest = lengths[chain] > longest ? lengths[chain] : longest;
    end
    cycles = longest + CHECKED;
    enabled_edges = 0;

    // strobe before each edge, then drive the next bit
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain].push_back(scan_out[chain]);
        random_state = random_state * 1103515245 + 12345;
        sent[chain].push_back(random_state[16]);
        scan_in[chain] = sent[chain][cycle];
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      int wrong = mismatches(chain, lengths[chain], inverts[chain]);
      if (wrong == 0) begin
        $display("chain %0d: %0d flops, pattern arrives %0s after %0d shifts", chain, lengths[chain],
                 inverts[chain] ? "inverted" : "true", lengths[chain]);
      end else begin
        int found = -1;
        bit found_invert = 0;
        for (int delay = 1; delay + 64 < cycles && found < 0; delay++) begin
          for (int invert = 0; invert < 2; invert++) begin
            if (found < 0 && mismatches(chain, delay, invert) == 0) begin
              found = delay;
              found_invert = invert;
            end
          end
        end
        if (found < 0) begin
          $display("FAIL scan chain %0d: %0d of %0d bits wrong after %0d shifts, and no other delay delivers the pattern",
                   chain, wrong, cycles - lengths[chain], lengths[chain]);
        end else begin
          $display("FAIL scan chain %0d: the pattern arrives %0s after %0d shifts, not %0s after %0d",
                   chain, found_invert ? "inverted" : "true", found, inverts[chain] ? "inverted" : "true", lengths[chain]);
        end
        failed++;
      end
    end

    if (enabled_edges != 0) begin
      $display("FAIL macro chip enable was high or unknown at %0d macro clock edges while scan_en was high", enabled_edges);
      failed++;
    end
  endtask

endmodule
