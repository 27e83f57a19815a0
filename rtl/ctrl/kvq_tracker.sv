// Tracker of the pages in flight: lookup ports, reader counts, commit and retirement.
module kvq_tracker
  import kvq_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // lookup ports
  input  logic [3:0]             lk_req_valid,
  output logic [3:0]             lk_req_ready,
  input  logic [3:0]             lk_req_op,
  input  logic [3:0][23:0]       lk_req_page,
  output logic [3:0]             lk_rsp_valid,
  output logic [3:0][1:0]        lk_rsp_status,

  // page-table port
  output logic                   pt_valid,
  input  logic                   pt_ready,
  output logic [23:0]            pt_src_page,
  output logic [23:0]            pt_dst_page,
  output logic                   pt_fmt,

  // scheduler
  input  logic [23:0]            head_page,
  output logic                   head_busy,
  output logic                   free_available,
  output logic [4:0]             free_entry,
  input  logic                   alloc_valid,
  input  logic [23:0]            alloc_src,
  input  logic [23:0]            alloc_dst,
  input  logic                   alloc_fmt,
  input  logic [15:0]            alloc_birth,

  // page progress
  input  logic                   read_error_valid,
  input  logic [4:0]             read_error_entry,
  input  logic                   done_valid,
  input  logic [4:0]             done_entry,
  input  logic                   done_error,

  // retirement
  output logic                   retire_valid,
  output logic                   retire_failed,
  output logic [23:0]            retire_src,
  output logic [23:0]            retire_dst,
  output logic [15:0]            retire_birth,
  output logic [5:0]             entries_in_use
);

  localparam int PORTS   = 4;
  localparam int ENTRY_W = $clog2(ENTRIES);

  // Answer to a lookup for a page whose commit has issued or is issuing.
  localparam kvq_pkg::rsp_e BLOCKED_STATUS = kvq_pkg::RSP_RETRY;

  function automatic logic [ENTRIES-1:0] lowest (input logic [ENTRIES-1:0] request);
    logic [ENTRIES-1:0] grant;
    logic               found;
    grant = '0;
    found = 1'b0;
    for (int e = 0; e < ENTRIES; e++) begin
      grant[e] = request[e] && !found;
      found    = found || request[e];
    end
    return grant;
  endfunction

  function automatic logic [ENTRY_W-1:0] encode (input logic [ENTRIES-1:0] onehot);
    logic [ENTRY_W-1:0] index;
    index = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (onehot[e]) index = index | ENTRY_W'(e);
    end
    return index;
  endfunction

  // ENTRY SIGNALS
  logic [ENTRIES-1:0]              entry_alloc;
  logic [ENTRIES-1:0]              entry_read_error;
  logic [ENTRIES-1:0]              entry_done;
  logic [ENTRIES-1:0]              entry_free;
  logic [ENTRIES-1:0]              commit_issue;
  logic [ENTRIES-1:0]              lookup_block;
  logic [ENTRIES-1:0]              lookup_present;
  logic [ENTRIES-1:0]              in_flight;
  logic [ENTRIES-1:0]              commit_ready;
  logic [ENTRIES-1:0]              fail_ready;
  logic [ENTRIES-1:0][PORTS-1:0]   answer_hit;
  logic [ENTRIES-1:0][PORTS-1:0]   answer_retry;
  logic [ENTRIES-1:0][PORTS-1:0]   answer_blocked;
  logic [ENTRIES-1:0][PAGE_W-1:0]  entry_src;
  logic [ENTRIES-1:0][PAGE_W-1:0]  entry_dst;
  logic [ENTRIES-1:0]              entry_fmt;
  logic [ENTRIES-1:0][STAMP_W-1:0] entry_birth;

  // LOOKUP CAPTURE
  // One ready flop a port, so that each stands by its own pin.
  logic [PORTS-1:0]             ready_q;
  logic [PORTS-1:0]             capture_valid;
  logic [PORTS-1:0]             capture_op;
  logic [PORTS-1:0][PAGE_W-1:0] capture_page;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q       <= '0;
      capture_valid <= '0;
    end else begin
      ready_q       <= '1;
      capture_valid <= lk_req_valid & ready_q;
    end
  end

  always_ff @(posedge clk) begin
    capture_op   <= lk_req_op;
    capture_page <= lk_req_page;
  end

  assign lk_req_ready = ready_q;

  // ENTRIES
  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    kvq_tracker_entry #(.PORTS(PORTS)) u_entry (
      .clk            (clk),
      .rst_n          (rst_n),
      .alloc          (entry_alloc[e]),
      .alloc_src      (alloc_src),
      .alloc_dst      (alloc_dst),
      .alloc_fmt      (alloc_fmt),
      .alloc_birth    (alloc_birth),
      .read_error     (entry_read_error[e]),
      .done           (entry_done[e]),
      .done_error     (done_error),
      .commit_issue   (commit_issue[e]),
      .lookup_block   (lookup_block[e]),
      .free           (entry_free[e]),
      .capture_valid  (capture_valid),
      .capture_op     (capture_op),
      .capture_page   (capture_page),
      .lookup_present (lookup_present[e]),
      .answer_hit     (answer_hit[e]),
      .answer_retry   (answer_retry[e]),
      .answer_blocked (answer_blocked[e]),
      .in_flight      (in_flight[e]),
      .commit_ready   (commit_ready[e]),
      .fail_ready     (fail_ready[e]),
      .src            (entry_src[e]),
      .dst            (entry_dst[e]),
      .fmt            (entry_fmt[e]),
      .birth          (entry_birth[e])
    );

    assign entry_alloc[e]      = alloc_valid && free_entry == ENTRY_W'(e);
    assign entry_read_error[e] = read_error_valid && read_error_entry == ENTRY_W'(e);
    assign entry_done[e]       = done_valid && done_entry == ENTRY_W'(e);
  end

  // FREE ENTRY
  logic [ENTRIES-1:0] free_select;

  assign free_select    = lowest(~in_flight);
  assign free_available = |(~in_flight);
  assign free_entry     = encode(free_select);

  // COMMIT AND FAILED-PAGE SELECTION
  // Both act only while the page-table register is empty, so pt_ready reaches no lookup path and
  // no retirement data. A failed page goes first and shares the entry multiplexer with the commit.
  logic [ENTRIES-1:0] commit_select;
  logic [ENTRIES-1:0] fail_select;
  logic [ENTRIES-1:0] page_select;
  logic               fail_first;
  logic               commit_go;
  logic               fail_go;
  logic               commit_accept;
  logic               pt_valid_q;
  logic [ENTRY_W-1:0] pt_entry_q;
  logic [STAMP_W-1:0] pt_birth_q;
  logic [PAGE_W-1:0]  select_src;
  logic [PAGE_W-1:0]  select_dst;
  logic               select_fmt;
  logic [STAMP_W-1:0] select_birth;
  logic               accept_q;
  logic [ENTRY_W-1:0] accept_entry_q;

  // The priority pick among 32 entries is made a cycle ahead and registered, so that the issue
  // and the page-table multiplexer start from flops. The candidate is taken only if it is still
  // ready, which rechecks a count written at the end of the last compare.
  logic [ENTRIES-1:0] commit_candidate_q;
  logic [ENTRIES-1:0] fail_candidate_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_candidate_q <= '0;
      fail_candidate_q   <= '0;
    end else begin
      commit_candidate_q <= lowest(commit_ready);
      fail_candidate_q   <= lowest(fail_ready);
    end
  end

  assign commit_select = commit_candidate_q & commit_ready;
  assign fail_select   = fail_candidate_q & fail_ready;
  assign fail_first    = (|fail_select) && !pt_valid_q && !accept_q;
  assign page_select   = fail_first ? fail_select : commit_select;

  always_comb begin
    select_src   = '0;
    select_dst   = '0;
    select_fmt   = 1'b0;
    select_birth = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      select_src   = select_src   | (entry_src[e]   & {PAGE_W{page_select[e]}});
      select_dst   = select_dst   | (entry_dst[e]   & {PAGE_W{page_select[e]}});
      select_fmt   = select_fmt   | (entry_fmt[e]   & page_select[e]);
      select_birth = select_birth | (entry_birth[e] & {STAMP_W{page_select[e]}});
    end
  end

  // COMMIT ISSUE
  // The entry whose commit issues in this cycle counts no lookup in compare.
  assign commit_go     = (|commit_select) && !pt_valid_q && !(|fail_ready);
  assign commit_issue  = commit_select & {ENTRIES{commit_go}};
  assign lookup_block  = commit_issue;
  assign commit_accept = pt_valid_q && pt_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pt_valid_q <= 1'b0;
    end else if (commit_go) begin
      pt_valid_q <= 1'b1;
    end else if (pt_ready) begin
      pt_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (commit_go) begin
      pt_src_page <= select_src;
      pt_dst_page <= select_dst;
      pt_fmt      <= select_fmt;
      pt_birth_q  <= select_birth;
      pt_entry_q  <= encode(commit_select);
    end
  end

  assign pt_valid = pt_valid_q;

  // FAILED PAGES
  // A failed page is held while a lookup for it is in compare, because that lookup is counted.
  assign fail_go = fail_first && !(|(fail_select & lookup_present));

  // RETIREMENT
  // An accepted commit frees its entry one cycle later, so pt_ready, which arrives late from the
  // pin, drives only the page-table register and this flop. The entry stays issued meanwhile, and
  // no failed page retires in that cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accept_q <= 1'b0;
    end else begin
      accept_q <= commit_accept;
    end
  end

  always_ff @(posedge clk) begin
    accept_entry_q <= pt_entry_q;
  end

  for (genvar e = 0; e < ENTRIES; e++) begin : g_free
    assign entry_free[e] = (accept_q && accept_entry_q == ENTRY_W'(e)) || (fail_go && fail_select[e]);
  end

  assign retire_valid  = accept_q || fail_go;
  assign retire_failed = fail_go;
  assign retire_src    = fail_go ? select_src   : pt_src_page;
  assign retire_dst    = fail_go ? select_dst   : pt_dst_page;
  assign retire_birth  = fail_go ? select_birth : pt_birth_q;

  logic [5:0] in_use_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_use_q <= '0;
    end else begin
      in_use_q <= in_use_q + 6'(alloc_valid) - 6'(retire_valid);
    end
  end

  assign entries_in_use = in_use_q;

  // HEAD BUSY
  // An allocation in the same cycle counts, since its entry holds the page from the next cycle.
  logic [ENTRIES-1:0] head_match;
  logic               head_busy_q;

  for (genvar e = 0; e < ENTRIES; e++) begin : g_head
    assign head_match[e] = in_flight[e] && entry_src[e] == head_page;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_busy_q <= 1'b0;
    end else begin
      head_busy_q <= (|head_match) || (alloc_valid && alloc_src == head_page);
    end
  end

  assign head_busy = head_busy_q;

  // ANSWERS
  // compare result, resolve, output register
  logic [PORTS-1:0]      port_hit;
  logic [PORTS-1:0]      port_retry;
  logic [PORTS-1:0]      port_blocked;
  logic [PORTS-1:0]      compare_valid;
  logic [PORTS-1:0]      compare_hit;
  logic [PORTS-1:0]      compare_retry;
  logic [PORTS-1:0]      compare_blocked;
  logic [PORTS-1:0]      resolve_valid;
  logic [PORTS-1:0][1:0] resolve_status;

  always_comb begin
    port_hit     = '0;
    port_retry   = '0;
    port_blocked = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      port_hit     = port_hit     | answer_hit[e];
      port_retry   = port_retry   | answer_retry[e];
      port_blocked = port_blocked | answer_blocked[e];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare_valid <= '0;
      resolve_valid <= '0;
      lk_rsp_valid  <= '0;
    end else begin
      compare_valid <= capture_valid;
      resolve_valid <= compare_valid;
      lk_rsp_valid  <= resolve_valid;
    end
  end

  always_ff @(posedge clk) begin
    compare_hit     <= port_hit;
    compare_retry   <= port_retry;
    compare_blocked <= port_blocked;
    for (int p = 0; p < PORTS; p++) begin
      if (compare_hit[p]) begin
        resolve_status[p] <= RSP_HIT;
      end else if (compare_retry[p]) begin
        resolve_status[p] <= RSP_RETRY;
      end else if (compare_blocked[p]) begin
        resolve_status[p] <= BLOCKED_STATUS;
      end else begin
        resolve_status[p] <= RSP_MISS;
      end
    end
    lk_rsp_status <= resolve_status;
  end

endmodule
