// Scan shift test: every chain must return its own pattern after exactly its traced length.
`timescale 1ns/1ps

module scan_shift_tb;
  import scan_shift_chains_pkg::*;

  localparam realtime PERIOD = 10ns;               // 100 MHz shift clock
  localparam int RANDOM_BITS = 300;
  localparam int ALTERNATING_BITS = 64;
  localparam int WALK_WIDTH = 16;
  localparam int PATTERN_BITS = RANDOM_BITS + ALTERNATING_BITS + 2 * WALK_WIDTH * WALK_WIDTH;
  localparam int SEARCH_MARGIN = 256;              // cycles past the longest chain in which a longer one is still found
  localparam int CYCLES = MAX_LENGTH + PATTERN_BITS + SEARCH_MARGIN;

  logic              clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  scan_shift_dut dut (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  bit   pattern  [CHAINS][PATTERN_BITS];
  logic observed [CHAINS][CYCLES];

  // PATTERNS
  // Random bits from a xorshift generator of each chain's own seed, so that two crossed chains never agree,
  // then an alternating run, a walking one and a walking zero.
  function automatic void make_patterns(int unsigned seed);
    for (int chain = 0; chain < CHAINS; chain++) begin
      int unsigned state = seed * 32'd2654435761 + 32'd7919 * (chain + 1);
      int position = 0;
      if (state == 0) state = 1;
      for (int index = 0; index < RANDOM_BITS; index++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        pattern[chain][position++] = state[16];
      end
      for (int index = 0; index < ALTERNATING_BITS; index++) begin
        pattern[chain][position++] = index[0];
      end
      for (int level = 1; level >= 0; level--) begin
        for (int step = 0; step < WALK_WIDTH; step++) begin
          for (int index = 0; index < WALK_WIDTH; index++) begin
            pattern[chain][position++] = (index == step) ? level[0] : !level[0];
          end
        end
      end
    end
  endfunction

  function automatic bit stream(int chain, int cycle);
    return cycle < PATTERN_BITS ? pattern[chain][cycle] : 1'b0;
  endfunction

  // SHIFT
  // Inputs change and outputs are sampled a quarter period after the falling edge, away from the rising edge
  // that shifts. A bit driven before edge c is therefore sampled at the output before edge c + length.
  task automatic shift();
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      #(PERIOD / 4);
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed[chain][cycle] = scan_out[chain];
        scan_in[chain] = stream(chain, cycle);
      end
      #(PERIOD / 4) clk = 1'b1;
      #(PERIOD / 2) clk = 1'b0;
    end
  endtask

  // CHECK
  // The first delay at which the whole pattern comes out, true or inverted, is the length found.
  function automatic void find_length(int chain, output int length, output bit inverted);
    length = -1;
    inverted = 1'b0;
    for (int delay = 0; delay + PATTERN_BITS <= CYCLES; delay++) begin
      for (int polarity = 0; polarity < 2; polarity++) begin
        int index = 0;
        while (index < PATTERN_BITS && observed[chain][delay + index] === (pattern[chain][index] ^ polarity[0])) begin
          index++;
        end
        if (index == PATTERN_BITS) begin
          length = delay;
          inverted = polarity[0];
          return;
        end
      end
    end
  endfunction

  function automatic string polarity_name(bit inverted);
    return inverted ? "inverted" : "true";
  endfunction

  initial begin
    automatic int unsigned seed = 1;
    automatic string summary_path = "summary_chains.txt";
    automatic int failures = 0;
    int summary;

    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("summary=%s", summary_path));
    make_patterns(seed);
    shift();

    summary = $fopen(summary_path, "w");
    $fdisplay(summary, "chain  clock  expected  polarity  found  polarity  mismatches  unknown  result");
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int mismatches = 0;
      automatic int unknown = 0;
      int length;
      bit inverted;
      bit pass;
      string line;

      // Everything after the flush, pattern and trailing zeros alike, is compared bit for bit.
      if (LENGTH[chain] >= 0) begin
        for (int cycle = LENGTH[chain]; cycle < CYCLES; cycle++) begin
          if ($isunknown(observed[chain][cycle])) begin
            unknown++;
          end else if (observed[chain][cycle] !== (stream(chain, cycle - LENGTH[chain]) ^ INVERTED[chain])) begin
            mismatches++;
          end
        end
      end
      find_length(chain, length, inverted);
      pass = LENGTH[chain] >= 0 && length == LENGTH[chain] && inverted == INVERTED[chain]
             && mismatches == 0 && unknown == 0;
      line = $sformatf("%5d  %5s  %8d  %8s  %5s  %8s  %10d  %7d  %s", chain, CLOCK[chain], LENGTH[chain],
                       polarity_name(INVERTED[chain]), length >= 0 ? $sformatf("%0d", length) : "none",
                       length >= 0 ? polarity_name(inverted) : "-", mismatches, unknown, pass ? "PASS" : "FAIL");
      $display("scan shift: %s", line);
      $fdisplay(summary, "%s", line);
      if (!pass) failures++;
    end
    $fdisplay(summary, "%0d chains, %0d cycles, %0d pattern bits, seed %0d", CHAINS, CYCLES, PATTERN_BITS, seed);
    $fclose(summary);

    if (failures != 0) begin
      $error("scan shift: %0d of %0d chains failed", failures, CHAINS);
    end else begin
      $display("scan shift: all %0d chains passed", CHAINS);
    end
    $finish;
  end

endmodule
