// Top-level testbench of the requantizer macro.
module kvq_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import kvq_tb_pkg::*;

  localparam logic [11:0] CAPABILITY = 12'h000;
  localparam logic [11:0] CONTROL    = 12'h004;
  localparam logic [11:0] NOW        = 12'h008;
  localparam logic [11:0] INT4_AGE   = 12'h00C;
  localparam logic [11:0] INT2_AGE   = 12'h010;
  localparam logic [11:0] DESC_LO    = 12'h014;
  localparam logic [11:0] DESC_HI    = 12'h018;
  localparam logic [11:0] QUEUE_FREE = 12'h01C;
  localparam logic [11:0] STATUS     = 12'h020;
  localparam logic [11:0] COMMITS    = 12'h024;
  localparam logic [11:0] ERR_STATUS = 12'h028;
  localparam logic [11:0] ERR_LO     = 12'h02C;
  localparam logic [11:0] ERR_HI     = 12'h030;
  localparam logic [11:0] IRQ_ENABLE = 12'h034;

  localparam logic [31:0] CAPABILITY_VALUE = {8'd0, 8'(kvq_pkg::ENTRIES), 8'(kvq_pkg::LANES),
                                               8'(kvq_pkg::LANE_CHANNELS)};
  localparam logic [31:0] IDLE_STATUS      = 32'h0001_0000;
  localparam int unsigned CORE_RESET_EDGES = 32;   // minimum rst_n: 32 clk and 8 hclk cycles
  localparam int unsigned HCLK_RESET_EDGES = 8;

  localparam int KIND_RANDOM   = 0;
  localparam int KIND_BOUNDARY = 1;
  localparam int KIND_RESIDUAL = 2;

  // CLOCKS AND RESETS
  real   period_ns;
  logic  clk    = 1'b0;
  logic  hclk   = 1'b0;
  logic  rst_n  = 1'b0;
  logic  hrst_n = 1'b0;
  string test;
  longint unsigned watchdog_edges;
  real   fabric_reset_time;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.888;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #0.37;
    forever #1.0 hclk = ~hclk;
  end

  always @(posedge clk) cycle <= cycle + 1;

  always @(posedge clk) begin
    if (cycle > watchdog_edges) fail($sformatf("watchdog: run %s still going after %0d clk edges", test, watchdog_edges));
  end

  // DUT
  logic [10:0]  scan_out;
  logic         axr_arvalid, axr_arready, axr_rvalid, axr_rready, axr_rlast;
  logic [39:0]  axr_araddr;
  logic [7:0]   axr_arlen;
  logic [2:0]   axr_arsize;
  logic [1:0]   axr_arburst, axr_rresp;
  logic [511:0] axr_rdata;
  logic         axw_awvalid, axw_awready, axw_wvalid, axw_wready, axw_wlast, axw_bvalid, axw_bready;
  logic [39:0]  axw_awaddr;
  logic [7:0]   axw_awlen;
  logic [2:0]   axw_awsize;
  logic [1:0]   axw_awburst, axw_bresp;
  logic [255:0] axw_wdata;
  logic [3:0]       lk_req_valid, lk_req_ready, lk_req_op, lk_rsp_valid;
  logic [3:0][23:0] lk_req_page;
  logic [3:0][1:0]  lk_rsp_status;
  logic         pt_valid, pt_ready, pt_fmt;
  logic [23:0]  pt_src_page, pt_dst_page;
  logic         ahb_hsel, ahb_hready, ahb_hwrite, ahb_hreadyout, ahb_hresp, ahb_irq;
  logic [11:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic [2:0]   ahb_hsize;
  logic [31:0]  ahb_hwdata, ahb_hrdata;

  assign ahb_hready = ahb_hreadyout;

  kvq_top dut (
    .clk              (clk),
    .hclk             (hclk),
    .rst_n            (rst_n),
    .hrst_n           (hrst_n),
    .scan_en          (1'b0),
    .scan_in          (11'd0),
    .scan_out         (scan_out),
    .axr_arvalid      (axr_arvalid),
    .axr_arready      (axr_arready),
    .axr_araddr       (axr_araddr),
    .axr_arlen        (axr_arlen),
    .axr_arsize       (axr_arsize),
    .axr_arburst      (axr_arburst),
    .axr_rvalid       (axr_rvalid),
    .axr_rready       (axr_rready),
    .axr_rdata        (axr_rdata),
    .axr_rresp        (axr_rresp),
    .axr_rlast        (axr_rlast),
    .axw_awvalid      (axw_awvalid),
    .axw_awready      (axw_awready),
    .axw_awaddr       (axw_awaddr),
    .axw_awlen        (axw_awlen),
    .axw_awsize       (axw_awsize),
    .axw_awburst      (axw_awburst),
    .axw_wvalid       (axw_wvalid),
    .axw_wready       (axw_wready),
    .axw_wdata        (axw_wdata),
    .axw_wlast        (axw_wlast),
    .axw_bvalid       (axw_bvalid),
    .axw_bready       (axw_bready),
    .axw_bresp        (axw_bresp),
    .lk0_req_valid    (lk_req_valid[0]),
    .lk0_req_ready    (lk_req_ready[0]),
    .lk0_req_op       (lk_req_op[0]),
    .lk0_req_page     (lk_req_page[0]),
    .lk0_rsp_valid    (lk_rsp_valid[0]),
    .lk0_rsp_status   (lk_rsp_status[0]),
    .lk1_req_valid    (lk_req_valid[1]),
    .lk1_req_ready    (lk_req_ready[1]),
    .lk1_req_op       (lk_req_op[1]),
    .lk1_req_page     (lk_req_page[1]),
    .lk1_rsp_valid    (lk_rsp_valid[1]),
    .lk1_rsp_status   (lk_rsp_status[1]),
    .lk2_req_valid    (lk_req_valid[2]),
    .lk2_req_ready    (lk_req_ready[2]),
    .lk2_req_op       (lk_req_op[2]),
    .lk2_req_page     (lk_req_page[2]),
    .lk2_rsp_valid    (lk_rsp_valid[2]),
    .lk2_rsp_status   (lk_rsp_status[2]),
    .lk3_req_valid    (lk_req_valid[3]),
    .lk3_req_ready    (lk_req_ready[3]),
    .lk3_req_op       (lk_req_op[3]),
    .lk3_req_page     (lk_req_page[3]),
    .lk3_rsp_valid    (lk_rsp_valid[3]),
    .lk3_rsp_status   (lk_rsp_status[3]),
    .pt_valid         (pt_valid),
    .pt_ready         (pt_ready),
    .pt_src_page      (pt_src_page),
    .pt_dst_page      (pt_dst_page),
    .pt_fmt           (pt_fmt),
    .ahb_hsel         (ahb_hsel),
    .ahb_hready       (ahb_hready),
    .ahb_hwrite       (ahb_hwrite),
    .ahb_haddr        (ahb_haddr),
    .ahb_htrans       (ahb_htrans),
    .ahb_hsize        (ahb_hsize),
    .ahb_hwdata       (ahb_hwdata),
    .ahb_hreadyout    (ahb_hreadyout),
    .ahb_hresp        (ahb_hresp),
    .ahb_hrdata       (ahb_hrdata),
    .ahb_irq          (ahb_irq)
  );

  // AGENTS
  kvq_tb_axi_mem u_memory (
    .clk         (clk),
    .rst_n       (rst_n),
    .axr_arvalid (axr_arvalid),
    .axr_arready (axr_arready),
    .axr_araddr  (axr_araddr),
    .axr_arlen   (axr_arlen),
    .axr_arsize  (axr_arsize),
    .axr_arburst (axr_arburst),
    .axr_rvalid  (axr_rvalid),
    .axr_rready  (axr_rready),
    .axr_rdata   (axr_rdata),
    .axr_rresp   (axr_rresp),
    .axr_rlast   (axr_rlast),
    .axw_awvalid (axw_awvalid),
    .axw_awready (axw_awready),
    .axw_awaddr  (axw_awaddr),
    .axw_awlen   (axw_awlen),
    .axw_awsize  (axw_awsize),
    .axw_awburst (axw_awburst),
    .axw_wvalid  (axw_wvalid),
    .axw_wready  (axw_wready),
    .axw_wdata   (axw_wdata),
    .axw_wlast   (axw_wlast),
    .axw_bvalid  (axw_bvalid),
    .axw_bready  (axw_bready),
    .axw_bresp   (axw_bresp)
  );

  kvq_tb_lookup #(.PORT(0)) u_lookup0 (
    .clk (clk), .rst_n (rst_n), .req_valid (lk_req_valid[0]), .req_ready (lk_req_ready[0]),
    .req_op (lk_req_op[0]), .req_page (lk_req_page[0]), .rsp_valid (lk_rsp_valid[0]), .rsp_status (lk_rsp_status[0])
  );
  kvq_tb_lookup #(.PORT(1)) u_lookup1 (
    .clk (clk), .rst_n (rst_n), .req_valid (lk_req_valid[1]), .req_ready (lk_req_ready[1]),
    .req_op (lk_req_op[1]), .req_page (lk_req_page[1]), .rsp_valid (lk_rsp_valid[1]), .rsp_status (lk_rsp_status[1])
  );
  kvq_tb_lookup #(.PORT(2)) u_lookup2 (
    .clk (clk), .rst_n (rst_n), .req_valid (lk_req_valid[2]), .req_ready (lk_req_ready[2]),
    .req_op (lk_req_op[2]), .req_page (lk_req_page[2]), .rsp_valid (lk_rsp_valid[2]), .rsp_status (lk_rsp_status[2])
  );
  kvq_tb_lookup #(.PORT(3)) u_lookup3 (
    .clk (clk), .rst_n (rst_n), .req_valid (lk_req_valid[3]), .req_ready (lk_req_ready[3]),
    .req_op (lk_req_op[3]), .req_page (lk_req_page[3]), .rsp_valid (lk_rsp_valid[3]), .rsp_status (lk_rsp_status[3])
  );

  kvq_tb_tracker u_tracker (
    .clk         (clk),
    .rst_n       (rst_n),
    .req_valid   (lk_req_valid),
    .req_ready   (lk_req_ready),
    .req_op      (lk_req_op),
    .req_page    (lk_req_page),
    .rsp_valid   (lk_rsp_valid),
    .rsp_status  (lk_rsp_status),
    .pt_valid    (pt_valid),
    .pt_ready    (pt_ready),
    .pt_src_page (pt_src_page)
  );

  kvq_tb_pagetable u_pagetable (
    .clk         (clk),
    .rst_n       (rst_n),
    .pt_valid    (pt_valid),
    .pt_ready    (pt_ready),
    .pt_src_page (pt_src_page),
    .pt_dst_page (pt_dst_page),
    .pt_fmt      (pt_fmt)
  );

  kvq_tb_ahb u_ahb (
    .hclk      (hclk),
    .hrst_n    (hrst_n),
    .hsel      (ahb_hsel),
    .hwrite    (ahb_hwrite),
    .haddr     (ahb_haddr),
    .htrans    (ahb_htrans),
    .hsize     (ahb_hsize),
    .hwdata    (ahb_hwdata),
    .hreadyout (ahb_hreadyout),
    .hresp     (ahb_hresp),
    .hrdata    (ahb_hrdata)
  );

  // REGISTER MODEL
  logic [31:0] model_control;
  logic [31:0] model_now;
  logic [31:0] model_int4;
  logic [31:0] model_int2;
  logic [31:0] model_irq_enable;
  int unsigned page_serial;
  int unsigned last_source;
  int unsigned source_base;
  int unsigned destination_base;
  int unsigned random_state;
  bit          pool_auto;

  function automatic void reset_model();
    model_control    = 32'h0;
    model_now        = 32'h0;
    model_int4       = 32'hFFFF;
    model_int2       = 32'hFFFF;
    model_irq_enable = 32'h0;
  endfunction

  function automatic logic [31:0] model_value(input logic [11:0] address);
    case (address)
      CONTROL:    return model_control;
      NOW:        return model_now;
      INT4_AGE:   return model_int4;
      INT2_AGE:   return model_int2;
      IRQ_ENABLE: return model_irq_enable;
      default:    return 32'h0;
    endcase
  endfunction

  function automatic logic [1:0] age_format(input int unsigned birth);
    logic [15:0] age;
    age = model_now[15:0] - 16'(birth);
    if (age >= model_int2[15:0]) return 2'b10;
    if (age >= model_int4[15:0]) return 2'b01;
    return 2'b00;
  endfunction

  // The scheduler may see an age register written before the write's response comes back, so every page
  // still queued is given the format of the new value as soon as the write starts.
  function automatic void widen_formats(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] saved_now;
    logic [31:0] saved_int4;
    logic [31:0] saved_int2;
    if (!(address == NOW || address == INT4_AGE || address == INT2_AGE)) return;
    saved_now  = model_now;
    saved_int4 = model_int4;
    saved_int2 = model_int2;
    if (address == NOW) model_now = data & 32'hFFFF;
    if (address == INT4_AGE) model_int4 = data & 32'hFFFF;
    if (address == INT2_AGE) model_int2 = data & 32'hFFFF;
    foreach (pages[source]) begin
      if (pages[source].state == PAGE_QUEUED) pages[source].formats |= age_format(pages[source].birth);
    end
    model_now  = saved_now;
    model_int4 = saved_int4;
    model_int2 = saved_int2;
  endfunction

  function automatic void note_write(input logic [11:0] address, input logic [31:0] data);
    case (address)
      CONTROL:    model_control    = data & 32'h1;
      NOW:        model_now        = data & 32'hFFFF;
      INT4_AGE:   model_int4       = data & 32'hFFFF;
      INT2_AGE:   model_int2       = data & 32'hFFFF;
      IRQ_ENABLE: model_irq_enable = data & 32'h1;
      default: ;
    endcase
    widen_formats(address, data);
  endfunction

  // REGISTER ACCESS
  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    ahb_response_e response;
    logic [31:0]   unused;
    widen_formats(address, data);
    u_ahb.access(1'b1, address, data, 3'd2, 1'b0, response, unused);
    if (response != AHB_OKAY) fail($sformatf("write of %08h to %03h answered %s", data, address, response.name()));
    note_write(address, data);
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    ahb_response_e response;
    u_ahb.access(1'b0, address, 32'h0, 3'd2, 1'b0, response, data);
    if (response != AHB_OKAY) fail($sformatf("read of %03h answered %s", address, response.name()));
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected);
    logic [31:0] value;
    read_register(address, value);
    if (value !== expected) fail($sformatf("register %03h reads %08h, expected %08h", address, value, expected));
  endtask

  task automatic expect_error(input bit write, input logic [11:0] address, input logic [31:0] data,
                              input logic [2:0] size);
    ahb_response_e response;
    logic [31:0]   unused;
    u_ahb.access(write, address, data, size, 1'b0, response, unused);
    if (response != AHB_ERROR)
      fail($sformatf("%s of %03h (HSIZE %0d) answered %s, not ERROR", write ? "write" : "read", address, size,
                     response.name()));
  endtask

  task automatic expect_model_registers();
    expect_register(CONTROL, model_control);
    expect_register(NOW, model_now);
    expect_register(INT4_AGE, model_int4);
    expect_register(INT2_AGE, model_int2);
    expect_register(IRQ_ENABLE, model_irq_enable);
  endtask

  task automatic expect_reset_registers();
    reset_model();
    expect_register(CAPABILITY, CAPABILITY_VALUE);
    expect_model_registers();
    expect_register(QUEUE_FREE, 32'd256);
    expect_register(STATUS, IDLE_STATUS);
    expect_register(COMMITS, 32'd0);
    expect_register(ERR_STATUS, 32'd0);
    expect_register(ERR_LO, 32'd0);
    expect_register(ERR_HI, 32'd0);
  endtask

  task automatic expect_irq(input logic expected);
    repeat (6) @(posedge hclk);
    if (ahb_irq !== expected) fail($sformatf("ahb_irq is %b, expected %b", ahb_irq, expected));
  endtask

  // SOURCE PAGES
  function automatic logic [7:0] random_scale();
    int unsigned choice;
    choice = draw(random_state) % 16;
    if (choice == 0) return 8'h00;
    if (choice == 1) return 8'h7F;
    if (choice == 2) return 8'hFF;
    if (choice == 3) return 8'(pick(random_state, 1, 7));
    if (choice == 4) return 8'h80 | 8'(pick(random_state, 8'h20, 8'h50));
    return 8'(pick(random_state, 8'h18, 8'h60));
  endfunction

  // Loops run over whole pages rather than rows because the simulator unrolls short constant loops, and this
  // function is inlined at every push.
  function automatic void fill_source(input int unsigned source, input int kind, input int unsigned serial);
    byte signed      data [4096];
    logic [7:0]      scales [128];
    int unsigned     amplitude [128];
    int unsigned     ties [12];
    longint unsigned base;

    ties = '{17, 19, 34, 38, 68, 76, 124, 119, 9, 120, 127, 128};
    for (int c = 0; c < 128; c++) begin
      amplitude[c] = pick(random_state, 0, 128);
      if (draw(random_state) % 4 == 0) amplitude[c] = 128;
      if (kind == KIND_BOUNDARY) amplitude[c] = ties[(c + serial) % 12];
      scales[c] = random_scale();
      if (kind == KIND_BOUNDARY) begin
        case (c / 16)
          0, 1:    scales[c] = 8'h38;                                   // 1.0
          2:       scales[c] = 8'h4E;                                   // 7.0
          3:       scales[c] = (c % 2 == 0) ? 8'h48 : 8'hC8;            // 4.0, bit 7 ignored
          4:       scales[c] = (c % 3 == 0) ? 8'h7F : ((c % 3 == 1) ? 8'h7E : 8'hFE);
          5:       scales[c] = 8'(1 + c % 7);                           // subnormal
          6:       amplitude[c] = 0;
          default: ;
        endcase
      end
      if (kind == KIND_RESIDUAL) scales[c] = 8'h38;
    end

    for (int element = 0; element < 4096; element++) begin
      int c;
      int t;
      int value;
      c = element % 128;
      t = element / 128;
      value = int'(pick(random_state, 0, 2 * amplitude[c])) - int'(amplitude[c]);
      if (value > 127) value = 127;
      if (kind == KIND_RESIDUAL) begin
        // Half the channels saturate with residual 63 at the last token, the other half start their page
        // with a small token that codes to 0 only from a zero residual. Which half is which changes from page
        // to page, so a lane sees both orders.
        bit saturate;
        saturate = ((c / 32) % 2 == 0) ? serial[0] : serial[2];
        if (c % 32 >= 24) saturate = !saturate;
        if (saturate) value = (t == 31 && c % 2 == 0) ? 0 : 118;
        else value = (t == 0) ? 4 : ((t == 31) ? 118 : 0);
      end
      data[element] = byte'(value);
    end
    if (kind == KIND_BOUNDARY) begin
      for (int c = 0; c < 128; c++) begin
        int peak;
        peak = (c % 2 == 0 || amplitude[c] == 128) ? -int'(amplitude[c]) : int'(amplitude[c]);
        data[128 * pick(random_state, 0, 31) + c] = byte'(peak);
      end
    end

    base = frame_base(source);
    for (int index = 0; index < 4096 + 128; index++) begin
      logic [511:0] line;
      logic [7:0]   value;
      longint unsigned address;
      address = base + index;
      value   = (index < 4096) ? data[index] : scales[index - 4096];
      line    = (index % 64 == 0) ? '0 : lines[address >> 6];
      line[8 * (index % 64) +: 8] = value;
      lines[address >> 6] = line;
    end
  endfunction

  function automatic int unsigned next_source();
    page_serial++;
    return 24'(source_base + page_serial * 37);
  endfunction

  // DESCRIPTOR PUSHES
  // A push's page is recorded before the push so that reads never race the record; a refused push drops it.
  task automatic push_page(input int unsigned source, input int unsigned birth, input int kind, input bit immediate,
                           input int expect_okay, output ahb_response_e response, output int unsigned cycles);
    int unsigned   destination;
    ahb_response_e low_response;
    logic [31:0]   low;
    logic [31:0]   high;
    real           started;
    real           completed;
    bit            core_met;
    last_source = source;
    destination = 24'(destination_base + page_serial * 41);
    fill_source(source, kind, page_serial);
    pages[source]          = new_page(source, destination, birth);
    pages[source].formats  = age_format(birth);
    pages[source].optional = 1'b1;
    frame_source[destination] = source;
    low  = {destination[7:0], source[23:0]};
    high = {birth[15:0], destination[23:8]};
    started = $realtime;
    u_ahb.push(low, high, immediate, low_response, response, cycles);
    completed = $realtime;
    core_met  = core_reset || core_reset_time > started;
    if (expect_okay == 1 && (low_response != AHB_OKAY || response != AHB_OKAY))
      fail($sformatf("push of page %06h answered %s, %s", source, low_response.name(), response.name()));
    if (expect_okay == 0 && response != AHB_ERROR)
      fail($sformatf("push of page %06h answered %s, not ERROR", source, response.name()));
    // A push that completed before rst_n fell was cleared with the queue; one that completed after it may
    // still have landed. A push cut by hrst_n alone may or may not have been taken.
    if (response == AHB_OKAY && core_met && core_reset_time <= completed) begin
      pages[source].state    = PAGE_QUEUED;
      pages[source].optional = 1'b1;
    end else if (response == AHB_OKAY) begin
      pages[source].optional = 1'b0;
    end else if (response == AHB_ABORTED && !core_met) begin
      pages[source].optional = 1'b1;
    end else begin
      pages[source].state = PAGE_DROPPED;
    end
  endtask

  task automatic push(input int unsigned birth, input int kind);
    ahb_response_e response;
    int unsigned   cycles;
    push_page(next_source(), birth, kind, 1'b0, 1, response, cycles);
  endtask

  task automatic push_held(input int unsigned birth, output int unsigned source);
    push(birth, KIND_RANDOM);
    source = last_source;
  endtask

  // One page for each birth stamp, pushed back to back in a single batch; sources come back in push order.
  task automatic push_series(input int unsigned births [$], output int unsigned sources [$],
                             output int unsigned most_waits);
    logic [63:0]   descriptors [$];
    ahb_response_e responses [$];
    int unsigned   waits [$];
    sources.delete();
    foreach (births[index]) begin
      int unsigned source;
      int unsigned destination;
      source      = next_source();
      destination = 24'(destination_base + page_serial * 41);
      fill_source(source, KIND_RANDOM, page_serial);
      pages[source]             = new_page(source, destination, births[index]);
      pages[source].formats     = age_format(births[index]);
      frame_source[destination] = source;
      last_source = source;
      sources.push_back(source);
      descriptors.push_back({16'(births[index]), 16'(destination >> 8), 8'(destination), 24'(source)});
    end
    u_ahb.push_series(descriptors, responses, waits);
    most_waits = 0;
    foreach (sources[index]) begin
      if (responses[index] != AHB_OKAY)
        fail($sformatf("push %0d of a back-to-back series (page %06h) answered %s", index, sources[index],
                       responses[index].name()));
      if (waits[index] > most_waits) most_waits = waits[index];
    end
  endtask

  // RESETS
  function automatic void drop_pages();
    foreach (pages[source]) begin
      if (in_flight(pages[source].state)) begin
        pages[source].state    = PAGE_DROPPED;
        pages[source].optional = 1'b0;
      end
    end
    commits = 0;
  endfunction

  task automatic assert_core_reset();
    rst_n           = 1'b0;
    core_reset      = 1'b1;
    core_reset_edge = cycle;
    core_reset_time = $realtime;
    drop_pages();
  endtask

  task automatic release_core_reset();
    @(posedge clk);
    #0.1;
    rst_n      = 1'b1;
    core_reset = 1'b0;
    reset_model();
  endtask

  task automatic assert_fabric_reset();
    hrst_n            = 1'b0;
    fabric_reset      = 1'b1;
    fabric_reset_time = $realtime;
  endtask

  task automatic release_fabric_reset();
    @(posedge hclk);
    #0.1;
    hrst_n       = 1'b1;
    fabric_reset = 1'b0;
  endtask

  // Holds a reset for its minimum: 32 clk edges, and 8 hclk edges in parallel.
  task automatic hold_reset();
    fork
      repeat (CORE_RESET_EDGES) @(posedge clk);
      repeat (HCLK_RESET_EDGES) @(posedge hclk);
    join
  endtask

  task automatic pulse_core_reset();
    assert_core_reset();
    hold_reset();
    release_core_reset();
  endtask

  // LOOKUP POOL
  always @(posedge clk) begin
    if (pool_auto && cycle % 8 == 0) begin
      lookup_pages.delete();
      foreach (pages[source]) begin
        if (in_flight(pages[source].state) && lookup_pages.size() < 48) lookup_pages.push_back(source);
      end
      lookup_pages.push_back(24'hFFFFFF);
      lookup_pages.push_back(24'h000000);
    end
  end

  // DRAIN
  // Waits until every page pushed has committed or failed, the engines hold nothing and the tracker is empty.
  task automatic drain(input longint unsigned limit);
    longint unsigned deadline;
    int unsigned     saved_rate;
    logic [31:0]     value;
    deadline   = cycle + limit;
    saved_rate = lookup_permille;
    forever begin
      string stuck;
      stuck = "";
      foreach (pages[source]) begin
        if ((pages[source].state == PAGE_QUEUED && !pages[source].optional) || pages[source].state == PAGE_ACTIVE)
          stuck = {stuck, $sformatf(" %06h (%s, %0d reads, %0d writes, %0d responses)", source,
                                    pages[source].state.name(), pages[source].next_read, pages[source].writes,
                                    pages[source].responses)};
      end
      if (stuck.len() == 0) break;
      if (cycle > deadline) fail($sformatf("pages never committed:%s", stuck));
      if (cycle + 3000 > deadline) lookup_permille = 0;
      repeat (16) @(posedge clk);
    end
    lookup_permille = 0;
    while (held[0] + held[1] + held[2] + held[3] != 0 || commands[0].size() + commands[1].size() +
           commands[2].size() + commands[3].size() != 0) begin
      if (cycle > deadline)
        fail($sformatf("lookup engines hold %0d %0d %0d %0d requests and hits, %0d commands left", held[0], held[1],
                       held[2], held[3], commands[0].size() + commands[1].size() + commands[2].size() +
                       commands[3].size()));
      @(posedge clk);
    end
    forever begin
      read_register(STATUS, value);
      if (value == IDLE_STATUS) break;
      if (cycle > deadline) fail($sformatf("STATUS stays %08h after every page retired", value));
      repeat (16) @(posedge clk);
    end
    foreach (pages[source]) begin
      if (pages[source].state == PAGE_FAILED) pages[source].state = PAGE_RETIRED;
      if (pages[source].state == PAGE_QUEUED) pages[source].state = PAGE_DROPPED;
    end
    lookup_permille = saved_rate;
  endtask

  function automatic int unsigned committed_pages();
    int unsigned total;
    total = 0;
    foreach (pages[source]) if (pages[source].state == PAGE_COMMITTED) total++;
    return total;
  endfunction

  task automatic expect_quiet(input int unsigned commit_count);
    expect_register(QUEUE_FREE, 32'd256);
    expect_register(STATUS, IDLE_STATUS);
    expect_register(COMMITS, commit_count);
  endtask

  task automatic wait_commits(input int unsigned target, input longint unsigned limit);
    longint unsigned deadline;
    deadline = cycle + limit;
    while (commits < target) begin
      if (cycle > deadline) fail($sformatf("%0d of %0d commits after %0d edges", commits, target, limit));
      @(posedge clk);
    end
  endtask

  task automatic set_ages(input logic [15:0] now, input logic [15:0] int4_age, input logic [15:0] int2_age);
    write_register(NOW, now);
    write_register(INT4_AGE, int4_age);
    write_register(INT2_AGE, int2_age);
  endtask

  task automatic start_run();
    assert_core_reset();
    assert_fabric_reset();
    core_reset_edge = 0;
    repeat (40) @(posedge clk);
    release_fabric_reset();
    release_core_reset();
    repeat (24) @(posedge clk);
    expect_reset_registers();
    expect_irq(1'b0);
  endtask

  // HELD READ LATENCY
  // A page alone on an idle lane whose R beats are held until all 33 of its bursts are requested. Its scale
  // beats then land in the lane ahead of its last token, so the lane's scale steps wait only for the groups
  // of that token. The limits are the RTL's latencies from the edge R resumes to the commit offer, so an
  // extra cycle anywhere on that path fails the run.
  localparam longint unsigned INT4_LATENCY = 1074;
  localparam longint unsigned INT2_LATENCY = 946;

  task automatic expect_held_latency(input int unsigned birth, input longint unsigned limit);
    int unsigned     source;
    longint unsigned deadline;
    longint unsigned resumed;
    r_valid_permille = 0;
    push_held(birth, source);
    deadline = cycle + 2000;
    while (pages[source].next_read != 33) begin
      if (cycle > deadline) fail($sformatf("page %06h never requested its scales with R held back", source));
      @(posedge clk);
    end
    repeat (20) @(posedge clk);
    #0.1;
    r_valid_permille = 1000;
    resumed          = cycle;
    drain(8000);
    if (pages[source].offer_edge - resumed > limit)
      fail($sformatf("page %06h (%s) offered %0d edges after R resumed, more than %0d", source,
                     (pages[source].format == 1) ? "INT2" : "INT4", pages[source].offer_edge - resumed, limit));
  endtask

  // RUN: WORKLOAD
  // All-INT4 pages with a memory that never stalls; the window between the 8th and the 40th commit is steady.
  task automatic run_workload();
    int unsigned   pushes;
    int unsigned   push_total;
    logic [31:0]   capability;
    ahb_response_e response;
    int unsigned   cycles;
    real           cycles_per_page;
    pushes     = 48;
    push_total = 0;
    lookup_permille = 30;
    hold_min        = 0;
    hold_max        = 6;
    pool_auto       = 1'b1;
    set_ages(16'h0100, 16'h0010, 16'h8000);
    for (int index = 0; index < pushes; index++) begin
      push_page(next_source(), 0, KIND_RANDOM, 1'b0, 1, response, cycles);
      push_total += cycles;
    end
    expect_register(QUEUE_FREE, 32'd256 - pushes);
    read_register(CAPABILITY, capability);
    write_register(CONTROL, 32'h1);
    wait_commits(8, 20000);
    staging_window = 1'b1;
    wait_commits(40, 20000);
    staging_window = 1'b0;
    drain(20000);
    expect_quiet(pushes);
    cycles_per_page = real'(commit_edges[39] - commit_edges[7]) * real'(kvq_pkg::LANES) / 32.0;
    $display("FIGURE cycles_per_page %0.2f", cycles_per_page);
    $display("FIGURE channels_per_cycle %0d", capability[7:0]);
    $display("FIGURE push_cycles %0.2f", real'(push_total) / real'(pushes));

    // Latency of an INT4 and an INT2 page with R held back
    pool_auto       = 1'b0;
    lookup_permille = 0;
    repeat (16) @(posedge clk);
    expect_held_latency(16'h0000, INT4_LATENCY);
    expect_held_latency(16'h8100, INT2_LATENCY);
    expect_quiet(pushes + 2);
  endtask

  // RUN: MIXED FORMATS
  task automatic run_mixed();
    pool_auto         = 1'b1;
    lookup_permille   = 150;
    hold_max          = 30;
    ar_ready_permille = 800;
    r_valid_permille  = 850;
    aw_ready_permille = 850;
    w_ready_permille  = 900;
    b_valid_permille  = 800;
    pt_ready_permille = 700;
    set_ages(16'h0200, 16'h0040, 16'h0100);
    write_register(CONTROL, 32'h1);
    for (int index = 0; index < 40; index++) begin
      int unsigned birth;
      case (index % 4)
        0: birth = 16'h0000;                 // age 0x200: INT2
        1: birth = 16'h0180;                 // age 0x080: INT4
        2: birth = 16'hFF00;                 // age 0x300 across the wrap: INT2
        3: birth = 16'h01C0;                 // age 0x040, exactly the INT4 threshold
      endcase
      push(birth, (index % 3 == 0) ? KIND_RESIDUAL : ((index % 3 == 1) ? KIND_BOUNDARY : KIND_RANDOM));
    end
    for (int index = 0; index < 4; index++) push(16'h01F0 - 16 * index, KIND_RESIDUAL);
    push(16'h0201, KIND_BOUNDARY);
    push(16'h0202, KIND_BOUNDARY);
    repeat (4000) @(posedge clk);
    write_register(NOW, 16'h0300);
    drain(40000);
    expect_quiet(committed_pages());
  endtask

  // RUN: LOOKUPS AGAINST COMMITS
  task automatic command(input int port, input longint unsigned at_edge, input bit releasing, input int unsigned page,
                         input int unsigned hold);
    command_t entry;
    entry.accepted  = at_edge;
    entry.releasing = releasing;
    entry.page    = page;
    entry.hold    = hold;
    commands[port].push_back(entry);
  endtask

  task automatic wait_active(input int unsigned source);
    longint unsigned deadline;
    deadline = cycle + 4000;
    while (!(pages[source].state == PAGE_ACTIVE && pages[source].writes >= 33)) begin
      if (cycle > deadline) fail($sformatf("page %06h never reached its last write", source));
      @(posedge clk);
    end
  endtask

  // 16 lookups of one page over four edges, one answered retry, then releases beside lookups
  task automatic count_to_limit(input int unsigned page);
    longint unsigned start;
    start = cycle + 4;
    for (int step = 0; step < 4; step++) begin
      for (int port = 0; port < 4; port++) command(port, start + step, 1'b0, page, 600);
    end
    for (int port = 0; port < 2; port++) command(port, start + 10, 1'b1, page, 0);
    for (int port = 2; port < 4; port++) command(port, start + 10, 1'b0, page, 600);
    for (int port = 0; port < 4; port++) command(port, start + 12, 1'b0, page, 600);
    for (int port = 0; port < 4; port++) command(port, start + 20, 1'b1, page, 0);
    for (int port = 0; port < 4; port++) command(port, start + 21, 1'b1, page, 0);
    for (int port = 0; port < 4; port++) command(port, start + 22, 1'b0, page, 20);
    for (int port = 0; port < 4; port++) command(port, start + 23, 1'b1, page, 0);
    repeat (40) @(posedge clk);
  endtask

  task automatic run_race();
    int unsigned     page;
    longint unsigned start;
    longint unsigned delay;
    set_ages(16'h0100, 16'h0010, 16'h8000);
    write_register(CONTROL, 32'h1);

    // Reader count to its limit: 16 lookups over four edges, then releases beside lookups
    hold_last_response = 1'b1;
    release_edge       = 64'hFFFF_FFFF_FFFF;
    push_held(0, page);
    wait_active(page);
    count_to_limit(page);
    release_edge = cycle;
    drain(8000);

    // Commit offered while pt_ready is low
    pt_hold      = 1'b1;
    pt_hold_page = 24'hFFFFFF;
    push_held(0, page);
    pt_hold_page = page;
    while (pages[page].offer_edge == 0) @(posedge clk);
    start = cycle + 3;
    for (int step = 0; step < 6; step++) begin
      for (int port = 0; port < 4; port++) command(port, start + step, 1'b0, page, 5);
    end
    repeat (16) @(posedge clk);
    pt_hold = 1'b0;
    for (int port = 0; port < 4; port++) command(port, cycle + 6, 1'b0, page, 5);
    drain(8000);

    // Lookups swept across the commit's issue edge. The first page measures the delay from its last B
    // response to the commit offer; each later one puts a lookup on one edge around that offer.
    hold_last_response = 1'b1;
    delay = 0;
    for (int offset = -6; offset <= 2; offset++) begin
      release_edge = 64'hFFFF_FFFF_FFFF;
      push_held(0, page);
      wait_active(page);
      repeat (8) @(posedge clk);
      release_edge = cycle + 4;
      if (delay != 0) begin
        command(0, longint'(release_edge + delay) + longint'(offset), 1'b0, page, 2);
        command(2, longint'(release_edge + delay) + longint'(offset), 1'b0, page, 0);
      end
      drain(8000);
      if (delay == 0) begin
        delay = pages[page].offer_edge - release_edge;
        offset--;
      end
    end
    hold_last_response = 1'b0;

    // Random lookups and releases on pages in flight, short holds
    pool_auto       = 1'b1;
    lookup_permille = 450;
    hold_min        = 0;
    hold_max        = 6;
    held_limit      = 4;
    for (int index = 0; index < 16; index++) push(0, KIND_RANDOM);
    drain(30000);
    expect_quiet(committed_pages());
    $display("race coverage: %0d retries at the count limit, %0d lookups met by a commit (%0d in its issue cycle)",
             retries_at_limit, answers_at_commit, compare_races);
    $display("race coverage: %0d edges with one page on all four ports, %0d with a release beside a lookup",
             shared_cycles, release_lookup_cycles);
    if (retries_at_limit == 0 || answers_at_commit == 0 || shared_cycles == 0 || release_lookup_cycles == 0)
      fail("the race run missed one of its directed cases");
  endtask

  // RUN: BACK-PRESSURE
  task automatic run_backpressure();
    int unsigned     first_serial;
    longint unsigned deadline;
    pool_auto         = 1'b1;
    lookup_permille   = 250;
    hold_max          = 80;
    ar_ready_permille = 450;
    r_valid_permille  = 550;
    aw_ready_permille = 400;
    w_ready_permille  = 500;
    b_valid_permille  = 450;
    pt_ready_permille = 350;
    r_latency         = 5;
    set_ages(16'h0100, 16'h0010, 16'h0080);
    write_register(CONTROL, 32'h1);
    for (int index = 0; index < 20; index++) push((index % 2 == 0) ? 16'h0000 : 16'h00C0, KIND_RANDOM);
    drain(60000);
    ar_ready_permille = 1000;
    r_valid_permille  = 1000;
    aw_ready_permille = 0;
    for (int index = 0; index < 4; index++) push(0, KIND_RANDOM);
    repeat (1500) @(posedge clk);
    aw_ready_permille = 1000;
    w_ready_permille  = 0;
    repeat (600) @(posedge clk);
    w_ready_permille  = 1000;
    drain(30000);

    // Second scale beat held back, so that a lane's scale step reaches the upper 64 channels before their
    // old scales are in; the pages alternate between INT2 and INT4
    lookup_permille = 40;
    hold_max        = 20;
    scale_gap       = 120;
    for (int index = 0; index < 8; index++) push((index % 2 == 0) ? 16'h0000 : 16'h00C0, KIND_RANDOM);
    drain(30000);
    scale_gap = 0;

    // pt_ready held low until every tracker entry holds a page, then the ready pages commit together. Lookups
    // are made rare here, because at the usual rate 40 pages in flight nearly always hold a counted reader.
    pt_ready_permille = 0;
    lookup_permille   = 40;
    hold_max          = 20;
    first_serial      = page_serial + 1;
    for (int index = 0; index < 40; index++) push((index % 2 == 0) ? 16'h0000 : 16'h00C0, KIND_RANDOM);
    deadline = cycle + 40000;
    for (int serial = first_serial; serial < first_serial + kvq_pkg::ENTRIES; serial++) begin
      int unsigned source;
      source = 24'(source_base + serial * 37);
      while (pages[source].responses != ((pages[source].formats == 2'b10) ? 18 : 34)) begin
        if (cycle > deadline)
          fail($sformatf("page %0d of 40 (%06h) never got its B responses with pt_ready low", serial - first_serial,
                         source));
        repeat (16) @(posedge clk);
      end
    end
    repeat (200) @(posedge clk);
    expect_register(STATUS, 32'(kvq_pkg::ENTRIES));
    expect_register(QUEUE_FREE, 32'd256 - 40 + kvq_pkg::ENTRIES);
    for (int serial = first_serial; serial < first_serial + 40; serial++) begin
      int unsigned source;
      bit          waiting;
      source  = 24'(source_base + serial * 37);
      waiting = serial >= first_serial + kvq_pkg::ENTRIES;
      if (waiting != (pages[source].state == PAGE_QUEUED && pages[source].next_read == 0))
        fail($sformatf("page %0d of 40 (%06h) is %s with the tracker full", serial - first_serial, source,
                       pages[source].state.name()));
    end
    pt_ready_permille = 350;
    drain(60000);
    expect_quiet(committed_pages());

    // W held back hard with INT2 pages on even lanes and INT4 pages on odd ones. An odd lane then drains its
    // packed buffers more slowly, so its next page is read after the following lane's, and the scale
    // engine meets lanes out of turn.
    ar_ready_permille = 1000;
    r_valid_permille  = 1000;
    aw_ready_permille = 1000;
    w_ready_permille  = 150;
    b_valid_permille  = 1000;
    pt_ready_permille = 1000;
    r_latency         = 2;
    for (int index = 0; index < 24; index++) push((index % 2 == 0) ? 16'h0000 : 16'h00C0, KIND_RANDOM);
    drain(80000);
    expect_quiet(committed_pages());
  endtask

  // RUN: ERROR RESPONSES
  task automatic error_page(input int read_beat, input int write_burst, input logic [1:0] response,
                            output logic [31:0] low, output logic [31:0] high);
    int unsigned source;
    push_held(0, source);
    pages[source].read_fault_beat      = read_beat;
    pages[source].read_fault_response  = (read_beat >= 0) ? response : 2'b00;
    pages[source].write_fault_burst    = write_burst;
    pages[source].write_fault_response = (write_burst >= 0) ? response : 2'b00;
    low  = {pages[source].destination[7:0], source[23:0]};
    high = {pages[source].birth[15:0], pages[source].destination[23:8]};
  endtask

  task automatic run_errors();
    logic [31:0] first_low;
    logic [31:0] first_high;
    logic [31:0] low;
    logic [31:0] high;
    pool_auto       = 1'b1;
    lookup_permille = 200;
    hold_max        = 50;
    set_ages(16'h0100, 16'h0010, 16'h8000);
    write_register(IRQ_ENABLE, 32'h1);
    write_register(CONTROL, 32'h1);

    // Data beat SLVERR: logged, interrupt
    push(0, KIND_RANDOM);
    error_page(10, -1, 2'b10, first_low, first_high);
    push(0, KIND_RANDOM);
    push(0, KIND_RANDOM);
    drain(20000);
    expect_register(ERR_STATUS, 32'h1);
    expect_register(ERR_LO, first_low);
    expect_register(ERR_HI, first_high);
    expect_irq(1'b1);

    // B DECERR on one burst: a second failure is only flagged
    error_page(-1, 5, 2'b11, low, high);
    push(0, KIND_RANDOM);
    drain(20000);
    expect_register(ERR_STATUS, 32'h3);
    expect_register(ERR_LO, first_low);
    expect_register(ERR_HI, first_high);

    write_register(ERR_STATUS, 32'h3);
    expect_register(ERR_STATUS, 32'h0);
    expect_irq(1'b0);

    // Scale beat DECERR with the interrupt masked
    write_register(IRQ_ENABLE, 32'h0);
    error_page(65, -1, 2'b11, first_low, first_high);
    push(0, KIND_RANDOM);
    drain(20000);
    expect_register(ERR_STATUS, 32'h1);
    expect_register(ERR_LO, first_low);
    expect_register(ERR_HI, first_high);
    expect_irq(1'b0);
    write_register(IRQ_ENABLE, 32'h1);
    expect_irq(1'b1);
    write_register(ERR_STATUS, 32'h1);
    expect_register(ERR_STATUS, 32'h0);
    expect_irq(1'b0);

    // DECERR on every B of a page, SLVERR on the last B of another, with good pages between
    error_page(-1, 99, 2'b11, first_low, first_high);
    push(0, KIND_RANDOM);
    error_page(-1, 33, 2'b10, low, high);
    error_page(0, -1, 2'b10, low, high);
    push(0, KIND_RANDOM);
    drain(30000);
    expect_register(ERR_STATUS, 32'h3);
    expect_irq(1'b1);
    write_register(ERR_STATUS, 32'h3);
    expect_register(ERR_STATUS, 32'h0);
    expect_irq(1'b0);
    for (int index = 0; index < 6; index++) push(0, KIND_RANDOM);
    drain(30000);

    // Failures in a full tracker, then the same entries again with good pages
    fill_tracker(1'b1);
    fill_tracker(1'b0);

    // Failed pages low and high in the tracker, ready to retire together
    fill_every_entry();
    expect_quiet(committed_pages());
  endtask

  // Pages 12, 29 and 30 of 32 fail on a data beat while pt_ready is low, so that their entries are ready to
  // retire in the same cycle once the offered commit is taken. Lookups stay off, because a counted hit
  // would let one of them retire alone. They must retire one at a time, each counted out of STATUS.
  task automatic fill_every_entry();
    int unsigned sources [$];
    logic [63:0] failed [$];
    logic [31:0] low;
    logic [31:0] high;
    bit          failing;
    pt_ready_permille = 0;
    lookup_permille   = 0;
    for (int index = 0; index < kvq_pkg::ENTRIES; index++) begin
      failing = index == 12 || index == 29 || index == 30;
      if (failing) begin
        error_page(index, -1, 2'b10, low, high);
        failed.push_back({high, low});
      end else begin
        push(0, KIND_RANDOM);
      end
      sources.push_back(last_source);
    end

    wait_held_responses(sources);
    expect_register(STATUS, 32'(kvq_pkg::ENTRIES));

    pt_ready_permille = 1000;
    drain(30000);
    foreach (sources[index]) begin
      failing = index == 12 || index == 29 || index == 30;
      if ((pages[sources[index]].state == PAGE_COMMITTED) == failing)
        fail($sformatf("page %0d of 32 (%06h) ends %s", index, sources[index], pages[sources[index]].state.name()));
    end
    expect_logged_failure(failed);
    expect_register(ERR_STATUS, 32'h0);
    lookup_permille = 200;
  endtask

  // With pt_ready low and the tracker empty, page k of a batch takes tracker entry k and keeps it. Pages 22
  // to 24 fail on a data beat and wait behind the offered commit, so they are ready to retire together;
  // meanwhile the reader count of page 25 is taken to its limit. The entries are then reused by good pages.
  task automatic fill_tracker(input bit failures);
    int unsigned sources [$];
    logic [63:0] failed [$];
    logic [31:0] low;
    logic [31:0] high;
    pt_ready_permille = 0;
    lookup_permille   = 0;
    for (int index = 0; index < 28; index++) begin
      if (failures && index >= 22 && index <= 24) begin
        error_page(8 * index - 160, -1, (index % 2 == 0) ? 2'b10 : 2'b11, low, high);
        failed.push_back({high, low});
      end else begin
        push(0, KIND_RANDOM);
      end
      sources.push_back(last_source);
    end

    wait_held_responses(sources);
    count_to_limit(sources[25]);
    expect_register(STATUS, 32'd28);

    pt_ready_permille = 1000;
    lookup_permille   = 200;
    drain(30000);
    foreach (sources[index]) begin
      if ((pages[sources[index]].state == PAGE_COMMITTED) == (failures && index >= 22 && index <= 24))
        fail($sformatf("page %0d of 28 (%06h) ends %s", index, sources[index], pages[sources[index]].state.name()));
    end
    if (failures) expect_logged_failure(failed);
    expect_register(ERR_STATUS, 32'h0);
  endtask

  // Every INT4 page of a batch held by pt_ready low must get all 34 B responses.
  task automatic wait_held_responses(input int unsigned sources [$]);
    longint unsigned deadline;
    deadline = cycle + 40000;
    foreach (sources[index]) begin
      while (pages[sources[index]].responses != 34) begin
        if (cycle > deadline) fail($sformatf("page %0d of %0d (%06h) never got its B responses with pt_ready low",
                                             index, sources.size(), sources[index]));
        repeat (16) @(posedge clk);
      end
    end
  endtask

  // both error flags, ERR_LO and ERR_HI naming one of the failed pages, then cleared
  task automatic expect_logged_failure(input logic [63:0] failed [$]);
    logic [31:0] logged_low;
    logic [31:0] logged_high;
    bit          known;
    expect_register(ERR_STATUS, 32'h3);
    read_register(ERR_LO, logged_low);
    read_register(ERR_HI, logged_high);
    known = 1'b0;
    foreach (failed[index]) known |= failed[index] == {logged_high, logged_low};
    if (!known) fail($sformatf("ERR_HI and ERR_LO read %08h %08h, the descriptor of no failed page", logged_high,
                               logged_low));
    write_register(ERR_STATUS, 32'h3);
  endtask

  // RUN: REGISTERS AND A FULL QUEUE
  task automatic run_queue();
    ahb_response_e response;
    logic [31:0]   value;
    int unsigned   cycles;
    int unsigned   first_extra;
    int unsigned   births [$];
    int unsigned   sources [$];
    int unsigned   most_waits;
    real           saved_period;
    longint unsigned deadline;

    write_register(NOW, 32'hFFFF_FFFF);
    expect_register(NOW, 32'h0000_FFFF);
    write_register(CONTROL, 32'hFFFF_FFFE);
    expect_register(CONTROL, 32'h0);
    write_register(IRQ_ENABLE, 32'hFFFF_FFFF);
    expect_register(IRQ_ENABLE, 32'h1);
    write_register(IRQ_ENABLE, 32'h0);
    write_register(INT4_AGE, 32'h5A5A_A5A5);
    write_register(INT2_AGE, 32'hA5A5_5A5A);
    expect_model_registers();
    expect_error(1'b1, CAPABILITY, 32'h0, 3'd2);
    expect_error(1'b1, QUEUE_FREE, 32'h0, 3'd2);
    expect_error(1'b1, STATUS, 32'hFFFF_FFFF, 3'd2);
    expect_error(1'b1, COMMITS, 32'h1234, 3'd2);
    expect_error(1'b1, ERR_LO, 32'h1, 3'd2);
    expect_error(1'b1, ERR_HI, 32'h1, 3'd2);
    expect_error(1'b0, 12'h038, 32'h0, 3'd2);
    expect_error(1'b1, 12'h038, 32'h1, 3'd2);
    expect_error(1'b0, 12'hFFC, 32'h0, 3'd2);
    expect_error(1'b1, 12'h100, 32'h1, 3'd2);
    expect_error(1'b1, NOW, 32'h0000_1111, 3'd0);
    expect_error(1'b1, NOW, 32'h0000_2222, 3'd1);
    expect_error(1'b0, NOW, 32'h0, 3'd0);
    expect_error(1'b1, CONTROL, 32'h1, 3'd3);
    u_ahb.access(1'b0, DESC_LO, 32'h0, 3'd2, 1'b0, response, value);
    if (response != AHB_OKAY) fail($sformatf("read of DESC_LO answered %s", response.name()));
    expect_register(CAPABILITY, CAPABILITY_VALUE);
    expect_model_registers();
    expect_quiet(0);

    // HRDATA keeps the last read's data through the data phase of a register write
    expect_register(CAPABILITY, CAPABILITY_VALUE);
    u_ahb.access(1'b1, NOW, 32'h0000_1234, 3'd2, 1'b0, response, value);
    if (response != AHB_OKAY) fail($sformatf("write of NOW answered %s", response.name()));
    note_write(NOW, 32'h0000_1234);
    if (value !== CAPABILITY_VALUE)
      fail($sformatf("HRDATA reads %08h as a write of NOW completes, not the %08h of the read before it", value,
                     CAPABILITY_VALUE));
    expect_model_registers();

    // Fill the queue with pages too young to schedule
    pool_auto       = 1'b1;
    lookup_permille = 40;
    set_ages(16'h0010, 16'h8000, 16'hFFFF);
    write_register(CONTROL, 32'h1);
    for (int index = 0; index < 256; index++) begin
      push_page(next_source(), 16'h0010, KIND_RANDOM, 1'b0, 1, response, cycles);
      if (cycles > 8) fail($sformatf("push %0d held for %0d cycles", index, cycles));
    end
    expect_register(QUEUE_FREE, 32'd0);
    first_extra = page_serial + 1;
    for (int index = 0; index < 3; index++) begin
      push_page(next_source(), 16'h0000, KIND_RANDOM, 1'b0, 0, response, cycles);
      if (cycles > 4) fail($sformatf("push to a full queue held for %0d cycles", cycles));
    end
    expect_register(QUEUE_FREE, 32'd0);
    expect_register(STATUS, 32'h0);
    write_register(NOW, 16'h0011);
    expect_register(NOW, 32'h0011);
    expect_register(COMMITS, 32'h0);

    // Lowering the threshold drains the queue
    write_register(INT4_AGE, 16'h0000);
    drain(40000);
    expect_quiet(256);
    for (int serial = first_extra; serial < first_extra + 3; serial++) begin
      int unsigned source;
      source = 24'(source_base + serial * 37);
      if (pages[source].state != PAGE_DROPPED || pages[source].next_read != 0)
        fail($sformatf("refused push of page %06h was read", source));
    end

    // Back-to-back pushes against a slow core clock fill the descriptor FIFO. At the nominal clk the core
    // drains the FIFO faster than the fabric fills it, so clk is stretched for the series; the crossing must
    // hold at any ratio of the two clocks.
    write_register(CONTROL, 32'h0);
    set_ages(16'h0100, 16'h0010, 16'h8000);
    for (int index = 0; index < 12; index++) births.push_back((index == 8) ? 16'h0100 : 16'h0000);
    saved_period = period_ns;
    period_ns    = 12.0;
    repeat (2) @(posedge clk);
    push_series(births, sources, most_waits);
    period_ns = saved_period;
    repeat (2) @(posedge clk);
    if (most_waits == 0) fail("back-to-back pushes never met a full descriptor FIFO");
    expect_register(QUEUE_FREE, 32'd244);

    // Pages ahead of the young one leave in queue order, and it holds the head
    write_register(CONTROL, 32'h1);
    deadline = cycle + 30000;
    for (int index = 0; index < 8; index++) begin
      while (pages[sources[index]].state != PAGE_COMMITTED) begin
        if (cycle > deadline) fail($sformatf("page %06h of the back-to-back series never committed", sources[index]));
        @(posedge clk);
      end
    end
    repeat (200) @(posedge clk);
    for (int index = 8; index < 12; index++) begin
      if (pages[sources[index]].state != PAGE_QUEUED || pages[sources[index]].next_read != 0)
        fail($sformatf("page %06h was read while a younger head waited", sources[index]));
    end
    expect_register(QUEUE_FREE, 32'd252);
    write_register(NOW, 16'h0200);
    drain(20000);
    expect_quiet(268);
  endtask

  // RUN: CORE RESET
  task automatic run_core_reset();
    ahb_response_e   response;
    logic [31:0]     value;
    int unsigned     cycles;
    int unsigned     source;
    int unsigned     first;
    int unsigned     second;
    longint unsigned deadline;

    // Engines hold hits when rst_n falls; after it the tracker is empty and traffic resumes
    pool_auto       = 1'b1;
    lookup_permille = 300;
    hold_min        = 100;
    hold_max        = 400;
    held_limit      = 6;
    set_ages(16'h0100, 16'h0010, 16'h0090);
    write_register(CONTROL, 32'h1);
    for (int index = 0; index < 12; index++) push((index % 2 == 0) ? 16'h0000 : 16'h0080, KIND_RANDOM);
    wait_commits(2, 20000);
    while (held[0] + held[1] + held[2] + held[3] < 6) @(posedge clk);
    assert_core_reset();
    repeat (12) @(posedge clk);
    u_ahb.access(1'b1, NOW, 32'h0000_4321, 3'd2, 1'b0, response, value);
    if (response != AHB_ERROR) fail($sformatf("write during core reset answered %s", response.name()));
    u_ahb.access(1'b0, CONTROL, 32'h0, 3'd2, 1'b0, response, value);
    if (response != AHB_ERROR) fail($sformatf("read during core reset answered %s", response.name()));
    hold_reset();
    release_core_reset();
    write_after_reset(16'h0055, 1'b1);
    repeat (24) @(posedge clk);
    expect_reset_registers();
    hold_min = 0;
    hold_max = 30;
    set_ages(16'h0100, 16'h0010, 16'h0090);
    write_register(CONTROL, 32'h1);
    for (int index = 0; index < 6; index++) push(16'h0000, KIND_RANDOM);
    drain(20000);
    expect_quiet(6);

    // rst_n on each edge of a register write, with pages in flight
    for (int offset = 0; offset < 30; offset++) begin
      set_ages(16'h0100, 16'h0010, 16'h0090);
      write_register(CONTROL, 32'h1);
      push(0, KIND_RANDOM);
      push(0, KIND_RANDOM);
      repeat (offset % 7 * 9) @(posedge clk);
      fork
        begin
          u_ahb.access(1'b1, (offset % 2 == 0) ? NOW : INT2_AGE, 32'h0000_7700 + offset, 3'd2, 1'b0, response, value);
        end
        begin
          repeat (offset + 1) @(posedge clk);
          #0.05;
          pulse_core_reset();
        end
      join
      write_after_reset(16'h0100 + offset, 1'b1);
      repeat (24) @(posedge clk);
      expect_reset_registers();
    end

    // rst_n on each edge of a register read
    for (int offset = 0; offset < 24; offset += 2) begin
      write_register(IRQ_ENABLE, 32'h1);
      fork
        u_ahb.access(1'b0, IRQ_ENABLE, 32'h0, 3'd2, 1'b0, response, value);
        begin
          repeat (offset + 1) @(posedge clk);
          pulse_core_reset();
        end
      join
      if (response == AHB_OKAY && value != 32'h1 && value != 32'h0)
        fail($sformatf("read of IRQ_ENABLE across a core reset returned %08h", value));
      repeat (24) @(posedge clk);
      expect_reset_registers();
    end

    // rst_n on each edge of a descriptor push: nothing may be pushed twice or after the reset
    for (int offset = 0; offset < 16; offset++) begin
      set_ages(16'h0100, 16'h0000, 16'h8000);
      fork
        begin
          source = next_source();
          push_page(source, 16'h0000, KIND_RANDOM, 1'b0, 2, response, cycles);
        end
        begin
          repeat (offset + 1) @(posedge clk);
          pulse_core_reset();
        end
      join
      repeat (24) @(posedge clk);
      read_register(QUEUE_FREE, value);
      if (value != 32'd256 && !(pages[source].optional && value == 32'd255))
        fail($sformatf("QUEUE_FREE reads %0d after a core reset met a push", value));
      set_ages(16'h0100, 16'h0000, 16'h8000);
      write_register(CONTROL, 32'h1);
      repeat (60) @(posedge clk);
      drain(8000);
    end
    expect_quiet(committed_pages() - committed_before_reset());

    // rst_n while control holds a scale word without stream credits. W is held off, so the write manager
    // frees at most one beat of scales and the sender stops on the second page's scales. The pages after
    // the reset must get their own scales, with nothing left over from before it.
    lookup_permille  = 0;
    w_ready_permille = 0;
    set_ages(16'h0100, 16'h0010, 16'h8000);
    write_register(CONTROL, 32'h1);
    push_held(0, first);
    push_held(0, second);
    deadline = cycle + 8000;
    while (pages[first].next_read != 33 || pages[second].next_read != 33) begin
      if (cycle > deadline) fail("two pages never finished their reads with W held off");
      @(posedge clk);
    end
    repeat (400) @(posedge clk);
    pulse_core_reset();
    w_ready_permille = 1000;
    repeat (24) @(posedge clk);
    expect_reset_registers();
    set_ages(16'h0100, 16'h0010, 16'h8000);
    write_register(CONTROL, 32'h1);
    for (int index = 0; index < 8; index++) push(0, KIND_RANDOM);
    drain(20000);
    expect_quiet(8);
  endtask

  function automatic int unsigned committed_before_reset();
    int unsigned total;
    total = 0;
    foreach (pages[source]) begin
      if (pages[source].state == PAGE_COMMITTED && pages[source].commit_edge < core_reset_edge) total++;
    end
    return total;
  endfunction

  // A write of NOW just after a reset ends, on its first hclk cycle when immediate is set: ERROR while the
  // core is still in reset, else it takes effect.
  task automatic write_after_reset(input logic [15:0] data, input bit immediate);
    ahb_response_e response;
    logic [31:0]   value;
    if (!immediate) repeat (4) @(posedge hclk);
    u_ahb.access(1'b1, NOW, data, 3'd2, immediate, response, value);
    repeat (24) @(posedge clk);
    read_register(NOW, value);
    if (response == AHB_OKAY && value != data)
      fail($sformatf("NOW written with %04h on the first cycle after reset reads %08h", data, value));
    if (response == AHB_ERROR && value != 32'h0)
      fail($sformatf("NOW write refused on the first cycle after reset, yet NOW reads %08h", value));
    if (response != AHB_OKAY && response != AHB_ERROR)
      fail($sformatf("first access after reset answered %s", response.name()));
    write_register(NOW, 32'h0);
  endtask

  // RUN: FABRIC RESET
  task automatic run_fabric_reset();
    ahb_response_e response;
    logic [31:0]   value;
    int unsigned   cycles;
    int unsigned   source;
    int unsigned   commits_before;
    logic [11:0]   target;
    logic [31:0]   old_value;
    logic [31:0]   new_value;
    ahb_response_e write_response;
    int unsigned   expected_free;
    longint unsigned deadline;

    pool_auto       = 1'b1;
    lookup_permille = 150;
    hold_max        = 60;
    set_ages(16'h0100, 16'h0010, 16'hF000);
    write_register(IRQ_ENABLE, 32'h1);
    write_register(CONTROL, 32'h1);
    for (int index = 0; index < 12; index++) push(0, KIND_RANDOM);

    // hrst_n alone in mid-traffic: the core goes on committing
    wait_commits(2, 20000);
    commits_before = commits;
    assert_fabric_reset();
    hold_reset();
    repeat (160) @(posedge clk);
    if (commits == commits_before) fail("no commit while hrst_n was low with pages in flight");
    release_fabric_reset();
    repeat (4) @(posedge hclk);
    expect_model_registers();

    // hrst_n on each edge of a register write's crossing
    for (int offset = 0; offset < 34; offset++) begin
      target    = (offset % 3 == 0) ? INT2_AGE : NOW;
      old_value = model_value(target);
      new_value = (target == NOW) ? 32'h0000_0200 + offset : 32'h0000_F100 + offset;
      if (offset % 4 == 0) push(0, KIND_RANDOM);
      widen_formats(target, new_value);
      fork
        u_ahb.access(1'b1, target, new_value, 3'd2, 1'b0, write_response, value);
        begin
          repeat (offset + 1) @(posedge clk);
          #0.05;
          assert_fabric_reset();
          hold_reset();
          release_fabric_reset();
          repeat (4) @(posedge hclk);
        end
      join
      u_ahb.access(1'b0, target, 32'h0, 3'd2, 1'b0, response, value);
      if (response != AHB_OKAY) fail($sformatf("read after hrst_n answered %s", response.name()));
      if (value != old_value && value != new_value)
        fail($sformatf("register %03h reads %08h after hrst_n met its write of %08h over %08h", target, value,
                       new_value, old_value));
      if (write_response == AHB_OKAY && value != new_value)
        fail($sformatf("register %03h reads %08h after its write of %08h completed before hrst_n", target, value,
                       new_value));
      note_write(target, value);
      expect_model_registers();
    end

    // hrst_n on each edge of a descriptor push: a push whose DESC_HI completed is taken exactly once
    for (int offset = 0; offset < 20; offset++) begin
      fork
        begin
          source = next_source();
          push_page(source, 16'h0000, KIND_RANDOM, 1'b0, 2, response, cycles);
        end
        begin
          repeat (offset + 1) @(posedge clk);
          assert_fabric_reset();
          hold_reset();
          release_fabric_reset();
          repeat (4) @(posedge hclk);
        end
      join
      if (offset % 5 == 4) drain(20000);
    end
    drain(30000);
    expect_model_registers();
    expect_quiet(committed_pages());

    // Accesses on the first hclk cycle after hrst_n rises must act as at any other time
    for (int index = 0; index < 3; index++) begin
      assert_fabric_reset();
      hold_reset();
      release_fabric_reset();
      if (index == 0) begin
        u_ahb.access(1'b0, NOW, 32'h0, 3'd2, 1'b1, response, value);
        if (response != AHB_OKAY || value != model_now)
          fail($sformatf("read of NOW on the first cycle after hrst_n answered %s %08h, NOW holds %08h",
                         response.name(), value, model_now));
      end else begin
        widen_formats(NOW, 32'h0000_0600 + index);
        u_ahb.access(1'b1, NOW, 32'h0000_0600 + index, 3'd2, 1'b1, response, value);
        if (response != AHB_OKAY) fail($sformatf("write on the first cycle after hrst_n answered %s", response.name()));
        note_write(NOW, 32'h0000_0600 + index);
        expect_model_registers();
      end
    end

    // hrst_n between the edge that starts a write's crossing and the edge that would raise its request. The
    // address phase is driven 0.1 ns after an hclk edge, taken at the next and starts the crossing at the one
    // after, so the pin falls 5 ns after the first edge. The write must not reach the core.
    repeat (8) @(posedge hclk);
    fork
      u_ahb.access(1'b1, NOW, 32'h0000_0A5A, 3'd2, 1'b0, write_response, value);
      begin
        @(posedge hclk);
        #5.0;
        pulse_fabric_reset();
        repeat (4) @(posedge hclk);
      end
    join
    if (write_response == AHB_OKAY) fail("write of NOW cut by hrst_n before its request answered OKAY");
    expect_model_registers();

    // An erroneous transfer started as hrst_n rises waits exactly 2 cycles, while the fabric reset synchronizer
    // releases, and then gets ERROR
    pulse_fabric_reset();
    u_ahb.access(1'b1, NOW, 32'h0000_0001, 3'd0, 1'b1, response, value);
    if (response != AHB_ERROR || u_ahb.batch[0].waits != 2)
      fail($sformatf("byte write on the first cycle after hrst_n answered %s after %0d wait states, not ERROR after 2",
                     response.name(), u_ahb.batch[0].waits));
    expect_model_registers();

    // QUEUE_FREE after each push and across hrst_n, with the scheduler stopped and then with a young head
    write_register(CONTROL, 32'h0);
    set_ages(16'h0100, 16'h0010, 16'hF000);
    expected_free = 256;
    for (int index = 0; index < 7; index++) begin
      push((index < 5) ? 16'h0000 : 16'h0100, KIND_RANDOM);
      expected_free--;
      expect_register(QUEUE_FREE, expected_free);
      if (index == 1 || index == 4) begin
        pulse_fabric_reset();
        expect_register(QUEUE_FREE, expected_free);
      end
    end
    write_register(CONTROL, 32'h1);
    expected_free = 254;
    deadline      = cycle + 20000;
    do begin
      if (cycle > deadline) fail($sformatf("QUEUE_FREE stays %0d, not %0d, behind a young head", value, expected_free));
      repeat (32) @(posedge clk);
      read_register(QUEUE_FREE, value);
    end while (value != expected_free);
    pulse_fabric_reset();
    expect_register(QUEUE_FREE, expected_free);
    write_register(NOW, 16'h0200);
    drain(20000);
    expect_quiet(committed_pages());
  endtask

  task automatic pulse_fabric_reset();
    assert_fabric_reset();
    hold_reset();
    release_fabric_reset();
  endtask

  // RUN: BOTH RESETS
  task automatic run_both_resets();
    ahb_response_e response;
    logic [31:0]   value;

    pool_auto       = 1'b1;
    lookup_permille = 200;
    hold_max        = 200;
    for (int offset = 0; offset < 24; offset++) begin
      set_ages(16'h0100, 16'h0010, 16'h00A0);
      write_register(IRQ_ENABLE, 32'h1);
      write_register(CONTROL, 32'h1);
      push(0, KIND_RANDOM);
      push(16'h0080, KIND_RANDOM);
      repeat (offset * 5) @(posedge clk);
      fork
        u_ahb.access(1'b1, NOW, 32'h0000_0300 + offset, 3'd2, 1'b0, response, value);
        begin
          repeat (offset % 12 + 1) @(posedge clk);
          assert_core_reset();
          assert_fabric_reset();
          hold_reset();
          case (offset % 3)
            0: begin
                 release_core_reset();
                 release_fabric_reset();
               end
            1: begin
                 release_fabric_reset();
                 repeat (5) @(posedge clk);
                 release_core_reset();
               end
            2: begin
                 release_fabric_reset();
                 release_core_reset();
               end
          endcase
        end
      join
      write_after_reset(16'h0400 + offset, 1'b0);
      repeat (24) @(posedge clk);
      expect_reset_registers();
    end
    set_ages(16'h0100, 16'h0010, 16'h00A0);
    write_register(CONTROL, 32'h1);
    for (int index = 0; index < 8; index++) push((index % 2 == 0) ? 16'h0000 : 16'h0080, KIND_BOUNDARY);
    drain(30000);
    expect_quiet(8);

    // A write on the first hclk cycle after both resets end, in each order of release
    for (int order = 0; order < 2; order++) begin
      assert_core_reset();
      assert_fabric_reset();
      hold_reset();
      if (order == 0) begin
        release_core_reset();
        release_fabric_reset();
      end else begin
        release_fabric_reset();
        release_core_reset();
      end
      write_after_reset(16'h0500 + order, 1'b1);
      repeat (24) @(posedge clk);
      expect_reset_registers();
    end
  endtask

  // RUN: RANDOM START STATE
  task automatic run_random_start();
    pool_auto       = 1'b1;
    lookup_permille = 150;
    hold_max        = 40;
    set_ages(16'h0100, 16'h0010, 16'h00A0);
    write_register(CONTROL, 32'h1);
    for (int index = 0; index < 12; index++)
      push((index % 3 == 0) ? 16'h0000 : 16'h0080, (index % 2 == 0) ? KIND_BOUNDARY : KIND_RESIDUAL);
    drain(30000);
    expect_quiet(12);
  endtask

  // SEQUENCE
  string revision;

  initial begin
    cycle           = 0;
    watchdog_edges  = 400000;
    core_reset_time   = 0.0;
    fabric_reset_time = 0.0;
    last_source       = 0;
    page_serial     = 0;
    pool_auto       = 1'b0;
    defaults();
    reset_model();
    core_reset   = 1'b1;
    fabric_reset = 1'b1;
    if (!$value$plusargs("test=%s", test)) test = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    // $test$plusargs matches by prefix, so +eco counts only when neither +eco_lane nor +eco_ctrl is given.
    eco_lane = $test$plusargs("eco_lane");
    eco_ctrl = $test$plusargs("eco_ctrl");
    if (!eco_lane && !eco_ctrl && $test$plusargs("eco")) begin
      eco_lane = 1'b1;
      eco_ctrl = 1'b1;
    end
    random_state     = 32'h2545_F491 ^ (seed * 32'h9E37_79B9);
    if (random_state == 0) random_state = 1;
    source_base      = 24'h800000 + (seed % 64) * 24'h01_0000 + 24'h00_0100;
    destination_base = 24'h200000 + (seed % 64) * 24'h01_0000 + 24'h00_0200;
    u_memory.reseed(seed * 3 + 1);
    u_lookup0.reseed(seed);
    u_lookup1.reseed(seed);
    u_lookup2.reseed(seed);
    u_lookup3.reseed(seed);
    u_pagetable.reseed(seed * 5 + 2);
    revision = "base";
    if (eco_lane && eco_ctrl) revision = "lane and control ECO";
    else if (eco_lane) revision = "lane ECO";
    else if (eco_ctrl) revision = "control ECO";
    $display("run %s, seed %0d, clk period %0.3f ns, %s revision", test, seed, period_ns, revision);

    start_run();
    case (test)
      "workload":     run_workload();
      "mixed":        run_mixed();
      "race":         run_race();
      "backpressure": run_backpressure();
      "errors":       run_errors();
      "queue":        run_queue();
      "core_reset":   run_core_reset();
      "fabric_reset": run_fabric_reset();
      "both_resets":  run_both_resets();
      "random_start": run_random_start();
      default:        fail($sformatf("unknown run %s", test));
    endcase

    repeat (20) @(posedge clk);
    $display("run %s: %0d pages committed, %0d clk edges", test, committed_pages(), cycle);
    if (errors != 0) fail("errors were reported");
    $display("BENCH PASS");
    $finish;
  end

endmodule
