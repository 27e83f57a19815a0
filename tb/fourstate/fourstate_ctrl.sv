// Four-state bench of control: both resets from X, idle, register accesses, lookups and one page.
module fourstate_ctrl;
  timeunit 1ns;
  timeprecision 1ps;

  import kvq_pkg::*;
  import fourstate_pkg::*;

  localparam int IDLE_CYCLES = 300;
  localparam int RUN_LIMIT   = 6000;            // clk cycles after reset
  localparam int PAGE_BEATS  = 2 * TOKENS + 2;
  localparam int SCALE_WORDS = CHANNELS / 8;
  localparam logic [PAGE_W-1:0] SOURCE      = 24'h000123;
  localparam logic [PAGE_W-1:0] DESTINATION = 24'h0A0456;
  localparam logic [PAGE_W-1:0] OTHER       = 24'h00FFFF;

  // CLOCKS
  // hclk starts 0.37 ns late, so that the two clocks never share an edge at 0.888 ns.
  logic clk  = 1'b0;
  logic hclk = 1'b0;

  always #0.444 clk = ~clk;

  initial begin
    #0.37;
    forever #1.0 hclk = ~hclk;
  end

  // PORTS
  logic                   rst_n  = 1'b0;
  logic                   hrst_n = 1'b0;
  logic [LANES-1:0]       lk_req_valid = '0;
  logic [LANES-1:0]       lk_req_op    = '0;
  logic [LANES-1:0][PAGE_W-1:0] lk_req_page = '0;
  logic [LANES-1:0]       lk_req_ready;
  logic [LANES-1:0]       lk_rsp_valid;
  logic [LANES-1:0][1:0]  lk_rsp_status;
  logic                   pt_valid;
  logic                   pt_ready = 1'b1;
  logic [PAGE_W-1:0]      pt_src_page;
  logic [PAGE_W-1:0]      pt_dst_page;
  logic                   pt_fmt;
  logic                   ahb_hsel   = 1'b0;
  logic                   ahb_hwrite = 1'b0;
  logic [11:0]            ahb_haddr  = '0;
  logic [1:0]             ahb_htrans = 2'b00;
  logic [2:0]             ahb_hsize  = 3'd2;
  logic [31:0]            ahb_hwdata = '0;
  logic                   ahb_hready;
  logic                   ahb_hreadyout;
  logic                   ahb_hresp;
  logic [31:0]            ahb_hrdata;
  logic                   ahb_irq;
  logic                   rb_valid = 1'b0;
  logic [1:0]             rb_lane  = '0;
  logic                   rb_scale = 1'b0;
  logic                   rb_error = 1'b0;
  logic [RDATA_W-1:0]     rb_data  = '0;
  logic                   job_valid;
  logic [1:0]             job_lane;
  logic                   job_fmt;
  logic [PAGE_W-1:0]      job_src;
  logic [PAGE_W-1:0]      job_dst;
  logic                   bd_valid = 1'b0;
  logic [1:0]             bd_lane  = '0;
  logic                   bd_error = 1'b0;
  logic [LANES-1:0]       mx_req;
  logic                   mx_valid = 1'b0;
  logic [MAXIMA_W-1:0]    mx_data  = '0;
  logic                   sc_valid;
  logic [1:0]             sc_lane;
  logic [STREAM_W-1:0]    sc_data;
  logic                   sc_credit = 1'b0;
  logic [CTRL_CHAINS-1:0] scan_out;

  kvq_ctrl dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .hclk           (hclk),
    .hrst_n         (hrst_n),
    .scan_en        (1'b0),
    .scan_in        ('0),
    .scan_out       (scan_out),
    .lk0_req_valid  (lk_req_valid[0]),
    .lk0_req_ready  (lk_req_ready[0]),
    .lk0_req_op     (lk_req_op[0]),
    .lk0_req_page   (lk_req_page[0]),
    .lk0_rsp_valid  (lk_rsp_valid[0]),
    .lk0_rsp_status (lk_rsp_status[0]),
    .lk1_req_valid  (lk_req_valid[1]),
    .lk1_req_ready  (lk_req_ready[1]),
    .lk1_req_op     (lk_req_op[1]),
    .lk1_req_page   (lk_req_page[1]),
    .lk1_rsp_valid  (lk_rsp_valid[1]),
    .lk1_rsp_status (lk_rsp_status[1]),
    .lk2_req_valid  (lk_req_valid[2]),
    .lk2_req_ready  (lk_req_ready[2]),
    .lk2_req_op     (lk_req_op[2]),
    .lk2_req_page   (lk_req_page[2]),
    .lk2_rsp_valid  (lk_rsp_valid[2]),
    .lk2_rsp_status (lk_rsp_status[2]),
    .lk3_req_valid  (lk_req_valid[3]),
    .lk3_req_ready  (lk_req_ready[3]),
    .lk3_req_op     (lk_req_op[3]),
    .lk3_req_page   (lk_req_page[3]),
    .lk3_rsp_valid  (lk_rsp_valid[3]),
    .lk3_rsp_status (lk_rsp_status[3]),
    .pt_valid       (pt_valid),
    .pt_ready       (pt_ready),
    .pt_src_page    (pt_src_page),
    .pt_dst_page    (pt_dst_page),
    .pt_fmt         (pt_fmt),
    .ahb_hsel       (ahb_hsel),
    .ahb_hready     (ahb_hready),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hsize      (ahb_hsize),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hresp      (ahb_hresp),
    .ahb_hrdata     (ahb_hrdata),
    .ahb_irq        (ahb_irq),
    .rb_valid       (rb_valid),
    .rb_lane        (rb_lane),
    .rb_scale       (rb_scale),
    .rb_error       (rb_error),
    .rb_data        (rb_data),
    .job_valid      (job_valid),
    .job_lane       (job_lane),
    .job_fmt        (job_fmt),
    .job_src        (job_src),
    .job_dst        (job_dst),
    .bd_valid       (bd_valid),
    .bd_lane        (bd_lane),
    .bd_error       (bd_error),
    .mx_req         (mx_req),
    .mx_valid       (mx_valid),
    .mx_data        (mx_data),
    .sc_valid       (sc_valid),
    .sc_lane        (sc_lane),
    .sc_data        (sc_data),
    .sc_credit      (sc_credit)
  );

  // CHECKS
  // Outputs are sampled on the falling edge, clear of the zero-delay updates of a netlist. The lane and
  // format tags are looked at only while their valid is high.
  bit              checking    = 1'b0;
  longint unsigned cycle       = 0;
  longint unsigned hclk_cycle  = 0;

  always @(negedge clk) begin
    if (checking) begin
      cycle++;
      for (int port = 0; port < LANES; port++) begin
        check($sformatf("lk%0d_req_ready", port), lk_req_ready[port], 1, "clk", cycle);
        check($sformatf("lk%0d_rsp_valid", port), lk_rsp_valid[port], 1, "clk", cycle);
        check($sformatf("lk%0d_rsp_status", port), lk_rsp_status[port], 2, "clk", cycle);
      end
      check("pt_valid", pt_valid, 1, "clk", cycle);
      check("job_valid", job_valid, 1, "clk", cycle);
      check("mx_req", mx_req, LANES, "clk", cycle);
      check("sc_valid", sc_valid, 1, "clk", cycle);
      if (pt_valid === 1'b1) check("pt_fmt", pt_fmt, 1, "clk", cycle);
      if (job_valid === 1'b1) check("job_lane, job_fmt", {job_lane, job_fmt}, 3, "clk", cycle);
      if (sc_valid === 1'b1) check("sc_lane", sc_lane, 2, "clk", cycle);
    end
  end

  always @(negedge hclk) begin
    if (checking) begin
      hclk_cycle++;
      check("ahb_hreadyout", ahb_hreadyout, 1, "hclk", hclk_cycle);
      check("ahb_hresp", ahb_hresp, 1, "hclk", hclk_cycle);
      check("ahb_irq", ahb_irq, 1, "hclk", hclk_cycle);
    end
  end

  always @(posedge clk) begin
    if (cycle > RUN_LIMIT) begin
      $error("run still going %0d cycles after reset", RUN_LIMIT);
      summary("kvq_ctrl", cycle, hclk_cycle, "stopped by the watchdog");
      $finish;
    end
  end

  // RESETS
  // Both resets are low from power-up until 32 clk and 8 hclk edges have passed.
  task automatic release_resets();
    fork
      repeat (clk_edges()) @(posedge clk);
      repeat (hclk_edges()) @(posedge hclk);
    join
    #0.1;
    rst_n  = 1'b1;
    hrst_n = 1'b1;
  endtask

  // AHB-LITE MASTER
  // Single word transfers. HREADY follows HREADYOUT, as on a bus with one slave, but an unknown HREADYOUT
  // goes back as 1, so that no input is ever X. The checks flag it all the same.
  assign ahb_hready = ahb_hreadyout !== 1'b0;

  int unsigned ahb_errors = 0;

  task automatic ahb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data);
    int unsigned waits;
    @(posedge hclk);
    #0.1;
    ahb_hsel   = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_haddr  = address;
    ahb_hsize  = 3'd2;
    @(posedge hclk);
    #0.1;
    ahb_hsel   = 1'b0;
    ahb_htrans = 2'b00;
    if (write) ahb_hwdata = data;
    waits = 0;
    forever begin
      @(negedge hclk);
      if (ahb_hreadyout === 1'b1) break;
      waits++;
      if (waits > 2000) begin
        $error("AHB transfer at %03h still waiting after %0d cycles", address, waits);
        break;
      end
    end
    read_data = ahb_hrdata;
    if (ahb_hresp !== 1'b0) ahb_errors++;
  endtask

  task automatic ahb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    ahb_access(1'b1, address, data, unused);
  endtask

  // LOOKUP CLIENTS
  int unsigned responses = 0;

  always @(negedge clk) begin
    if (checking) for (int port = 0; port < LANES; port++) if (lk_rsp_valid[port] === 1'b1) responses++;
  end

  task automatic lookup(input int port, input op_e op, input logic [PAGE_W-1:0] page);
    @(posedge clk);
    #0.1;
    lk_req_valid[port] = 1'b1;
    lk_req_op[port]    = op;
    lk_req_page[port]  = page;
    do @(negedge clk); while (lk_req_ready[port] !== 1'b1);
    @(posedge clk);
    #0.1;
    lk_req_valid[port] = 1'b0;
    do @(negedge clk); while (lk_rsp_valid[port] !== 1'b1);
  endtask

  // LANE AND WRITE MANAGER STAND-IN
  // One page on the lane that its job names: 64 data beats and two scale beats, the lane's 32 maxima words
  // after its request, a credit for every scale word and the page-complete report after the last one.
  int unsigned jobs        = 0;
  int unsigned scale_words = 0;
  int unsigned commits     = 0;
  logic [1:0]  page_lane   = '0;
  int unsigned maxima_owed = 0;

  always @(negedge clk) begin
    if (checking) begin
      if (job_valid === 1'b1) begin
        jobs++;
        page_lane = job_lane;
      end
      if (sc_valid === 1'b1) scale_words++;
      if (pt_valid === 1'b1 && pt_ready === 1'b1) commits++;
      if (mx_req !== '0) maxima_owed += 32;
    end
  end

  always @(posedge clk) begin
    #0.1;
    sc_credit = 1'b0;
    mx_valid  = 1'b0;
    if (sc_valid === 1'b1) sc_credit = 1'b1;
    if (maxima_owed != 0) begin
      mx_valid = 1'b1;
      mx_data  = {8'd100, 8'd64, 8'd17, 8'(maxima_owed)};
      maxima_owed--;
    end
  end

  task automatic run_page();
    int unsigned waited;
    wait (jobs != 0);
    for (int beat = 0; beat < PAGE_BEATS; beat++) begin
      @(posedge clk);
      #0.1;
      rb_valid = 1'b1;
      rb_lane  = page_lane;
      rb_scale = beat >= 2 * TOKENS;
      for (int k = 0; k < RDATA_W / 8; k++) rb_data[8 * k +: 8] = rb_scale ? 8'h38 : 8'(beat * 5 + k);
    end
    @(posedge clk);
    #0.1;
    rb_valid = 1'b0;
    rb_scale = 1'b0;
    waited = 0;
    while (scale_words < SCALE_WORDS && waited < 2000) begin
      @(posedge clk);
      waited++;
    end
    if (scale_words < SCALE_WORDS) $error("%0d of %0d scale words", scale_words, SCALE_WORDS);
    @(posedge clk);
    #0.1;
    bd_valid = 1'b1;
    bd_lane  = page_lane;
    @(posedge clk);
    #0.1;
    bd_valid = 1'b0;
    waited = 0;
    while (commits == 0 && waited < 1000) begin
      @(posedge clk);
      waited++;
    end
    if (commits == 0) $error("no commit of page %06h", SOURCE);
  endtask

  // SEQUENCE
  initial begin
    logic [31:0] value;

    release_resets();
    checking = 1'b1;
    repeat (IDLE_CYCLES) @(posedge clk);

    ahb_access(1'b0, REG_CAPABILITY, '0, value);
    $display("CAPABILITY reads %08h", value);
    fork
      lookup(0, OP_LOOKUP, OTHER);
      lookup(1, OP_RELEASE, OTHER);
    join
    ahb_write(REG_INT4_AGE, 32'h0000);
    ahb_write(REG_INT2_AGE, 32'hFFFF);
    ahb_write(REG_IRQ_ENABLE, 32'h1);
    ahb_write(REG_DESC_LO, {DESTINATION[7:0], SOURCE});
    ahb_write(REG_DESC_HI, {16'h0000, DESTINATION[23:8]});
    ahb_write(REG_CONTROL, 32'h1);

    fork
      run_page();
      begin
        wait (jobs != 0);
        for (int port = 0; port < LANES; port++) begin
          fork
            automatic int client = port;
            begin
              lookup(client, OP_LOOKUP, SOURCE);
              lookup(client, OP_RELEASE, SOURCE);
            end
          join_none
        end
        wait fork;
      end
    join

    ahb_access(1'b0, REG_COMMITS, '0, value);
    $display("COMMITS reads %08h", value);
    ahb_access(1'b0, REG_STATUS, '0, value);
    $display("STATUS reads %08h", value);
    repeat (50) @(posedge clk);

    if (ahb_errors != 0) $error("%0d AHB-Lite transfers answered ERROR", ahb_errors);
    summary("kvq_ctrl", cycle, hclk_cycle, $sformatf("%0d jobs, %0d scale words, %0d commits, %0d lookup responses",
            jobs, scale_words, commits, responses));
    $finish;
  end

endmodule
