// One tracker entry: its page, reader count and state, and its compare against every lookup port.
module kvq_tracker_entry
  import kvq_pkg::*;
#(
  parameter int PORTS = 4
) (
  input  logic                         clk,
  input  logic                         rst_n,

  // allocation and page progress
  input  logic                         alloc,
  input  logic [PAGE_W-1:0]            alloc_src,
  input  logic [PAGE_W-1:0]            alloc_dst,
  input  logic                         alloc_fmt,
  input  logic [STAMP_W-1:0]           alloc_birth,
  input  logic                         read_error,
  input  logic                         done,
  input  logic                         done_error,
  input  logic                         commit_issue,
  input  logic                         lookup_block,   // lookups in compare are answered, not counted
  input  logic                         free,

  // compare
  input  logic [PORTS-1:0]             capture_valid,
  input  logic [PORTS-1:0]             capture_op,
  input  logic [PORTS-1:0][PAGE_W-1:0] capture_page,
  output logic                         lookup_present,
  output logic [PORTS-1:0]             answer_hit,
  output logic [PORTS-1:0]             answer_retry,
  output logic [PORTS-1:0]             answer_blocked,

  // state
  output logic                         in_flight,
  output logic                         commit_ready,
  output logic                         fail_ready,
  output logic [PAGE_W-1:0]            src,
  output logic [PAGE_W-1:0]            dst,
  output logic                         fmt,
  output logic [STAMP_W-1:0]           birth
);

  localparam int RANK_W = $clog2(PORTS + 1);
  localparam int STEP_W = $clog2(2 * PORTS + 1);
  localparam int ROOM_W = $clog2(PORTS);

  logic               valid_q;
  logic               done_q;
  logic               error_q;
  logic               issued_q;
  logic [COUNT_W-1:0] count_q;
  logic [COUNT_W-1:0] count_next;

  logic [PORTS-1:0]   match;
  logic [PORTS-1:0]   release_match;
  logic [PORTS-1:0]   lookup_match;
  logic               count_enable;

  // COMPARE
  // The capture registers feed these comparators directly, so nothing but the match and the
  // count arithmetic sits in the compare cycle.
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      match[p] = capture_valid[p] && valid_q && capture_page[p] == src;
    end
  end

  assign release_match  = match & capture_op;
  assign lookup_match   = match & ~capture_op;
  assign lookup_present = |lookup_match;
  assign count_enable   = !issued_q && !lookup_block;

  // READER COUNT
  // Releases are applied first, then lookups in port order while the count is below its maximum.
  // The match bits arrive late, so every test on the count is made from the register beforehand
  // and the late logic only selects among the results.
  logic [PORTS:0]                count_above;   // count_q > k
  logic [PORTS-1:0]              count_room;    // count_q + k < COUNT_MAX
  logic [2*PORTS:0][COUNT_W-1:0] count_step;    // count_q - PORTS + k

  always_comb begin
    for (int k = 0; k <= PORTS; k++) begin
      count_above[k] = count_q > COUNT_W'(k);
    end
    for (int k = 0; k < PORTS; k++) begin
      count_room[k] = (COUNT_W + 1)'(count_q) + (COUNT_W + 1)'(k) < (COUNT_W + 1)'(COUNT_MAX);
    end
    for (int k = 0; k <= 2 * PORTS; k++) begin
      count_step[k] = count_q + COUNT_W'(k) - COUNT_W'(PORTS);
    end
  end

  always_comb begin
    logic [RANK_W-1:0] releases_ahead;
    logic [RANK_W-1:0] lookups_ahead;
    logic [RANK_W-1:0] releases;
    logic [RANK_W-1:0] hits;
    logic [RANK_W-1:0] counted;
    logic              counts;

    releases_ahead = '0;
    hits           = '0;
    for (int p = 0; p < PORTS; p++) begin
      answer_hit[p]  = release_match[p] && count_above[releases_ahead];
      hits           = hits + RANK_W'(answer_hit[p]);
      releases_ahead = releases_ahead + RANK_W'(release_match[p]);
    end
    releases = releases_ahead;

    lookups_ahead = '0;
    counted       = '0;
    for (int p = 0; p < PORTS; p++) begin
      // with fewer lookups than releases ahead, a lookup always has room
      counts = lookups_ahead < releases || count_room[ROOM_W'(lookups_ahead - releases)];
      answer_blocked[p] = lookup_match[p] && !count_enable;
      answer_retry[p]   = lookup_match[p] && count_enable && !counts;
      if (lookup_match[p] && count_enable && counts) begin
        answer_hit[p] = 1'b1;
        counted       = counted + 1'b1;
      end
      lookups_ahead = lookups_ahead + RANK_W'(lookup_match[p]);
    end

    count_next = count_step[STEP_W'(PORTS) + STEP_W'(counted) - STEP_W'(hits)];
  end

  // STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q  <= 1'b0;
      done_q   <= 1'b0;
      error_q  <= 1'b0;
      issued_q <= 1'b0;
      count_q  <= '0;
    end else if (alloc || free) begin
      valid_q  <= alloc;
      done_q   <= 1'b0;
      error_q  <= 1'b0;
      issued_q <= 1'b0;
      count_q  <= '0;
    end else if (valid_q) begin
      count_q <= count_next;
      if (commit_issue) issued_q <= 1'b1;
      if (done)         done_q   <= 1'b1;
      if ((done && done_error) || read_error) error_q <= 1'b1;
    end
  end

  // PAGE
  always_ff @(posedge clk) begin
    if (alloc) begin
      src   <= alloc_src;
      dst   <= alloc_dst;
      fmt   <= alloc_fmt;
      birth <= alloc_birth;
    end
  end

  assign in_flight    = valid_q;
  assign commit_ready = valid_q && done_q && !error_q && !issued_q && count_q == '0;
  assign fail_ready   = valid_q && done_q && error_q && count_q == '0;

endmodule
