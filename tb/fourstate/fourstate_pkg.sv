// Counters and checks common to the four-state benches.
package fourstate_pkg;
  timeunit 1ns;
  timeprecision 1ps;

  longint unsigned checks;            // output bits looked at
  longint unsigned faults;            // samples with an unknown bit
  longint unsigned unknown_count [string];
  longint unsigned unknown_first [string];
  longint unsigned unknown_last [string];

  // RESET LENGTHS
  // The minimum of either reset is 32 clk and 8 hclk cycles. +reset_clk_edges and +reset_hclk_edges
  // change it for experiments.
  function automatic int unsigned clk_edges();
    int unsigned edges;
    if (!$value$plusargs("reset_clk_edges=%d", edges)) edges = 32;
    return edges;
  endfunction

  function automatic int unsigned hclk_edges();
    int unsigned edges;
    if (!$value$plusargs("reset_hclk_edges=%d", edges)) edges = 8;
    return edges;
  endfunction

  // CHECKS
  function automatic void check(input string name, input logic [63:0] value, input int unsigned width,
                                input string domain, input longint unsigned cycle);
    logic [63:0] mask;
    mask = (width >= 64) ? '1 : (64'd1 << width) - 64'd1;
    checks += width;
    if ($isunknown(value & mask)) begin
      if (!unknown_count.exists(name)) begin
        unknown_count[name] = 0;
        unknown_first[name] = cycle;
      end
      unknown_count[name]++;
      unknown_last[name] = cycle;
      faults++;
      if (faults <= 20)
        $error("%s is %0b in %s cycle %0d after reset, at %.3f ns", name, value[15:0] & mask[15:0], domain,
               cycle, $realtime);
    end
  endfunction

  function automatic void summary(input string level, input longint unsigned clk_cycles,
                                  input longint unsigned hclk_cycles, input string transfers);
    $display("FOURSTATE %s: %0d clk and %0d hclk cycles after reset, %0d output bits checked, %0d unknown",
             level, clk_cycles, hclk_cycles, checks, faults);
    if (hclk_cycles == 0) $display("FOURSTATE %s: reset held for %0d clk edges", level, clk_edges());
    else $display("FOURSTATE %s: resets held for %0d clk and %0d hclk edges", level, clk_edges(), hclk_edges());
    $display("FOURSTATE %s: %s", level, transfers);
    foreach (unknown_count[name])
      $display("FOURSTATE %s: %s unknown in %0d cycles, first %0d, last %0d", level, name, unknown_count[name],
               unknown_first[name], unknown_last[name]);
    if (faults != 0) begin
      $error("FOURSTATE FAIL: %0d outputs unknown after reset", unknown_count.num());
    end else begin
      $display("FOURSTATE PASS");
    end
  endfunction

endpackage
