// Four-state bench of the macro: both resets from X, idle, register accesses, lookups and one page.
module fourstate_top;
  timeunit 1ns;
  timeprecision 1ps;

  import kvq_pkg::*;
  import fourstate_pkg::*;

  localparam int IDLE_CYCLES = 300;
  localparam int RUN_LIMIT   = 8000;            // clk cycles after reset
  localparam int PAGE_LIMIT  = 5000;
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
  logic [SCAN_CHAINS-1:0] scan_out;
  logic                   axr_arvalid;
  logic                   axr_arready = 1'b1;
  logic [ADDR_W-1:0]      axr_araddr;
  logic [7:0]             axr_arlen;
  logic [2:0]             axr_arsize;
  logic [1:0]             axr_arburst;
  logic                   axr_rvalid = 1'b0;
  logic                   axr_rready;
  logic [RDATA_W-1:0]     axr_rdata  = '0;
  logic [1:0]             axr_rresp  = 2'b00;
  logic                   axr_rlast  = 1'b0;
  logic                   axw_awvalid;
  logic                   axw_awready = 1'b1;
  logic [ADDR_W-1:0]      axw_awaddr;
  logic [7:0]             axw_awlen;
  logic [2:0]             axw_awsize;
  logic [1:0]             axw_awburst;
  logic                   axw_wvalid;
  logic                   axw_wready  = 1'b1;
  logic [WDATA_W-1:0]     axw_wdata;
  logic                   axw_wlast;
  logic                   axw_bvalid  = 1'b0;
  logic                   axw_bready;
  logic [1:0]             axw_bresp   = 2'b00;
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

  kvq_top dut (
    .clk            (clk),
    .hclk           (hclk),
    .rst_n          (rst_n),
    .hrst_n         (hrst_n),
    .scan_en        (1'b0),
    .scan_in        ('0),
    .scan_out       (scan_out),
    .axr_arvalid    (axr_arvalid),
    .axr_arready    (axr_arready),
    .axr_araddr     (axr_araddr),
    .axr_arlen      (axr_arlen),
    .axr_arsize     (axr_arsize),
    .axr_arburst    (axr_arburst),
    .axr_rvalid     (axr_rvalid),
    .axr_rready     (axr_rready),
    .axr_rdata      (axr_rdata),
    .axr_rresp      (axr_rresp),
    .axr_rlast      (axr_rlast),
    .axw_awvalid    (axw_awvalid),
    .axw_awready    (axw_awready),
    .axw_awaddr     (axw_awaddr),
    .axw_awlen      (axw_awlen),
    .axw_awsize     (axw_awsize),
    .axw_awburst    (axw_awburst),
    .axw_wvalid     (axw_wvalid),
    .axw_wready     (axw_wready),
    .axw_wdata      (axw_wdata),
    .axw_wlast      (axw_wlast),
    .axw_bvalid     (axw_bvalid),
    .axw_bready     (axw_bready),
    .axw_bresp      (axw_bresp),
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
    .ahb_irq        (ahb_irq)
  );

  // CHECKS
  // Outputs are sampled on the falling edge, clear of the zero-delay updates of a netlist.
  bit              checking    = 1'b0;
  longint unsigned cycle       = 0;
  longint unsigned hclk_cycle  = 0;

  always @(negedge clk) begin
    if (checking) begin
      cycle++;
      check("axr_arvalid", axr_arvalid, 1, "clk", cycle);
      check("axr_arlen, axr_arsize, axr_arburst", {axr_arlen, axr_arsize, axr_arburst}, 13, "clk", cycle);
      check("axr_rready", axr_rready, 1, "clk", cycle);
      check("axw_awvalid", axw_awvalid, 1, "clk", cycle);
      check("axw_awlen, axw_awsize, axw_awburst", {axw_awlen, axw_awsize, axw_awburst}, 13, "clk", cycle);
      check("axw_wvalid", axw_wvalid, 1, "clk", cycle);
      check("axw_wlast", axw_wlast, 1, "clk", cycle);
      check("axw_bready", axw_bready, 1, "clk", cycle);
      for (int port = 0; port < LANES; port++) begin
        check($sformatf("lk%0d_req_ready", port), lk_req_ready[port], 1, "clk", cycle);
        check($sformatf("lk%0d_rsp_valid", port), lk_rsp_valid[port], 1, "clk", cycle);
        check($sformatf("lk%0d_rsp_status", port), lk_rsp_status[port], 2, "clk", cycle);
      end
      check("pt_valid", pt_valid, 1, "clk", cycle);
      if (pt_valid === 1'b1) check("pt_fmt", pt_fmt, 1, "clk", cycle);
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
      summary("kvq_top", cycle, hclk_cycle, "stopped by the watchdog");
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

  // MEMORY
  // Both managers always ready, R beats in request order with data made from the address, and one OKAY
  // B for each burst once its AW and its last W are in.
  logic [ADDR_W-1:0] read_bursts [$];
  int unsigned       read_beat   = 0;
  int unsigned       reads       = 0;
  int unsigned       addresses   = 0;
  int unsigned       last_beats  = 0;
  int unsigned       answered    = 0;
  int unsigned       commits     = 0;

  function automatic logic [RDATA_W-1:0] read_data(input logic [ADDR_W-1:0] address, input int unsigned beat);
    logic [RDATA_W-1:0] data;
    for (int k = 0; k < RDATA_W / 8; k++) begin
      if (address[12]) data[8 * k +: 8] = 8'h38;                         // old scales of 1.0
      else data[8 * k +: 8] = 8'(address[11:6] * 29 + beat * 7 + k);
    end
    return data;
  endfunction

  always @(negedge clk) begin
    if (checking) begin
      if (axr_arvalid === 1'b1 && axr_arready) begin
        read_bursts.push_back(axr_araddr);
        reads++;
      end
      if (axr_rvalid && axr_rready === 1'b1) begin
        if (read_beat == 1) void'(read_bursts.pop_front());
        read_beat = 1 - read_beat;
      end
      if (axw_awvalid === 1'b1 && axw_awready) addresses++;
      if (axw_wvalid === 1'b1 && axw_wready && axw_wlast === 1'b1) last_beats++;
      if (axw_bvalid && axw_bready === 1'b1) answered++;
      if (pt_valid === 1'b1 && pt_ready) commits++;
    end
  end

  always @(posedge clk) begin
    #0.1;
    axr_rvalid = read_bursts.size() != 0;
    axr_rlast  = read_beat == 1;
    if (axr_rvalid) axr_rdata = read_data(read_bursts[0], read_beat);
    axw_bvalid = answered < addresses && answered < last_beats;
  end

  // SEQUENCE
  initial begin
    logic [31:0] value;
    int unsigned waited;

    release_resets();
    checking = 1'b1;
    repeat (IDLE_CYCLES) @(posedge clk);

    ahb_access(1'b0, REG_CAPABILITY, '0, value);
    $display("CAPABILITY reads %08h", value);
    fork
      lookup(0, OP_LOOKUP, OTHER);
      lookup(3, OP_RELEASE, OTHER);
    join
    ahb_write(REG_INT4_AGE, 32'h0000);
    ahb_write(REG_INT2_AGE, 32'hFFFF);
    ahb_write(REG_IRQ_ENABLE, 32'h1);
    ahb_write(REG_DESC_LO, {DESTINATION[7:0], SOURCE});
    ahb_write(REG_DESC_HI, {16'h0000, DESTINATION[23:8]});
    ahb_write(REG_CONTROL, 32'h1);

    wait (reads != 0);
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

    waited = 0;
    while (commits == 0 && waited < PAGE_LIMIT) begin
      @(posedge clk);
      waited++;
    end
    if (commits == 0) $error("no commit of page %06h after %0d cycles", SOURCE, PAGE_LIMIT);

    ahb_access(1'b0, REG_COMMITS, '0, value);
    $display("COMMITS reads %08h", value);
    ahb_access(1'b0, REG_STATUS, '0, value);
    $display("STATUS reads %08h", value);
    repeat (50) @(posedge clk);

    if (ahb_errors != 0) $error("%0d AHB-Lite transfers answered ERROR", ahb_errors);
    summary("kvq_top", cycle, hclk_cycle,
            $sformatf("%0d read bursts, %0d write bursts, %0d B responses, %0d commits, %0d lookup responses",
                      reads, addresses, answered, commits, responses));
    $finish;
  end

endmodule
