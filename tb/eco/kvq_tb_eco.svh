  // ECO RUNS
  localparam logic [1:0] STATUS_MISS  = 2'd0;
  localparam logic [1:0] STATUS_HIT   = 2'd1;
  localparam logic [1:0] STATUS_RETRY = 2'd2;

  localparam logic [7:0] SCALE_ONE     = 8'h38;   // 1.0
  localparam logic [7:0] SCALE_SIXTEEN = 8'h58;   // 16.0, so the new INT2 scale saturates at 448

  localparam int unsigned ECO_PAGES = 15;
  localparam int unsigned HOLD_LONG = 1000;         // a hit that only a directed release ends

  // ANSWERS BY ACCEPTING EDGE
  bit         eco_watch;
  logic [1:0] eco_status [4][longint unsigned];

  always @(posedge clk) begin
    if (eco_watch) begin
      for (int port = 0; port < 4; port++) begin
        if (lk_rsp_valid[port]) eco_status[port][cycle - 4] = lk_rsp_status[port];
      end
    end
  end

  function automatic string status_name(input logic [1:0] status);
    case (status)
      STATUS_MISS:  return "miss";
      STATUS_HIT:   return "hit";
      STATUS_RETRY: return "retry";
      default:      return "invalid";
    endcase
  endfunction

  // answer to a lookup for a page whose commit has issued
  function automatic logic [1:0] blocked_status();
    return eco_ctrl ? STATUS_MISS : STATUS_RETRY;
  endfunction

  task automatic expect_answer(input string label, input int port, input longint unsigned accepted,
                               input logic [1:0] expected);
    if (!eco_status[port].exists(accepted))
      fail($sformatf("%s: no answer on lk%0d for the request accepted at edge %0d", label, port, accepted));
    else if (eco_status[port][accepted] != expected)
      fail($sformatf("%s: lk%0d answered %s to the request accepted at edge %0d, expected %s", label, port,
                     status_name(eco_status[port][accepted]), accepted, status_name(expected)));
  endtask

  // RUN: ECO RESIDUAL
  // Channels 4k and 4k+1 have old scale 1.0 and a -128 at token 1, so R is 512 and u equals x. Their tokens
  // are chosen against the halved residual of INT2 pages: pairs that leave an odd negative residual and then
  // sit on the code boundary, where rounding the halved residual towards zero would give code 1 and not 0.
  // Token 0 is 64 after a page that ends on -64. Channels 4k+2 and 4k+3 have old scale 16.0, where INT2
  // saturates, and alternate 60 and 7 of either sign, so that every 60 clamps the residual and the 7 after
  // it codes differently unless the clamp comes before the halving.
  function automatic void fill_eco_source(input int unsigned source, input int unsigned serial);
    longint unsigned base;
    base = frame_base(source);
    for (int c = 0; c < 128; c++) begin
      int values [32];
      if (c % 4 < 2) begin
        int carried;
        values[0] = 64;
        values[1] = -128;
        carried   = -16;
        for (int pair = 0; pair < 14; pair++) begin
          int half;
          half = (7 * c + 5 * pair + int'(serial)) % 32;
          values[2 + 2 * pair] = -(2 * half + 1) - carried;
          values[3 + 2 * pair] = 64 + half;
          carried = 31;
        end
        values[30] = -30;
        values[31] = -64;
        write_byte(base + 4096 + c, SCALE_ONE);
      end else begin
        for (int t = 0; t < 32; t++) begin
          int magnitude;
          magnitude = (t % 2 == 0) ? 60 : 7;
          values[t] = ((t / 2 + c / 4 + c % 2) % 2 == 0) ? magnitude : -magnitude;
        end
        write_byte(base + 4096 + c, SCALE_SIXTEEN);
      end
      for (int t = 0; t < 32; t++) write_byte(base + 128 * t + c, 8'(values[t]));
    end
  endfunction

  function automatic int code_of(input int v, input int qmax);
    int code;
    code = (v + 64) >>> 7;
    if (code > qmax) code = qmax;
    if (code < -qmax) code = -qmax;
    return code;
  endfunction

  // CASES REACHED
  // Each count is of tokens where the named rule decides the code, computed from the page in memory.
  int unsigned odd_cases;
  int unsigned clamp_cases;
  int unsigned int4_cases;
  int unsigned first_token_cases;
  int          last_residual [ECO_PAGES][128];

  function automatic void count_cases(input int unsigned index, input int unsigned source);
    longint unsigned base;
    bit              int2;
    int              qmax;
    base = frame_base(source);
    int2 = pages[source].format == 1;
    qmax = int2 ? 1 : 7;
    for (int c = 0; c < 128; c++) begin
      logic [7:0]  old_scale;
      logic [7:0]  scale;
      int unsigned amax;
      int unsigned step_inverse;
      int          residual;
      int          raw;
      old_scale = byte_at(base + 4096 + c);
      amax      = 0;
      for (int t = 0; t < 32; t++) begin
        int x;
        x = int'($signed(byte_at(base + 128 * t + c)));
        if ((x < 0 ? -x : x) > amax) amax = x < 0 ? -x : x;
      end
      scale        = kvq_ref_pkg::new_scale(old_scale, amax, int2);
      step_inverse = kvq_ref_pkg::reciprocal(old_scale, scale);
      residual     = 0;
      raw          = 0;
      for (int t = 0; t < 32; t++) begin
        int u;
        int carried;
        int code;
        u = int'((longint'($signed(byte_at(base + 128 * t + c))) * longint'(step_inverse) + 256) >>> 9);
        carried = (t == 0) ? 0 : (int2 ? residual >>> 1 : residual);
        if (t == 0 && index >= 4) begin
          int previous;
          previous = int2 ? last_residual[index - 4][c] >>> 1 : last_residual[index - 4][c];
          if (code_of(u + previous, qmax) != code_of(u, qmax)) first_token_cases++;
        end
        if (t > 0 && int2) begin
          if (residual < 0 && residual % 2 != 0 && code_of(u + carried, qmax) != code_of(u + residual / 2, qmax))
            odd_cases++;
          if (raw != residual && code_of(u + carried, qmax) != code_of(u + (raw >>> 1), qmax)) clamp_cases++;
        end
        if (t > 0 && !int2 && code_of(u + residual, qmax) != code_of(u + (residual >>> 1), qmax)) int4_cases++;
        code     = code_of(u + carried, qmax);
        raw      = u + carried - 128 * code;
        residual = raw > 63 ? 63 : (raw < -64 ? -64 : raw);
      end
      last_residual[index][c] = residual;
    end
  endfunction

  // Pages go to the lanes in rotation, so page k follows page k - 4 in its lane. Two INT2 pages and one INT4
  // page repeat, so every lane meets both formats one after the other.
  task automatic run_eco_residual();
    int unsigned   sources [$];
    ahb_response_e response;
    int unsigned   cycles;
    set_ages(16'h0100, 16'h0010, 16'h0080);
    for (int index = 0; index < ECO_PAGES; index++) begin
      int unsigned source;
      source = next_source();
      push_page(source, (index % 3 == 2) ? 16'h00C0 : 16'h0000, KIND_RANDOM, 1'b0, 1, response, cycles);
      fill_eco_source(source, index);
      sources.push_back(source);
    end
    write_register(CONTROL, 32'h1);
    drain(30000);
    expect_quiet(ECO_PAGES);

    odd_cases         = 0;
    clamp_cases       = 0;
    int4_cases        = 0;
    first_token_cases = 0;
    foreach (sources[index]) begin
      if (pages[sources[index]].format != ((index % 3 == 2) ? 0 : 1))
        fail($sformatf("page %0d (%06h) committed in the wrong format", index, sources[index]));
      count_cases(index, sources[index]);
    end
    $display("eco_residual coverage: %0d odd negative residuals, %0d clamped residuals, %0d INT4 tokens kept whole, %0d first tokens",
             odd_cases, clamp_cases, int4_cases, first_token_cases);
    if (odd_cases == 0 || clamp_cases == 0 || int4_cases == 0 || first_token_cases == 0)
      fail("the eco_residual run missed one of its directed cases");
  endtask

  // RUN: ECO TRACKER
  // Each case holds the last B response of one INT4 page until release_edge, which fixes the edge at which
  // its commit would be offered: release_edge + commit_delay, measured on a first page without lookups.
  longint unsigned commit_delay;

  task automatic held_page(input int write_fault, output int unsigned source);
    release_edge = 64'hFFFF_FFFF_FFFF;
    push_held(0, source);
    if (write_fault >= 0) begin
      pages[source].write_fault_burst    = write_fault;
      pages[source].write_fault_response = 2'b10;
    end
    wait_active(source);
    repeat (8) @(posedge clk);
  endtask

  task automatic wait_offer(input int unsigned source);
    longint unsigned deadline;
    deadline = cycle + 4000;
    while (pages[source].offer_edge == 0) begin
      if (cycle > deadline) fail($sformatf("commit of page %06h never offered", source));
      @(posedge clk);
    end
  endtask

  // A lookup on lk0 whose compare falls OFFSET edges after the offer edge minus one: -2 is in compare while
  // the commit would issue, -1 arrives in the issuing cycle, 0 one cycle later. Under back-pressure pt_ready
  // stays low for 24 edges of the offer, and lk2 and lk3 look the page up meanwhile.
  task automatic commit_case(input int offset, input bit backpressure);
    int unsigned     source;
    longint unsigned nominal;
    longint unsigned lookup_edge;
    longint unsigned release_at;
    longint unsigned during [2];
    string           label;
    label = $sformatf("lookup at offset %0d", offset);
    if (backpressure) label = {label, " under back-pressure"};
    pt_hold      = backpressure;
    pt_hold_page = 24'hFFFFFF;
    held_page(-1, source);
    pt_hold_page = source;
    release_edge = cycle + 4;
    nominal      = release_edge + commit_delay;
    lookup_edge  = longint'(nominal) + longint'(offset);
    release_at   = nominal + 40;
    command(0, lookup_edge, 1'b0, source, HOLD_LONG);
    command(0, release_at, 1'b1, source, 0);
    wait_offer(source);
    if (backpressure) begin
      during[0] = cycle + 3;
      during[1] = cycle + 9;
      command(2, during[0], 1'b0, source, 0);
      command(3, during[1], 1'b0, source, 0);
      repeat (24) @(posedge clk);
      pt_hold = 1'b0;
    end
    drain(8000);

    if (offset == -2 && eco_ctrl) begin
      expect_answer(label, 0, lookup_edge, STATUS_HIT);
      expect_answer(label, 0, release_at, STATUS_HIT);
      if (pages[source].offer_edge <= release_at + 1)
        fail($sformatf("%s: commit offered at edge %0d, before the release at %0d was compared", label,
                       pages[source].offer_edge, release_at));
    end else begin
      expect_answer(label, 0, lookup_edge, offset == -2 ? STATUS_RETRY : blocked_status());
      if (pages[source].offer_edge != nominal)
        fail($sformatf("%s: commit offered at edge %0d, expected %0d", label, pages[source].offer_edge, nominal));
    end
    if (backpressure) begin
      expect_answer(label, 2, during[0], blocked_status());
      expect_answer(label, 3, during[1], blocked_status());
    end
    $display("eco_tracker %s: lk0 %s, offer at edge %0d (%0d without the lookup)", label,
             status_name(eco_status[0][lookup_edge]), pages[source].offer_edge, nominal);
  endtask

  // commit_race with the hold taken out: the lookup on lk1 is captured as the page is done and is in compare
  // as its commit would issue. It must be counted and the commit must wait for the release.
  task automatic case_commit_race();
    int unsigned     source;
    longint unsigned nominal;
    longint unsigned lookup_edge;
    longint unsigned release_at;
    held_page(-1, source);
    release_edge = cycle + 4;
    nominal      = release_edge + commit_delay;
    lookup_edge  = nominal - 2;
    release_at   = nominal + 60;
    command(1, lookup_edge, 1'b0, source, HOLD_LONG);
    command(1, release_at, 1'b1, source, 0);
    drain(8000);
    expect_answer("commit_race", 1, lookup_edge, eco_ctrl ? STATUS_HIT : STATUS_RETRY);
    if (eco_ctrl) begin
      expect_answer("commit_race", 1, release_at, STATUS_HIT);
      if (pages[source].offer_edge <= release_at + 1)
        fail($sformatf("commit_race: commit offered at edge %0d with the lookup counted until edge %0d",
                       pages[source].offer_edge, release_at + 1));
    end
    $display("eco_tracker commit_race: lk1 %s, offer at edge %0d (%0d without the lookup)",
             status_name(eco_status[1][lookup_edge]), pages[source].offer_edge, nominal);
  endtask

  // issued_lookup with lookups counted on an issued commit: the lookup on lk1 is captured at the edge that
  // raises pt_valid, with pt_ready low. It must not be counted, and the commit is then taken.
  task automatic case_issued_lookup();
    int unsigned     source;
    longint unsigned lookup_edge;
    pt_hold      = 1'b1;
    pt_hold_page = 24'hFFFFFF;
    held_page(-1, source);
    pt_hold_page = source;
    release_edge = cycle + 4;
    lookup_edge  = release_edge + commit_delay - 1;
    command(1, lookup_edge, 1'b0, source, HOLD_LONG);
    wait_offer(source);
    repeat (12) @(posedge clk);
    if (held[1] != 0) fail($sformatf("issued_lookup: lk1 holds a hit on page %06h under its offered commit", source));
    pt_hold = 1'b0;
    drain(8000);
    expect_answer("issued_lookup", 1, lookup_edge, blocked_status());
    $display("eco_tracker issued_lookup: lk1 %s", status_name(eco_status[1][lookup_edge]));
  endtask

  // retire_race with the failed-page hold taken out: the last B answers SLVERR, and the lookup on lk1 is in
  // compare as the failed page would retire. It must be counted, the page must stay in the tracker (STATUS
  // reads one entry) and retire only after the release.
  task automatic case_retire_race();
    int unsigned     source;
    longint unsigned lookup_edge;
    longint unsigned release_at;
    logic [31:0]     value;
    write_register(ERR_STATUS, 32'h3);
    held_page(33, source);
    release_edge = cycle + 4;
    lookup_edge  = release_edge + commit_delay - 2;
    release_at   = lookup_edge + 400;
    command(1, lookup_edge, 1'b0, source, HOLD_LONG);
    command(1, release_at, 1'b1, source, 0);
    while (cycle < lookup_edge + 40) @(posedge clk);
    read_register(STATUS, value);
    if (value[5:0] != 6'd1 || cycle >= release_at)
      fail($sformatf("retire_race: STATUS reads %08h at edge %0d with a counted lookup until edge %0d", value, cycle,
                     release_at));
    drain(8000);
    expect_answer("retire_race", 1, lookup_edge, STATUS_HIT);
    expect_answer("retire_race", 1, release_at, STATUS_HIT);
    expect_register(ERR_STATUS, 32'h1);
    write_register(ERR_STATUS, 32'h1);
    $display("eco_tracker retire_race: lk1 %s, release %s", status_name(eco_status[1][lookup_edge]),
             status_name(eco_status[1][release_at]));
  endtask

  // Reuse under a reader, with the page-table client's record of readers taken out. At the ports: lk1 misses
  // before the push, lk0 hits and releases, the commit is offered with pt_ready low, and lk1 looks the page up
  // again while the commit waits. The client must keep the source frame for each reader that a miss sends
  // to the old mapping, which the macro's ports cannot show.
  task automatic case_reuse();
    int unsigned     source;
    int unsigned     upcoming;
    longint unsigned early;
    longint unsigned counted;
    longint unsigned late;
    upcoming = 24'(source_base + (page_serial + 1) * 37);
    early    = cycle + 4;
    command(1, early, 1'b0, upcoming, 0);
    repeat (12) @(posedge clk);
    pt_hold      = 1'b1;
    pt_hold_page = upcoming;
    held_page(-1, source);
    if (source != upcoming) fail($sformatf("reuse: pushed page %06h, not %06h", source, upcoming));
    counted = cycle + 4;
    command(0, counted, 1'b0, source, HOLD_LONG);
    command(0, counted + 20, 1'b1, source, 0);
    repeat (40) @(posedge clk);
    release_edge = cycle;
    wait_offer(source);
    late = cycle + 3;
    command(1, late, 1'b0, source, HOLD_LONG);
    repeat (16) @(posedge clk);
    pt_hold = 1'b0;
    drain(8000);
    expect_answer("reuse", 1, early, STATUS_MISS);
    expect_answer("reuse", 0, counted, STATUS_HIT);
    expect_answer("reuse", 0, counted + 20, STATUS_HIT);
    expect_answer("reuse", 1, late, blocked_status());
    $display("eco_tracker reuse: lk1 %s before the push, lk0 %s and release %s, lk1 %s under the offer",
             status_name(eco_status[1][early]), status_name(eco_status[0][counted]),
             status_name(eco_status[0][counted + 20]), status_name(eco_status[1][late]));
  endtask

  task automatic run_eco_tracker();
    int unsigned source;
    set_ages(16'h0100, 16'h0010, 16'h8000);
    write_register(CONTROL, 32'h1);
    eco_watch          = 1'b1;
    hold_last_response = 1'b1;

    held_page(-1, source);
    release_edge = cycle + 4;
    drain(8000);
    commit_delay = pages[source].offer_edge - release_edge;

    for (int pressure = 0; pressure < 2; pressure++) begin
      for (int offset = -2; offset <= 0; offset++) commit_case(offset, pressure == 1);
    end
    case_commit_race();
    case_issued_lookup();
    case_retire_race();
    case_reuse();

    hold_last_response = 1'b0;
    eco_watch          = 1'b0;
    expect_quiet(committed_pages());
  endtask
