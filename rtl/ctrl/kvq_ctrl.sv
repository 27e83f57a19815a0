// Control partition with the register slave, descriptor queue, scheduler, tracker and scale engine.
module kvq_ctrl
  import kvq_pkg::*;
(
  // CLOCKS, RESETS AND SCAN
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   hclk,
  input  logic                   hrst_n,
  input  logic                   scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [CTRL_CHAINS-1:0] scan_in,           // stitched in layout
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [CTRL_CHAINS-1:0] scan_out,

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
  output logic                   ahb_irq,

  // READ BUS
  input  logic                   rb_valid,
  input  logic [1:0]             rb_lane,
  input  logic                   rb_scale,
  input  logic                   rb_error,
  input  logic [RDATA_W-1:0]     rb_data,

  // JOBS AND PAGE-COMPLETE REPORTS
  output logic                   job_valid,
  output logic [1:0]             job_lane,
  output logic                   job_fmt,
  output logic [PAGE_W-1:0]      job_src,
  output logic [PAGE_W-1:0]      job_dst,
  input  logic                   bd_valid,
  input  logic [1:0]             bd_lane,
  input  logic                   bd_error,

  // MAXIMA AND SCALE STREAM
  output logic [LANES-1:0]       mx_req,
  input  logic                   mx_valid,
  input  logic [MAXIMA_W-1:0]    mx_data,
  output logic                   sc_valid,
  output logic [1:0]             sc_lane,
  output logic [STREAM_W-1:0]    sc_data,
  input  logic                   sc_credit
);

  localparam int ENTRY_W = $clog2(ENTRIES);

  assign scan_out = '0;

  // INPUT REGISTERS
  // Only scale beats are kept from the read bus, so its 512 data flops are clock gated by the pins.
  logic               rb_valid_q;
  logic [1:0]         rb_lane_q;
  logic               rb_scale_q;
  logic               rb_error_q;
  logic               rb_data_clk;
  logic [RDATA_W-1:0] rb_data_q;
  logic               bd_valid_q;
  logic [1:0]         bd_lane_q;
  logic               bd_error_q;
  logic               mx_valid_q;
  logic [MAXIMA_W-1:0] mx_data_q;
  logic               sc_credit_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rb_valid_q  <= 1'b0;
      bd_valid_q  <= 1'b0;
      mx_valid_q  <= 1'b0;
      sc_credit_q <= 1'b0;
    end else begin
      rb_valid_q  <= rb_valid;
      bd_valid_q  <= bd_valid;
      mx_valid_q  <= mx_valid;
      sc_credit_q <= sc_credit;
    end
  end

  always_ff @(posedge clk) begin
    rb_lane_q  <= rb_lane;
    rb_scale_q <= rb_scale;
    rb_error_q <= rb_error;
    bd_lane_q  <= bd_lane;
    bd_error_q <= bd_error;
    mx_data_q  <= mx_data;
  end

  kvq_clock_gate u_rb_data_gate (
    .clk         (clk),
    .enable      (rb_valid && rb_scale),
    .test_enable (scan_en),
    .gated_clk   (rb_data_clk)
  );

  always_ff @(posedge rb_data_clk) begin
    rb_data_q <= rb_data;
  end

  // REGISTER SLAVE
  logic             cross_request;
  logic [3:0]       cross_index;
  logic             cross_write;
  logic [31:0]      cross_write_data;
  logic             cross_acknowledge;
  logic [31:0]      cross_read_data;
  logic             fabric_hold;
  logic             fabric_clear;
  logic             core_hold;
  logic             core_irq;
  logic [3:0][63:0] fifo_words;
  logic [2:0]       fifo_write_gray;
  logic [2:0]       fifo_read_gray;
  logic [8:0]       credit_gray;

  kvq_ahb_slave u_ahb_slave (
    .hclk              (hclk),
    .hrst_n            (hrst_n),
    .ahb_hsel          (ahb_hsel),
    .ahb_hready        (ahb_hready),
    .ahb_hwrite        (ahb_hwrite),
    .ahb_haddr         (ahb_haddr),
    .ahb_htrans        (ahb_htrans),
    .ahb_hsize         (ahb_hsize),
    .ahb_hwdata        (ahb_hwdata),
    .ahb_hreadyout     (ahb_hreadyout),
    .ahb_hresp         (ahb_hresp),
    .ahb_hrdata        (ahb_hrdata),
    .ahb_irq           (ahb_irq),
    .cross_request     (cross_request),
    .cross_index       (cross_index),
    .cross_write       (cross_write),
    .cross_write_data  (cross_write_data),
    .cross_acknowledge (cross_acknowledge),
    .cross_read_data   (cross_read_data),
    .fabric_hold       (fabric_hold),
    .fabric_clear      (fabric_clear),
    .core_hold         (core_hold),
    .core_reset_n      (rst_n),
    .core_irq          (core_irq),
    .fifo_words        (fifo_words),
    .fifo_write_gray   (fifo_write_gray),
    .fifo_read_gray    (fifo_read_gray),
    .credit_gray       (credit_gray)
  );

  // REGISTER FILE
  logic               fifo_empty;
  logic               fifo_write_zero;
  logic               fifo_active;
  logic               fifo_reset;
  logic               schedule_enable;
  logic [STAMP_W-1:0] now;
  logic [STAMP_W-1:0] int4_age;
  logic [STAMP_W-1:0] int2_age;
  logic               queue_idle;
  logic [5:0]         entries_in_use;
  logic               retire_valid;
  logic               retire_failed;
  logic [PAGE_W-1:0]  retire_src;
  logic [PAGE_W-1:0]  retire_dst;
  logic [STAMP_W-1:0] retire_birth;

  kvq_core_regs u_core_regs (
    .clk               (clk),
    .rst_n             (rst_n),
    .cross_request     (cross_request),
    .cross_index       (cross_index),
    .cross_write       (cross_write),
    .cross_write_data  (cross_write_data),
    .cross_acknowledge (cross_acknowledge),
    .cross_read_data   (cross_read_data),
    .fabric_hold       (fabric_hold),
    .fabric_clear      (fabric_clear),
    .core_hold         (core_hold),
    .core_irq          (core_irq),
    .fifo_empty        (fifo_empty),
    .fifo_write_zero   (fifo_write_zero),
    .fifo_active       (fifo_active),
    .fifo_reset        (fifo_reset),
    .schedule_enable   (schedule_enable),
    .now               (now),
    .int4_age          (int4_age),
    .int2_age          (int2_age),
    .queue_idle        (queue_idle),
    .entries_in_use    (entries_in_use),
    .retire_valid      (retire_valid),
    .retire_failed     (retire_failed),
    .retire_src        (retire_src),
    .retire_dst        (retire_dst),
    .retire_birth      (retire_birth)
  );

  // DESCRIPTOR QUEUE
  logic        head_valid;
  logic [63:0] head_descriptor;
  logic        take;

  kvq_desc_queue u_desc_queue (
    .clk             (clk),
    .rst_n           (rst_n),
    .fifo_words      (fifo_words),
    .fifo_write_gray (fifo_write_gray),
    .fifo_read_gray  (fifo_read_gray),
    .credit_gray     (credit_gray),
    .fifo_active     (fifo_active),
    .fifo_reset      (fifo_reset),
    .fifo_empty      (fifo_empty),
    .fifo_write_zero (fifo_write_zero),
    .head_valid      (head_valid),
    .head_descriptor (head_descriptor),
    .take            (take),
    .queue_idle      (queue_idle)
  );

  // SCHEDULER
  logic [PAGE_W-1:0]  head_page;
  logic               head_busy;
  logic               free_available;
  logic [ENTRY_W-1:0] free_entry;
  logic               alloc_valid;
  logic [PAGE_W-1:0]  alloc_src;
  logic [PAGE_W-1:0]  alloc_dst;
  logic               alloc_fmt;
  logic [STAMP_W-1:0] alloc_birth;
  logic [LANES-1:0]   lane_full;
  logic [1:0]         take_lane;
  logic               take_fmt;
  logic [ENTRY_W-1:0] take_entry;

  kvq_scheduler u_scheduler (
    .clk             (clk),
    .rst_n           (rst_n),
    .schedule_enable (schedule_enable),
    .now             (now),
    .int4_age        (int4_age),
    .int2_age        (int2_age),
    .head_valid      (head_valid),
    .head_descriptor (head_descriptor),
    .take            (take),
    .head_page       (head_page),
    .head_busy       (head_busy),
    .free_available  (free_available),
    .free_entry      (free_entry),
    .alloc_valid     (alloc_valid),
    .alloc_src       (alloc_src),
    .alloc_dst       (alloc_dst),
    .alloc_fmt       (alloc_fmt),
    .alloc_birth     (alloc_birth),
    .lane_full       (lane_full),
    .take_lane       (take_lane),
    .take_fmt        (take_fmt),
    .take_entry      (take_entry),
    .job_valid       (job_valid),
    .job_lane        (job_lane),
    .job_fmt         (job_fmt),
    .job_src         (job_src),
    .job_dst         (job_dst)
  );

  // LANE BOOKKEEPING
  logic                                 read_error_valid;
  logic [ENTRY_W-1:0]                   read_error_entry;
  logic [1:0]                           beat_slot;
  logic                                 beat_second;
  logic                                 done_valid;
  logic [ENTRY_W-1:0]                   done_entry;
  logic                                 done_error;
  logic [LANES-1:0][PAGES_PER_LANE-1:0] page_fmt;

  kvq_lane_book u_lane_book (
    .clk              (clk),
    .rst_n            (rst_n),
    .take             (take),
    .take_lane        (take_lane),
    .take_fmt         (take_fmt),
    .take_entry       (take_entry),
    .lane_full        (lane_full),
    .rb_valid         (rb_valid_q),
    .rb_lane          (rb_lane_q),
    .rb_error         (rb_error_q),
    .read_error_valid (read_error_valid),
    .read_error_entry (read_error_entry),
    .beat_slot        (beat_slot),
    .beat_second      (beat_second),
    .bd_valid         (bd_valid_q),
    .bd_lane          (bd_lane_q),
    .bd_error         (bd_error_q),
    .done_valid       (done_valid),
    .done_entry       (done_entry),
    .done_error       (done_error),
    .page_fmt         (page_fmt)
  );

  // TRACKER
  // It owns the lookup and page-table boundary registers.
  logic [LANES-1:0]             lk_req_ready;
  logic [LANES-1:0]             lk_rsp_valid;
  logic [LANES-1:0][1:0]        lk_rsp_status;

  kvq_tracker u_tracker (
    .clk              (clk),
    .rst_n            (rst_n),
    .lk_req_valid     ({lk3_req_valid, lk2_req_valid, lk1_req_valid, lk0_req_valid}),
    .lk_req_ready     (lk_req_ready),
    .lk_req_op        ({lk3_req_op, lk2_req_op, lk1_req_op, lk0_req_op}),
    .lk_req_page      ({lk3_req_page, lk2_req_page, lk1_req_page, lk0_req_page}),
    .lk_rsp_valid     (lk_rsp_valid),
    .lk_rsp_status    (lk_rsp_status),
    .pt_valid         (pt_valid),
    .pt_ready         (pt_ready),
    .pt_src_page      (pt_src_page),
    .pt_dst_page      (pt_dst_page),
    .pt_fmt           (pt_fmt),
    .head_page        (head_page),
    .head_busy        (head_busy),
    .free_available   (free_available),
    .free_entry       (free_entry),
    .alloc_valid      (alloc_valid),
    .alloc_src        (alloc_src),
    .alloc_dst        (alloc_dst),
    .alloc_fmt        (alloc_fmt),
    .alloc_birth      (alloc_birth),
    .read_error_valid (read_error_valid),
    .read_error_entry (read_error_entry),
    .done_valid       (done_valid),
    .done_entry       (done_entry),
    .done_error       (done_error),
    .retire_valid     (retire_valid),
    .retire_failed    (retire_failed),
    .retire_src       (retire_src),
    .retire_dst       (retire_dst),
    .retire_birth     (retire_birth),
    .entries_in_use   (entries_in_use)
  );

  assign {lk3_req_ready, lk2_req_ready, lk1_req_ready, lk0_req_ready}     = lk_req_ready;
  assign {lk3_rsp_valid, lk2_rsp_valid, lk1_rsp_valid, lk0_rsp_valid}     = lk_rsp_valid;
  assign {lk3_rsp_status, lk2_rsp_status, lk1_rsp_status, lk0_rsp_status} = lk_rsp_status;

  // SCALE ENGINE
  kvq_scale_engine u_scale_engine (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .land_valid  (rb_valid_q && rb_scale_q),
    .land_lane   (rb_lane_q),
    .land_slot   (beat_slot),
    .land_second (beat_second),
    .land_data   (rb_data_q),
    .page_fmt    (page_fmt),
    .mx_req      (mx_req),
    .mx_valid    (mx_valid_q),
    .mx_data     (mx_data_q),
    .sc_valid    (sc_valid),
    .sc_lane     (sc_lane),
    .sc_data     (sc_data),
    .sc_credit   (sc_credit_q)
  );

endmodule
