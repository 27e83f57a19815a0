// Four-state bench of the lane: reset from X, idle, then two pages through every port.
module fourstate_lane;
  timeunit 1ns;
  timeprecision 1ps;

  import kvq_pkg::*;
  import fourstate_pkg::*;

  localparam int IDLE_CYCLES  = 300;
  localparam int PAGE_BEATS   = 2 * TOKENS + 2;
  localparam int PAGE_LIMIT   = 4000;           // clk cycles a page may take
  localparam int RUN_LIMIT    = 12000;

  // CLOCK
  logic clk = 1'b0;

  always #0.444 clk = ~clk;

  // PORTS
  logic                   rst_n     = 1'b0;
  logic                   rb_valid  = 1'b0;
  logic                   rb_scale  = 1'b0;
  logic [RDATA_W-1:0]     rb_data   = '0;
  logic                   lj_valid  = 1'b0;
  logic                   lj_fmt    = 1'b0;
  logic                   ws_credit = 1'b0;
  logic                   mx_req    = 1'b0;
  logic                   rb_credit;
  logic                   ib_credit;
  logic                   ws_valid;
  logic [STREAM_W-1:0]    ws_data;
  logic                   mx_valid;
  logic [MAXIMA_W-1:0]    mx_data;
  logic [LANE_CHAINS-1:0] scan_out;

  kvq_lane dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .rb_valid  (rb_valid),
    .rb_scale  (rb_scale),
    .rb_data   (rb_data),
    .rb_credit (rb_credit),
    .lj_valid  (lj_valid),
    .lj_fmt    (lj_fmt),
    .ib_credit (ib_credit),
    .ws_valid  (ws_valid),
    .ws_data   (ws_data),
    .ws_credit (ws_credit),
    .mx_req    (mx_req),
    .mx_valid  (mx_valid),
    .mx_data   (mx_data),
    .scan_en   (1'b0),
    .scan_in   ('0),
    .scan_out  (scan_out)
  );

  // CHECKS
  // Outputs are sampled on the falling edge, clear of the zero-delay updates of a netlist.
  bit              checking = 1'b0;
  longint unsigned cycle    = 0;

  always @(negedge clk) begin
    if (checking) begin
      cycle++;
      check("rb_credit", rb_credit, 1, "clk", cycle);
      check("ib_credit", ib_credit, 1, "clk", cycle);
      check("ws_valid", ws_valid, 1, "clk", cycle);
      check("mx_valid", mx_valid, 1, "clk", cycle);
    end
  end

  // A page that cannot start or finish must not hang the run.
  always @(posedge clk) begin
    if (cycle > RUN_LIMIT) begin
      $error("run still going %0d cycles after reset", RUN_LIMIT);
      summary("kvq_lane", cycle, 0, "stopped by the watchdog");
      $finish;
    end
  end

  // PAGE TRAFFIC
  int unsigned read_credits   = STAGE_BEATS;
  int unsigned buffer_credits = 2;
  int unsigned stream_owed    = 0;
  int unsigned beats_left     = 0;
  int unsigned beat           = 0;
  int unsigned words_seen     = 0;
  int unsigned reports_seen   = 0;

  always @(negedge clk) begin
    if (checking) begin
      if (rb_credit === 1'b1) read_credits++;
      if (ib_credit === 1'b1) buffer_credits++;
      if (ws_valid === 1'b1) begin
        words_seen++;
        stream_owed++;
      end
      if (mx_valid === 1'b1) reports_seen++;
    end
  end

  function automatic logic [RDATA_W-1:0] beat_data(input int unsigned index);
    logic [RDATA_W-1:0] data;
    for (int k = 0; k < RDATA_W / 8; k++) begin
      if (index >= 2 * TOKENS) data[8 * k +: 8] = 8'h30 + 8'(k % 16);   // E4M3 scales from 0.5
      else data[8 * k +: 8] = 8'(index * 37 + k * 11);
    end
    return data;
  endfunction

  always @(posedge clk) begin
    #0.1;
    rb_valid  = 1'b0;
    rb_scale  = 1'b0;
    ws_credit = 1'b0;
    if (beats_left != 0 && read_credits != 0) begin
      rb_valid = 1'b1;
      rb_scale = beat >= 2 * TOKENS;
      rb_data  = beat_data(beat);
      read_credits--;
      beats_left--;
      beat++;
    end
    if (stream_owed != 0) begin
      ws_credit = 1'b1;
      stream_owed--;
    end
  end

  task automatic send_page(input fmt_e format);
    int unsigned words;
    int unsigned reports;
    int unsigned waited;
    words   = words_seen + (format == FMT_INT4 ? 256 : 128);
    reports = reports_seen + 32;
    wait (buffer_credits != 0);
    buffer_credits--;
    @(posedge clk);
    #0.1;
    lj_valid = 1'b1;
    lj_fmt   = format;
    @(posedge clk);
    #0.1;
    lj_valid = 1'b0;
    beat       = 0;
    beats_left = PAGE_BEATS;
    wait (beats_left == 0);
    @(posedge clk);
    #0.1;
    mx_req = 1'b1;
    @(posedge clk);
    #0.1;
    mx_req = 1'b0;
    waited = 0;
    while ((words_seen < words || reports_seen < reports) && waited < PAGE_LIMIT) begin
      @(posedge clk);
      waited++;
    end
    if (words_seen < words || reports_seen < reports)
      $error("%s page: %0d of %0d words and %0d of %0d maxima after %0d cycles", format.name(),
             words_seen, words, reports_seen, reports, PAGE_LIMIT);
  endtask

  // SEQUENCE
  initial begin
    repeat (clk_edges()) @(posedge clk);
    #0.1;
    rst_n    = 1'b1;
    checking = 1'b1;

    repeat (IDLE_CYCLES) @(posedge clk);
    send_page(FMT_INT4);
    send_page(FMT_INT2);
    repeat (50) @(posedge clk);

    summary("kvq_lane", cycle, 0, $sformatf("pages INT4 and INT2, %0d stream words, %0d maxima words", words_seen,
            reports_seen));
    $finish;
  end

endmodule
