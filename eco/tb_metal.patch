--- /dev/null
+++ b/tb/eco/kvq_tb_metal.svh
@@ -0,0 +1,551 @@
+  // THIRD REVISION
+  // IRQ_ENABLE[1] as the interface note gives it (doc/interface.rst, "Third revision: IRQ_ENABLE[1]"). With
+  // +metal a run goes on with the cases of its kind, and each metal_ run holds one group of them alone.
+  localparam int unsigned IRQ_EDGES     = 3;      // core interrupt register to ahb_irq
+  localparam int unsigned FABRIC_EDGES  = 2;      // hrst_n pin to the synchronized release
+  localparam int unsigned PHASE_EDGES   = 111;    // hclk edges until both clocks repeat their phase
+  localparam int unsigned PHASE_CYCLES  = 250;    // the same in clk edges
+  localparam int unsigned FAULT_BURST   = 33;     // last B response of an INT4 page
+  localparam int unsigned FAILURE_EDGES = 4000;
+  localparam int unsigned SETTLE_EDGES  = 12;
+  localparam int          SWEEP_START   = -3;
+
+  // HCLK EDGES AND AHB_IRQ
+  longint unsigned hclk_count      = 0;
+  longint unsigned clk_edge_ps     = 0;
+  longint unsigned hclk_edge_ps    = 0;
+  longint unsigned hclk_phase_ps   = 0;   // last clk edge to last hclk edge
+  longint unsigned irq_edge        = 0;   // hclk edge of the last change of ahb_irq
+  int unsigned     irq_changes     = 0;
+  longint unsigned ready_fall_ps   = 0;
+  longint unsigned ready_fall_hclk = 0;
+
+  // $realtime goes through a variable: in an expression the simulator takes it in whole ns.
+  function automatic longint unsigned now_ps();
+    real now;
+    now = $realtime;
+    return longint'(now * 1000.0);
+  endfunction
+
+  always @(posedge clk) clk_edge_ps = now_ps();
+
+  always @(posedge hclk) begin
+    hclk_count++;
+    hclk_edge_ps  = now_ps();
+    hclk_phase_ps = hclk_edge_ps - clk_edge_ps;
+  end
+
+  always @(ahb_irq) begin
+    if (metal && now_ps() != hclk_edge_ps)
+      fail($sformatf("ahb_irq changed to %b %0d ps after an hclk edge", ahb_irq, now_ps() - hclk_edge_ps));
+    irq_edge = hclk_count;
+    irq_changes++;
+  end
+
+  // The lookup ports are ready only outside the core domain's reset, so lk0_req_ready falls at the core
+  // domain's first edge in reset.
+  always @(negedge lk_req_ready[0]) begin
+    ready_fall_ps   = now_ps();
+    ready_fall_hclk = hclk_count;
+  end
+
+  // ANCHORS
+  // Cases that are compared start at hclk edges of one phase against clk, so that they cross between the
+  // clocks alike. The first anchor of a run sets that phase.
+  longint unsigned anchor_phase_ps = 0;
+  longint unsigned anchor_hclk     = 0;
+  longint unsigned anchor_cycle    = 0;
+
+  task automatic anchor();
+    longint unsigned limit;
+    limit = hclk_count + 2 * PHASE_EDGES;
+    forever begin
+      @(posedge hclk);
+      #0.05;
+      if (anchor_phase_ps == 0) anchor_phase_ps = hclk_phase_ps;
+      if (hclk_phase_ps == anchor_phase_ps) break;
+      if (hclk_count > limit)
+        fail($sformatf("no hclk edge %0d ps after a clk edge in %0d edges", anchor_phase_ps, 2 * PHASE_EDGES));
+    end
+    anchor_hclk  = hclk_count;
+    anchor_cycle = cycle;
+  endtask
+
+  // Write driven at once
+  task automatic write_now(input logic [11:0] address, input logic [31:0] data, output longint unsigned done);
+    ahb_response_e response;
+    logic [31:0]   unused;
+    u_ahb.access(1'b1, address, data, 3'd2, 1'b1, response, unused);
+    if (response != AHB_OKAY) fail($sformatf("write of %08h to %03h answered %s", data, address, response.name()));
+    note_write(address, data);
+    done = hclk_count;
+  endtask
+
+  // AHB_IRQ CHECKS
+  // Change edge from the anchor
+  task automatic wait_irq(input string label, input logic level, input int unsigned limit,
+                          output longint unsigned edges);
+    longint unsigned deadline;
+    deadline = hclk_count + limit;
+    while (ahb_irq !== level) begin
+      if (hclk_count > deadline) fail($sformatf("%s: ahb_irq still %b after %0d hclk edges", label, ahb_irq, limit));
+      @(posedge hclk);
+      #0.05;
+    end
+    edges = irq_edge - anchor_hclk;
+  endtask
+
+  // Level held since CHANGES
+  task automatic expect_irq_held(input string label, input logic level, input int unsigned changes);
+    for (int pass = 0; pass < 2; pass++) begin
+      if (ahb_irq !== level || irq_changes != changes)
+        fail($sformatf("%s: ahb_irq is %b after %0d changes, expected %b throughout", label, ahb_irq,
+                       irq_changes - changes, level));
+      repeat (SETTLE_EDGES) @(posedge hclk);
+      #0.05;
+    end
+  endtask
+
+  // A write at an anchor that turns ahb_irq to LEVEL. The core takes it after the address phase at
+  // anchor + 1 and before the data phase ends, so the change falls from IRQ_EDGES after the address phase to
+  // IRQ_EDGES after the data phase.
+  task automatic irq_write(input string label, input logic [11:0] address, input logic [31:0] data,
+                           input logic level, output longint unsigned edges);
+    longint unsigned done;
+    int unsigned     changes;
+    if (ahb_irq === level) fail($sformatf("%s: ahb_irq is already %b", label, level));
+    anchor();
+    changes = irq_changes;
+    write_now(address, data, done);
+    wait_irq(label, level, 4 * SETTLE_EDGES, edges);
+    if (edges < 1 + IRQ_EDGES || anchor_hclk + edges > done + IRQ_EDGES)
+      fail($sformatf("%s: ahb_irq %s at hclk edge %0d of the write, outside %0d to %0d", label,
+                     level ? "rose" : "fell", edges, 1 + IRQ_EDGES, done - anchor_hclk + IRQ_EDGES));
+    expect_irq_held(label, level, changes + 1);
+  endtask
+
+  // FAILED PAGES
+  task automatic failed_page();
+    logic [31:0] low;
+    logic [31:0] high;
+    error_page(10, -1, 2'b10, low, high);
+    drain(20000);
+  endtask
+
+  // A page whose last B answers SLVERR, released OFFSET clk edges after an anchor, where ahb_irq must rise.
+  // The release is set one phase period ahead of that anchor, so OFFSET may be negative. IRQ_ENABLE is
+  // written with DATA at the anchor unless DATA is all ones.
+  task automatic held_failed_page(input int offset, input logic [31:0] data, output longint unsigned edges);
+    int unsigned     source;
+    longint unsigned done;
+    longint unsigned first;
+    int unsigned     changes;
+    held_page(FAULT_BURST, source);
+    anchor();
+    first        = anchor_cycle;
+    release_edge = longint'(first + PHASE_CYCLES) + longint'(offset);
+    anchor();
+    if (anchor_cycle != first + PHASE_CYCLES)
+      fail($sformatf("anchors %0d clk edges apart, not %0d", anchor_cycle - first, PHASE_CYCLES));
+    changes = irq_changes;
+    if (data != 32'hFFFF_FFFF) write_now(IRQ_ENABLE, data, done);
+    wait_irq($sformatf("failure at offset %0d", offset), 1'b1, FAILURE_EDGES, edges);
+    if (irq_changes != changes + 1) fail($sformatf("ahb_irq changed %0d times as it rose", irq_changes - changes));
+    drain(8000);
+    if (pages[source].state != PAGE_RETIRED)
+      fail($sformatf("held failed page %06h ends %s", source, pages[source].state.name()));
+  endtask
+
+  // Memory without gaps, no lookups, INT4 pages
+  task automatic quiet_traffic();
+    pool_auto          = 1'b0;
+    lookup_permille    = 0;
+    hold_last_response = 1'b0;
+    release_edge       = 0;
+    ar_ready_permille  = 1000;
+    r_valid_permille   = 1000;
+    aw_ready_permille  = 1000;
+    w_ready_permille   = 1000;
+    b_valid_permille   = 1000;
+    pt_ready_permille  = 1000;
+    pt_hold            = 1'b0;
+    r_latency          = 2;
+    scale_gap          = 0;
+    repeat (40) @(posedge clk);
+    set_ages(16'h0100, 16'h0010, 16'h8000);
+    write_register(CONTROL, 32'h1);
+  endtask
+
+  // Error flags and enables
+  task automatic irq_state(input logic [31:0] enable, input logic [1:0] flags);
+    write_register(ERR_STATUS, 32'h3);
+    write_register(IRQ_ENABLE, 32'h0);
+    if (flags[1]) begin
+      failed_page();
+      failed_page();
+      if (!flags[0]) write_register(ERR_STATUS, 32'h1);
+    end else if (flags[0]) begin
+      failed_page();
+    end
+    expect_register(ERR_STATUS, 32'(flags));
+    write_register(IRQ_ENABLE, enable);
+    repeat (2 * SETTLE_EDGES) @(posedge hclk);
+    if (ahb_irq !== |(flags & enable[1:0]))
+      fail($sformatf("ahb_irq is %b with IRQ_ENABLE %0d and ERR_STATUS %0d", ahb_irq, enable, flags));
+  endtask
+
+  // CASES: REGISTER
+  task automatic metal_registers();
+    logic [31:0] values [10];
+    int unsigned changes;
+    expect_register(IRQ_ENABLE, 32'h0);
+    expect_register(ERR_STATUS, 32'h0);
+    changes = irq_changes;
+    values  = '{32'h2, 32'h1, 32'h3, 32'h0, 32'hFFFF_FFFE, 32'hFFFF_FFFD, 32'hFFFF_FFFC, 32'hFFFF_FFFF, 32'h8000_0002,
+                32'h0};
+    foreach (values[index]) begin
+      write_register(IRQ_ENABLE, values[index]);
+      expect_register(IRQ_ENABLE, values[index] & 32'h3);
+      expect_model_registers();
+    end
+    expect_irq_held("IRQ_ENABLE writes without an error flag", 1'b0, changes);
+    expect_quiet(committed_pages() - committed_before_reset());
+  endtask
+
+  // CASES: ERROR FLAGS
+  task automatic metal_errors();
+    longint unsigned rise [2];
+    longint unsigned fall [2];
+    longint unsigned clear [2];
+    longint unsigned failed [2];
+    int unsigned     changes;
+    quiet_traffic();
+
+    // Both bits enabled, bit 0 cleared
+    irq_state(32'h3, 2'b00);
+    failed_page();
+    expect_register(ERR_STATUS, 32'h1);
+    expect_irq(1'b1);
+    changes = irq_changes;
+    failed_page();
+    expect_register(ERR_STATUS, 32'h3);
+    write_register(ERR_STATUS, 32'h1);
+    expect_register(ERR_STATUS, 32'h2);
+    expect_irq_held("ERR_STATUS[0] cleared with IRQ_ENABLE 3", 1'b1, changes);
+
+    // Bit 1 enabled, bit 0 cleared
+    irq_state(32'h2, 2'b00);
+    changes = irq_changes;
+    failed_page();
+    expect_register(ERR_STATUS, 32'h1);
+    expect_irq_held("a logged failure with IRQ_ENABLE 2", 1'b0, changes);
+    failed_page();
+    expect_register(ERR_STATUS, 32'h3);
+    expect_irq(1'b1);
+    changes = irq_changes;
+    write_register(ERR_STATUS, 32'h1);
+    expect_register(ERR_STATUS, 32'h2);
+    expect_irq_held("ERR_STATUS[0] cleared with IRQ_ENABLE 2", 1'b1, changes);
+
+    // Bit 1 cleared beside bit 0
+    failed_page();
+    expect_register(ERR_STATUS, 32'h3);
+    expect_irq(1'b1);
+    irq_write("ERR_STATUS[1] cleared with IRQ_ENABLE 2", ERR_STATUS, 32'h2, 1'b0, clear[1]);
+    expect_register(ERR_STATUS, 32'h1);
+
+    // Bit 0 enabled, then bit 1
+    irq_state(32'h1, 2'b00);
+    failed_page();
+    expect_irq(1'b1);
+    changes = irq_changes;
+    failed_page();
+    expect_register(ERR_STATUS, 32'h3);
+    expect_irq_held("a second failure with IRQ_ENABLE 1", 1'b1, changes);
+    irq_write("ERR_STATUS[0] cleared with IRQ_ENABLE 1", ERR_STATUS, 32'h1, 1'b0, clear[0]);
+    expect_register(ERR_STATUS, 32'h2);
+    irq_write("IRQ_ENABLE[1] set with ERR_STATUS 2", IRQ_ENABLE, 32'h2, 1'b1, rise[1]);
+    irq_write("IRQ_ENABLE[1] cleared with ERR_STATUS 2", IRQ_ENABLE, 32'h0, 1'b0, fall[1]);
+    expect_model_registers();
+
+    // Same changes through bit 0
+    irq_state(32'h0, 2'b01);
+    irq_write("IRQ_ENABLE[0] set with ERR_STATUS 1", IRQ_ENABLE, 32'h1, 1'b1, rise[0]);
+    irq_write("IRQ_ENABLE[0] cleared with ERR_STATUS 1", IRQ_ENABLE, 32'h0, 1'b0, fall[0]);
+    irq_state(32'h1, 2'b01);
+    irq_write("ERR_STATUS[0] cleared with IRQ_ENABLE 1", ERR_STATUS, 32'h1, 1'b0, clear[0]);
+
+    // Failures setting either bit
+    hold_last_response = 1'b1;
+    irq_state(32'h2, 2'b01);
+    held_failed_page(8, 32'hFFFF_FFFF, failed[1]);
+    expect_register(ERR_STATUS, 32'h3);
+    irq_state(32'h1, 2'b00);
+    held_failed_page(8, 32'hFFFF_FFFF, failed[0]);
+    expect_register(ERR_STATUS, 32'h1);
+    hold_last_response = 1'b0;
+
+    // Latency against bit 0
+    $display("metal_errors: hclk edges from the anchor to ahb_irq through bit 1 and bit 0: enable %0d %0d, disable %0d %0d, clear %0d %0d, failure %0d %0d",
+             rise[1], rise[0], fall[1], fall[0], clear[1], clear[0], failed[1], failed[0]);
+    if (rise[1] != rise[0] || fall[1] != fall[0] || clear[1] != clear[0] || failed[1] != failed[0])
+      fail("a change through IRQ_ENABLE[1] or ERR_STATUS[1] reached ahb_irq in other hclk edges than through bit 0");
+    write_register(ERR_STATUS, 32'h3);
+    write_register(IRQ_ENABLE, 32'h0);
+    expect_irq(1'b0);
+    expect_quiet(committed_pages() - committed_before_reset());
+  endtask
+
+  // CASES: IRQ_ENABLE WRITE AND FAILURE IN ONE CLK CYCLE
+  // The write of IRQ_ENABLE[1] at an anchor takes effect at a fixed clk edge W, and a failure released at
+  // offset k sets ERR_STATUS[1] at F(k), k plus a fixed delay. ahb_irq rises after the later of the two, so
+  // at each offset the failure alone (IRQ_ENABLE[1] already set) gives one edge, the write alone another, and
+  // the two together must rise at the later of them. A failure alone that rises before the write alone has
+  // F(k) < W, one that rises after it F(k) > W, so a sweep that meets both passes an offset with F(k) = W.
+  task automatic metal_same_cycle();
+    longint unsigned written;
+    longint unsigned alone;
+    longint unsigned both;
+    longint unsigned expected;
+    bit              earlier;
+    bit              later;
+    quiet_traffic();
+
+    irq_state(32'h0, 2'b11);
+    irq_write("IRQ_ENABLE[1] set with ERR_STATUS 3", IRQ_ENABLE, 32'h2, 1'b1, written);
+
+    hold_last_response = 1'b1;
+    earlier = 1'b0;
+    later   = 1'b0;
+    for (int offset = SWEEP_START; offset < SWEEP_START + 40 && !later; offset++) begin
+      write_register(ERR_STATUS, 32'h2);
+      expect_register(ERR_STATUS, 32'h1);
+      expect_irq(1'b0);
+      held_failed_page(offset, 32'hFFFF_FFFF, alone);
+      expect_register(ERR_STATUS, 32'h3);
+      write_register(IRQ_ENABLE, 32'h0);
+      write_register(ERR_STATUS, 32'h2);
+      expect_irq(1'b0);
+      held_failed_page(offset, 32'h2, both);
+      expect_register(ERR_STATUS, 32'h3);
+      expect_register(IRQ_ENABLE, 32'h2);
+      expected = (alone > written) ? alone : written;
+      $display("metal_same_cycle offset %0d: ahb_irq rises %0d hclk edges after the anchor with the write and the failure, %0d with the failure alone, %0d with the write alone",
+               offset, both, alone, written);
+      if (both != expected)
+        fail($sformatf("failure at offset %0d beside the IRQ_ENABLE write: ahb_irq rose at hclk edge %0d, expected %0d",
+                       offset, both, expected));
+      if (alone < written) earlier = 1'b1;
+      if (alone > written) later = 1'b1;
+      if (!earlier) fail($sformatf("the failure alone at offset %0d already rises with or after the write alone", offset));
+    end
+    hold_last_response = 1'b0;
+    if (!later) fail("no failure alone rose after the write alone");
+    write_register(ERR_STATUS, 32'h3);
+    write_register(IRQ_ENABLE, 32'h0);
+    expect_irq(1'b0);
+    expect_quiet(committed_pages() - committed_before_reset());
+  endtask
+
+  // CASES: CORE RESET
+  task automatic metal_core_reset();
+    longint unsigned fell;
+    int unsigned     changes;
+    int unsigned     refused;
+    int unsigned     taken;
+    quiet_traffic();
+
+    // rst_n alone in mid-traffic
+    irq_state(32'h2, 2'b11);
+    pool_auto       = 1'b1;
+    lookup_permille = 300;
+    hold_min        = 20;
+    hold_max        = 200;
+    for (int index = 0; index < 8; index++) push((index % 2 == 0) ? 16'h0000 : 16'h0080, KIND_RANDOM);
+    wait_commits(commits + 2, 20000);
+    changes = irq_changes;
+    assert_core_reset();
+    hold_reset();
+    if (irq_changes != changes + 1 || ahb_irq !== 1'b0) fail("ahb_irq did not fall once in the core reset");
+    if (ready_fall_ps < longint'(core_reset_time * 1000.0)) fail("lk0_req_ready did not fall in the core reset");
+    fell = irq_edge - ready_fall_hclk;
+    $display("metal_core_reset: ahb_irq fell %0d hclk edges after the core domain's first edge in reset", fell);
+    if (fell != IRQ_EDGES)
+      fail($sformatf("ahb_irq fell %0d hclk edges after the core domain's first edge in reset, not %0d", fell,
+                     IRQ_EDGES));
+    release_core_reset();
+    repeat (24) @(posedge clk);
+    expect_reset_registers();
+    expect_irq_held("after the core reset", 1'b0, changes + 1);
+
+    // Interrupt again after the reset
+    pool_auto       = 1'b0;
+    lookup_permille = 0;
+    hold_min        = 1;
+    hold_max        = 40;
+    set_ages(16'h0100, 16'h0010, 16'h8000);
+    write_register(CONTROL, 32'h1);
+    write_register(IRQ_ENABLE, 32'h2);
+    expect_irq_held("IRQ_ENABLE 2 after the core reset", 1'b0, changes + 1);
+    failed_page();
+    expect_register(ERR_STATUS, 32'h1);
+    expect_irq_held("a logged failure after the core reset", 1'b0, changes + 1);
+    failed_page();
+    expect_register(ERR_STATUS, 32'h3);
+    expect_irq(1'b1);
+    write_register(ERR_STATUS, 32'h3);
+    write_register(IRQ_ENABLE, 32'h0);
+    expect_irq(1'b0);
+
+    // Writes just after rst_n
+    refused = 0;
+    taken   = 0;
+    for (int delay = 0; delay < 6; delay++) begin
+      write_register(IRQ_ENABLE, 32'h3);
+      pulse_core_reset();
+      irq_enable_after_reset(32'h2, delay);
+      if (model_irq_enable == 32'h2) taken++;
+      else refused++;
+    end
+    if (refused == 0 || taken == 0)
+      fail($sformatf("IRQ_ENABLE writes after rst_n: %0d refused, %0d taken; both kinds expected", refused, taken));
+    write_register(IRQ_ENABLE, 32'h0);
+    expect_quiet(committed_pages() - committed_before_reset());
+  endtask
+
+  // IRQ_ENABLE write after a reset
+  task automatic irq_enable_after_reset(input logic [31:0] data, input int unsigned delay);
+    ahb_response_e response;
+    logic [31:0]   value;
+    repeat (delay) @(posedge hclk);
+    if (delay != 0) #0.1;
+    u_ahb.access(1'b1, IRQ_ENABLE, data, 3'd2, 1'b1, response, value);
+    repeat (24) @(posedge clk);
+    read_register(IRQ_ENABLE, value);
+    $display("IRQ_ENABLE written with %08h %0d hclk cycles after reset: %s, reads %08h", data, delay,
+             response.name(), value);
+    if (response == AHB_OKAY && value != data)
+      fail($sformatf("IRQ_ENABLE written with %08h %0d hclk cycles after reset reads %08h", data, delay, value));
+    if (response == AHB_ERROR && value != 32'h0)
+      fail($sformatf("IRQ_ENABLE write refused %0d hclk cycles after reset, yet IRQ_ENABLE reads %08h", delay, value));
+    if (response != AHB_OKAY && response != AHB_ERROR)
+      fail($sformatf("first access after reset answered %s", response.name()));
+    note_write(IRQ_ENABLE, value);
+    expect_register(ERR_STATUS, 32'h0);
+  endtask
+
+  // CASES: FABRIC RESET
+  task automatic metal_fabric_reset();
+    longint unsigned fall_edge;
+    longint unsigned back;
+    longint unsigned released;
+    longint unsigned done;
+    int unsigned     changes;
+    ahb_response_e   response;
+    logic [31:0]     value;
+    quiet_traffic();
+
+    // hrst_n alone in mid-traffic. The interrupt's synchronizer and output register leave reset on control's
+    // hrst_n, which releases FABRIC_EDGES after the pin (the interface note, "Resets"), so ahb_irq is back
+    // IRQ_EDGES later.
+    irq_state(32'h2, 2'b11);
+    pool_auto       = 1'b1;
+    lookup_permille = 150;
+    for (int index = 0; index < 8; index++) push(0, KIND_RANDOM);
+    wait_commits(commits + 2, 20000);
+    changes = irq_changes;
+    #0.3;
+    assert_fabric_reset();
+    fall_edge = hclk_count + 1;
+    hold_reset();
+    if (irq_changes != changes + 1 || irq_edge != fall_edge || ahb_irq !== 1'b0)
+      fail($sformatf("ahb_irq %b after %0d changes in the fabric reset, expected one fall at its first hclk edge",
+                     ahb_irq, irq_changes - changes));
+    release_fabric_reset();
+    released = hclk_count;
+    while (ahb_irq !== 1'b1 && hclk_count < released + 4 * SETTLE_EDGES) begin
+      @(posedge hclk);
+      #0.05;
+    end
+    back = irq_edge - released;
+    $display("metal_fabric_reset: ahb_irq back %0d hclk edges after hrst_n rose", back);
+    if (ahb_irq !== 1'b1 || irq_changes != changes + 2 || back != FABRIC_EDGES + IRQ_EDGES)
+      fail($sformatf("ahb_irq %b %0d hclk edges after hrst_n rose, expected high from edge %0d", ahb_irq,
+                     hclk_count - released, FABRIC_EDGES + IRQ_EDGES));
+    expect_register(IRQ_ENABLE, 32'h2);
+    expect_register(ERR_STATUS, 32'h3);
+    expect_model_registers();
+    drain(30000);
+
+    // Write just after hrst_n
+    pool_auto       = 1'b0;
+    lookup_permille = 0;
+    write_register(IRQ_ENABLE, 32'h0);
+    expect_irq(1'b0);
+    pulse_fabric_reset();
+    changes  = irq_changes;
+    released = hclk_count;
+    u_ahb.access(1'b1, IRQ_ENABLE, 32'h2, 3'd2, 1'b1, response, value);
+    done = hclk_count;
+    if (response != AHB_OKAY)
+      fail($sformatf("write of IRQ_ENABLE on the first cycle after hrst_n answered %s", response.name()));
+    note_write(IRQ_ENABLE, 32'h2);
+    while (ahb_irq !== 1'b1 && hclk_count < done + 4 * SETTLE_EDGES) begin
+      @(posedge hclk);
+      #0.05;
+    end
+    if (ahb_irq !== 1'b1 || irq_edge > done + IRQ_EDGES)
+      fail($sformatf("ahb_irq %b after IRQ_ENABLE[1] was set on the first cycle after hrst_n, at edge %0d of %0d",
+                     ahb_irq, irq_edge - released, done + IRQ_EDGES - released));
+    expect_irq_held("IRQ_ENABLE[1] set on the first cycle after hrst_n", 1'b1, changes + 1);
+    expect_register(IRQ_ENABLE, 32'h2);
+    expect_register(ERR_STATUS, 32'h3);
+    write_register(ERR_STATUS, 32'h3);
+    write_register(IRQ_ENABLE, 32'h0);
+    expect_irq(1'b0);
+    expect_quiet(committed_pages() - committed_before_reset());
+  endtask
+
+  // CASES: BOTH RESETS
+  task automatic metal_both_resets();
+    longint unsigned fall_edge;
+    int unsigned     changes;
+    for (int order = 0; order < 2; order++) begin
+      quiet_traffic();
+      irq_state(32'h2, 2'b11);
+      changes = irq_changes;
+      #0.3;
+      assert_core_reset();
+      assert_fabric_reset();
+      fall_edge = hclk_count + 1;
+      hold_reset();
+      if (irq_changes != changes + 1 || irq_edge != fall_edge || ahb_irq !== 1'b0)
+        fail($sformatf("ahb_irq %b after %0d changes in both resets, expected one fall at their first hclk edge",
+                       ahb_irq, irq_changes - changes));
+      if (order == 0) begin
+        release_core_reset();
+        release_fabric_reset();
+      end else begin
+        release_fabric_reset();
+        release_core_reset();
+      end
+      irq_enable_after_reset(32'h2, 0);
+      expect_irq_held("IRQ_ENABLE written after both resets", 1'b0, changes + 1);
+      write_register(IRQ_ENABLE, 32'h0);
+      expect_reset_registers();
+    end
+    expect_quiet(committed_pages() - committed_before_reset());
+  endtask
+
+  // CASES BY RUN
+  task automatic run_metal_cases(input string name);
+    case (name)
+      "queue", "metal_registers":           metal_registers();
+      "errors", "metal_errors":             metal_errors();
+      "eco_tracker", "metal_same_cycle":    metal_same_cycle();
+      "core_reset", "metal_core_reset":     metal_core_reset();
+      "fabric_reset", "metal_fabric_reset": metal_fabric_reset();
+      "both_resets", "metal_both_resets":   metal_both_resets();
+      default: ;
+    endcase
+  endtask
--- a/tb/kvq_tb.sv
+++ b/tb/kvq_tb.sv
@@ -248,6 +248,7 @@
   logic [31:0] model_int4;
   logic [31:0] model_int2;
   logic [31:0] model_irq_enable;
+  bit          metal;              // third revision: IRQ_ENABLE[1] reads back and enables ahb_irq
   int unsigned page_serial;
   int unsigned last_source;
   int unsigned source_base;
@@ -309,7 +310,7 @@
       NOW:        model_now        = data & 32'hFFFF;
       INT4_AGE:   model_int4       = data & 32'hFFFF;
       INT2_AGE:   model_int2       = data & 32'hFFFF;
-      IRQ_ENABLE: model_irq_enable = data & 32'h1;
+      IRQ_ENABLE: model_irq_enable = data & (metal ? 32'h3 : 32'h1);
       default: ;
     endcase
     widen_formats(address, data);
@@ -1194,7 +1195,7 @@
     write_register(CONTROL, 32'hFFFF_FFFE);
     expect_register(CONTROL, 32'h0);
     write_register(IRQ_ENABLE, 32'hFFFF_FFFF);
-    expect_register(IRQ_ENABLE, 32'h1);
+    expect_register(IRQ_ENABLE, metal ? 32'h3 : 32'h1);
     write_register(IRQ_ENABLE, 32'h0);
     write_register(INT4_AGE, 32'h5A5A_A5A5);
     write_register(INT2_AGE, 32'hA5A5_5A5A);
@@ -1694,6 +1695,7 @@
   endtask
 
   `include "eco/kvq_tb_eco.svh"
+  `include "eco/kvq_tb_metal.svh"
 
   // SEQUENCE
   string revision;
@@ -1719,6 +1721,9 @@
       eco_lane = 1'b1;
       eco_ctrl = 1'b1;
     end
+    // The third revision's control is the control ECO with IRQ_ENABLE[1].
+    metal = $test$plusargs("metal");
+    if (metal) eco_ctrl = 1'b1;
     random_state     = 32'h2545_F491 ^ (seed * 32'h9E37_79B9);
     if (random_state == 0) random_state = 1;
     source_base      = 24'h800000 + (seed % 64) * 24'h01_0000 + 24'h00_0100;
@@ -1733,6 +1738,7 @@
     if (eco_lane && eco_ctrl) revision = "lane and control ECO";
     else if (eco_lane) revision = "lane ECO";
     else if (eco_ctrl) revision = "control ECO";
+    if (metal) revision = eco_lane ? "third" : "control of the third";
     $display("run %s, seed %0d, clk period %0.3f ns, %s revision", test, seed, period_ns, revision);
 
     start_run();
@@ -1749,8 +1755,13 @@
       "random_start": run_random_start();
       "eco_residual": run_eco_residual();
       "eco_tracker":  run_eco_tracker();
+      "metal_registers", "metal_errors", "metal_same_cycle", "metal_core_reset", "metal_fabric_reset",
+      "metal_both_resets":
+        if (!metal) fail($sformatf("run %s needs +metal", test));
       default:        fail($sformatf("unknown run %s", test));
     endcase
+    // With +metal a run goes on with the third revision's cases of its kind.
+    if (metal) run_metal_cases(test);
 
     repeat (20) @(posedge clk);
     $display("run %s: %0d pages committed, %0d clk edges", test, committed_pages(), cycle);
