// Purine-KVQ macro top: control, four lanes, the AXI4 managers, the dispatcher and the bus channel.
module kvq_top
  import kvq_pkg::*;
(
  // CLOCKS, RESETS AND SCAN
  input  logic                   clk,
  input  logic                   hclk,
  input  logic                   rst_n,
  input  logic                   hrst_n,
  input  logic                   scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_CHAINS-1:0] scan_in,           // chain 10 is stitched in layout
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS-1:0] scan_out,

  // AXI4 READ MANAGER
  output logic                   axr_arvalid,
  input  logic                   axr_arready,
  output logic [ADDR_W-1:0]      axr_araddr,
  output logic [7:0]             axr_arlen,
  output logic [2:0]             axr_arsize,
  output logic [1:0]             axr_arburst,
  input  logic                   axr_rvalid,
  output logic                   axr_rready,
  input  logic [RDATA_W-1:0]     axr_rdata,
  input  logic [1:0]             axr_rresp,
  input  logic                   axr_rlast,

  // AXI4 WRITE MANAGER
  output logic                   axw_awvalid,
  input  logic                   axw_awready,
  output logic [ADDR_W-1:0]      axw_awaddr,
  output logic [7:0]             axw_awlen,
  output logic [2:0]             axw_awsize,
  output logic [1:0]             axw_awburst,
  output logic                   axw_wvalid,
  input  logic                   axw_wready,
  output logic [WDATA_W-1:0]     axw_wdata,
  output logic                   axw_wlast,
  input  logic                   axw_bvalid,
  output logic                   axw_bready,
  input  logic [1:0]             axw_bresp,

  // LOOKUP PORTS
  input  logic                   lk0_req_valid,
  output logic                   lk0_req_ready,
  input  logic                   lk0_req_op,
  input  logic [PAGE_W-1:0]      lk0_req_page,
  output logic                   lk0_rsp_valid,
  output logic [1:0]             lk0_rsp_status,
  input  logic                   lk1_req_valid,
  output logic                   lk1_req_ready,
  input  logic                   lk1_req_op,
  input  logic [PAGE_W-1:0]      lk1_req_page,
  output logic                   lk1_rsp_valid,
  output logic [1:0]             lk1_rsp_status,
  input  logic                   lk2_req_valid,
  output logic                   lk2_req_ready,
  input  logic                   lk2_req_op,
  input  logic [PAGE_W-1:0]      lk2_req_page,
  output logic                   lk2_rsp_valid,
  output logic [1:0]             lk2_rsp_status,
  input  logic                   lk3_req_valid,
  output logic                   lk3_req_ready,
  input  logic                   lk3_req_op,
  input  logic [PAGE_W-1:0]      lk3_req_page,
  output logic                   lk3_rsp_valid,
  output logic [1:0]             lk3_rsp_status,

  // PAGE-TABLE PORT
  output logic                   pt_valid,
  input  logic                   pt_ready,
  output logic [PAGE_W-1:0]      pt_src_page,
  output logic [PAGE_W-1:0]      pt_dst_page,
  output logic                   pt_fmt,

  // AHB-LITE REGISTER SLAVE
  input  logic                   ahb_hsel,
  input  logic                   ahb_hready,
  input  logic                   ahb_hwrite,
  input  logic [11:0]            ahb_haddr,
  input  logic [1:0]             ahb_htrans,
  input  logic [2:0]             ahb_hsize,
  input  logic [31:0]            ahb_hwdata,
  output logic                   ahb_hreadyout,
  output logic                   ahb_hresp,
  output logic [31:0]            ahb_hrdata,
  output logic                   ahb_irq
);

  localparam int UNITS         = 4;
  localparam int UNIT_READ     = 0;
  localparam int UNIT_WRITE    = 1;
  localparam int UNIT_DISPATCH = 2;
  localparam int UNIT_LINKS    = 3;
  localparam int CTRL_CHAIN    = LANES * LANE_CHAINS;
  localparam int TOP_CHAIN     = CTRL_CHAIN + CTRL_CHAINS;

  // RESETS
  logic             ctrl_rst_n;
  logic [LANES-1:0] lane_rst_n;
  logic [UNITS-1:0] unit_rst_n;
  logic             fabric_rst_n;

  kvq_reset_tree #(
    .UNITS (UNITS)
  ) u_reset (
    .clk          (clk),
    .hclk         (hclk),
    .rst_n        (rst_n),
    .hrst_n       (hrst_n),
    .ctrl_rst_n   (ctrl_rst_n),
    .lane_rst_n   (lane_rst_n),
    .unit_rst_n   (unit_rst_n),
    .fabric_rst_n (fabric_rst_n)
  );

  // PARTITION NETS
  logic                           job_valid;
  logic [1:0]                     job_lane;
  logic                           job_fmt;
  logic [PAGE_W-1:0]              job_src;
  logic [PAGE_W-1:0]              job_dst;
  logic                           bd_valid;
  logic [1:0]                     bd_lane;
  logic                           bd_error;
  logic [LANES-1:0]               mx_req;
  logic                           mx_valid;
  logic [MAXIMA_W-1:0]            mx_data;
  logic                           sc_valid;
  logic [1:0]                     sc_lane;
  logic [STREAM_W-1:0]            sc_data;
  logic                           sc_credit;

  logic [LANES-1:0]               rb_credit;
  logic [LANES-1:0]               ib_credit;
  logic [LANES-1:0]               ws_valid;
  logic [LANES-1:0][STREAM_W-1:0] ws_data;
  logic [LANES-1:0]               ws_credit;
  logic [LANES-1:0]               lane_mx_valid;
  logic [LANES-1:0][MAXIMA_W-1:0] lane_mx_data;

  logic                           rb_valid;
  logic [LANES-1:0]               rb_lane_valid;
  logic [1:0]                     rb_lane;
  logic                           rb_scale;
  logic                           rb_error;
  logic [RDATA_W-1:0]             rb_data;
  logic [LANES-1:0]               lj_valid;
  logic [LANES-1:0]               lj_fmt;

  // CONTROL
  // The west-edge ports go straight to control, whose boundary registers are their pin registers.
  kvq_ctrl u_ctrl (
    .clk            (clk),
    .rst_n          (ctrl_rst_n),
    .hclk           (hclk),
    .hrst_n         (fabric_rst_n),
    .lk0_req_valid  (lk0_req_valid),
    .lk0_req_ready  (lk0_req_ready),
    .lk0_req_op     (lk0_req_op),
    .lk0_req_page   (lk0_req_page),
    .lk0_rsp_valid  (lk0_rsp_valid),
    .lk0_rsp_status (lk0_rsp_status),
    .lk1_req_valid  (lk1_req_valid),
    .lk1_req_ready  (lk1_req_ready),
    .lk1_req_op     (lk1_req_op),
    .lk1_req_page   (lk1_req_page),
    .lk1_rsp_valid  (lk1_rsp_valid),
    .lk1_rsp_status (lk1_rsp_status),
    .lk2_req_valid  (lk2_req_valid),
    .lk2_req_ready  (lk2_req_ready),
    .lk2_req_op     (lk2_req_op),
    .lk2_req_page   (lk2_req_page),
    .lk2_rsp_valid  (lk2_rsp_valid),
    .lk2_rsp_status (lk2_rsp_status),
    .lk3_req_valid  (lk3_req_valid),
    .lk3_req_ready  (lk3_req_ready),
    .lk3_req_op     (lk3_req_op),
    .lk3_req_page   (lk3_req_page),
    .lk3_rsp_valid  (lk3_rsp_valid),
    .lk3_rsp_status (lk3_rsp_status),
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
    .sc_credit      (sc_credit),
    .scan_en        (scan_en),
    .scan_in        (scan_in[CTRL_CHAIN +: CTRL_CHAINS]),
    .scan_out       (scan_out[CTRL_CHAIN +: CTRL_CHAINS])
  );

  // LANES
  kvq_lane u_lane0 (
    .clk       (clk),
    .rst_n     (lane_rst_n[0]),
    .rb_valid  (rb_lane_valid[0]),
    .rb_scale  (rb_scale),
    .rb_data   (rb_data),
    .rb_credit (rb_credit[0]),
    .lj_valid  (lj_valid[0]),
    .lj_fmt    (lj_fmt[0]),
    .ib_credit (ib_credit[0]),
    .ws_valid  (ws_valid[0]),
    .ws_data   (ws_data[0]),
    .ws_credit (ws_credit[0]),
    .mx_req    (mx_req[0]),
    .mx_valid  (lane_mx_valid[0]),
    .mx_data   (lane_mx_data[0]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[0 +: LANE_CHAINS]),
    .scan_out  (scan_out[0 +: LANE_CHAINS])
  );

  kvq_lane u_lane1 (
    .clk       (clk),
    .rst_n     (lane_rst_n[1]),
    .rb_valid  (rb_lane_valid[1]),
    .rb_scale  (rb_scale),
    .rb_data   (rb_data),
    .rb_credit (rb_credit[1]),
    .lj_valid  (lj_valid[1]),
    .lj_fmt    (lj_fmt[1]),
    .ib_credit (ib_credit[1]),
    .ws_valid  (ws_valid[1]),
    .ws_data   (ws_data[1]),
    .ws_credit (ws_credit[1]),
    .mx_req    (mx_req[1]),
    .mx_valid  (lane_mx_valid[1]),
    .mx_data   (lane_mx_data[1]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[LANE_CHAINS +: LANE_CHAINS]),
    .scan_out  (scan_out[LANE_CHAINS +: LANE_CHAINS])
  );

  kvq_lane u_lane2 (
    .clk       (clk),
    .rst_n     (lane_rst_n[2]),
    .rb_valid  (rb_lane_valid[2]),
    .rb_scale  (rb_scale),
    .rb_data   (rb_data),
    .rb_credit (rb_credit[2]),
    .lj_valid  (lj_valid[2]),
    .lj_fmt    (lj_fmt[2]),
    .ib_credit (ib_credit[2]),
    .ws_valid  (ws_valid[2]),
    .ws_data   (ws_data[2]),
    .ws_credit (ws_credit[2]),
    .mx_req    (mx_req[2]),
    .mx_valid  (lane_mx_valid[2]),
    .mx_data   (lane_mx_data[2]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[2 * LANE_CHAINS +: LANE_CHAINS]),
    .scan_out  (scan_out[2 * LANE_CHAINS +: LANE_CHAINS])
  );

  kvq_lane u_lane3 (
    .clk       (clk),
    .rst_n     (lane_rst_n[3]),
    .rb_valid  (rb_lane_valid[3]),
    .rb_scale  (rb_scale),
    .rb_data   (rb_data),
    .rb_credit (rb_credit[3]),
    .lj_valid  (lj_valid[3]),
    .lj_fmt    (lj_fmt[3]),
    .ib_credit (ib_credit[3]),
    .ws_valid  (ws_valid[3]),
    .ws_data   (ws_data[3]),
    .ws_credit (ws_credit[3]),
    .mx_req    (mx_req[3]),
    .mx_valid  (lane_mx_valid[3]),
    .mx_data   (lane_mx_data[3]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[3 * LANE_CHAINS +: LANE_CHAINS]),
    .scan_out  (scan_out[3 * LANE_CHAINS +: LANE_CHAINS])
  );

  // TOP SCAN CHAIN
  // The top's own flops are stitched into chain 10 in layout.
  assign scan_out[TOP_CHAIN] = 1'b0;

  // DISPATCHER
  logic [LANES-1:0]             page_valid;
  logic [LANES-1:0][PAGE_W-1:0] page_src;
  logic [LANES-1:0]             page_take;
  logic [LANES-1:0]             east_lj_valid;
  logic [LANES-1:0]             east_lj_fmt;
  logic                         write_page_valid;
  logic [1:0]                   write_page_lane;
  logic                         write_page_fmt;
  logic [PAGE_W-1:0]            write_page_dst;

  kvq_dispatch u_dispatch (
    .clk         (clk),
    .rst_n       (unit_rst_n[UNIT_DISPATCH]),
    .scan_en     (scan_en),
    .job_valid   (job_valid),
    .job_lane    (job_lane),
    .job_fmt     (job_fmt),
    .job_src     (job_src),
    .job_dst     (job_dst),
    .page_valid  (page_valid),
    .page_src    (page_src),
    .page_take   (page_take),
    .lj_valid    (east_lj_valid),
    .lj_fmt      (east_lj_fmt),
    .write_valid (write_page_valid),
    .write_lane  (write_page_lane),
    .write_fmt   (write_page_fmt),
    .write_dst   (write_page_dst)
  );

  // READ MANAGER
  logic                 east_valid;
  logic [LANES-1:0]     east_lane_valid;
  logic [1:0]           east_lane;
  logic                 east_scale;
  logic                 east_error;
  logic [RDATA_W-1:0]   east_data;

  kvq_axi_read u_axi_read (
    .clk            (clk),
    .rst_n          (unit_rst_n[UNIT_READ]),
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
    .page_valid     (page_valid),
    .page_src       (page_src),
    .page_take      (page_take),
    .ib_credit      (ib_credit),
    .rb_credit      (rb_credit),
    .bus_valid      (east_valid),
    .bus_lane_valid (east_lane_valid),
    .bus_lane       (east_lane),
    .bus_scale      (east_scale),
    .bus_error      (east_error),
    .bus_data       (east_data)
  );

  // WRITE MANAGER
  kvq_axi_write u_axi_write (
    .clk         (clk),
    .rst_n       (unit_rst_n[UNIT_WRITE]),
    .scan_en     (scan_en),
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
    .axw_bresp   (axw_bresp),
    .page_valid  (write_page_valid),
    .page_lane   (write_page_lane),
    .page_fmt    (write_page_fmt),
    .page_dst    (write_page_dst),
    .ws_valid    (ws_valid),
    .ws_data     (ws_data),
    .ws_credit   (ws_credit),
    .sc_valid    (sc_valid),
    .sc_lane     (sc_lane),
    .sc_data     (sc_data),
    .sc_credit   (sc_credit),
    .bd_valid    (bd_valid),
    .bd_lane     (bd_lane),
    .bd_error    (bd_error)
  );

  // BUS CHANNEL
  kvq_links u_links (
    .clk             (clk),
    .rst_n           (unit_rst_n[UNIT_LINKS]),
    .east_valid      (east_valid),
    .east_lane_valid (east_lane_valid),
    .east_lane       (east_lane),
    .east_scale      (east_scale),
    .east_error      (east_error),
    .east_data       (east_data),
    .east_lj_valid   (east_lj_valid),
    .east_lj_fmt     (east_lj_fmt),
    .rb_valid        (rb_valid),
    .rb_lane_valid   (rb_lane_valid),
    .rb_lane         (rb_lane),
    .rb_scale        (rb_scale),
    .rb_error        (rb_error),
    .rb_data         (rb_data),
    .lj_valid        (lj_valid),
    .lj_fmt          (lj_fmt),
    .lane_mx_valid   (lane_mx_valid),
    .lane_mx_data    (lane_mx_data),
    .mx_valid        (mx_valid),
    .mx_data         (mx_data)
  );

endmodule
