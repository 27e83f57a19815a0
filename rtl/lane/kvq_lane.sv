// Lane partition: stages, requantizes, packs and drains one page at a time.
module kvq_lane
  import kvq_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   rb_valid,
  input  logic                   rb_scale,
  input  logic [RDATA_W-1:0]     rb_data,
  output logic                   rb_credit,
  input  logic                   lj_valid,
  input  logic                   lj_fmt,
  output logic                   ib_credit,
  output logic                   ws_valid,
  output logic [STREAM_W-1:0]    ws_data,
  input  logic                   ws_credit,
  input  logic                   mx_req,
  output logic                   mx_valid,
  output logic [MAXIMA_W-1:0]    mx_data,
  input  logic                   scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [LANE_CHAINS-1:0] scan_in,   // stitched in layout
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [LANE_CHAINS-1:0] scan_out
);

  localparam int FORMAT_QUEUE = PAGES_PER_LANE;
  localparam int STEP_W       = $clog2(CHANNELS * 2 / LANE_CHANNELS);   // scale steps of a page
  localparam int INDEX_W      = $clog2(TOKENS * GROUPS);                // lane cycles of a page

  assign scan_out = '0;

  // PORT REGISTERS
  // rst_n is already a register output of the top and is used as it comes, so that
  // the lane leaves reset in the same cycle as the other levels.
  logic               beat_valid;
  logic               beat_scale;
  logic [RDATA_W-1:0] beat_data;
  logic               job_valid;
  logic               job_format;
  logic               stream_credit;
  logic               report_request;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid     <= 1'b0;
      job_valid      <= 1'b0;
      stream_credit  <= 1'b0;
      report_request <= 1'b0;
    end else begin
      beat_valid     <= rb_valid;
      job_valid      <= lj_valid;
      stream_credit  <= ws_credit;
      report_request <= mx_req;
    end
    beat_scale <= rb_scale;
    beat_data  <= rb_data;
    job_format <= lj_fmt;
  end

  // PAGE FORMAT QUEUE
  logic [FORMAT_QUEUE-1:0] format_queue;
  logic [2:0]              format_count;
  logic                    format_taken;
  logic [FORMAT_QUEUE-1:0] format_shifted;
  logic [2:0]              format_slot;

  assign format_shifted = format_taken ? format_queue >> 1 : format_queue;
  assign format_slot    = format_count - 3'(format_taken);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      format_queue <= '0;
      format_count <= 3'd0;
    end else begin
      format_queue <= format_shifted;
      if (job_valid) begin
        format_queue[format_slot[1:0]] <= job_format;
      end
      format_count <= format_slot + 3'(job_valid);
    end
  end

  // STAGING
  logic                      slot_freed;
  logic [1:0]                buffer_full;
  logic [1:0]                array_free;
  logic                      page_start;
  logic                      stage_page;
  logic                      word_valid;
  logic                      word_buffer;
  logic [7:0]                word_address;
  logic [127:0]              word_data;

  kvq_lane_stage u_stage (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .beat_valid   (beat_valid),
    .beat_scale   (beat_scale),
    .beat_data    (beat_data),
    .slot_freed   (slot_freed),
    .buffer_free  (~buffer_full),
    .array_free   (array_free),
    .page_start   (page_start),
    .page         (stage_page),
    .word_valid   (word_valid),
    .word_buffer  (word_buffer),
    .word_address (word_address),
    .word_data    (word_data)
  );

  // MAXIMA
  logic [1:0]                      scale_pending;
  logic [1:0][3:0]                 final_groups;
  logic                            maxima_array;
  logic [STEP_W-1:0]               maxima_step;
  logic                            maxima_done;
  logic [LANE_CHANNELS/2-1:0][7:0] maxima_data;

  kvq_lane_maxima u_maxima (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .word_valid     (word_valid),
    .word_array     (word_buffer),
    .word_address   (word_address),
    .word_data      (word_data),
    .array_free     (array_free),
    .scale_pending  (scale_pending),
    .final_groups   (final_groups),
    .scale_array    (maxima_array),
    .scale_step     (maxima_step),
    .scale_done     (maxima_done),
    .scale_data     (maxima_data),
    .report_request (report_request),
    .report_valid   (mx_valid),
    .report_data    (mx_data)
  );

  // SCALE AND STEP
  logic                                 gain_release;
  logic                                 gain_taken;
  logic                                 gain_ready;
  logic                                 gain_format;
  logic [$clog2(GROUPS)-1:0]            gain_group;
  logic [LANE_CHANNELS-1:0][18:0]       gain;

  kvq_lane_scale u_scale (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .beat_valid     (beat_valid),
    .beat_scale     (beat_scale),
    .beat_data      (beat_data),
    .format_valid   (format_count != 3'd0),
    .format         (format_queue[0]),
    .format_taken   (format_taken),
    .maxima_pending (scale_pending),
    .maxima_final   (final_groups),
    .maxima_array   (maxima_array),
    .maxima_step    (maxima_step),
    .maxima_data    (maxima_data),
    .maxima_done    (maxima_done),
    .gain_release   (gain_release),
    .gain_taken     (gain_taken),
    .gain_ready     (gain_ready),
    .gain_format    (gain_format),
    .gain_group     (gain_group),
    .gain           (gain)
  );

  // REQUANTIZE
  logic [1:0]                           output_free;
  logic                                 output_claim;
  logic                                 output_buffer;
  logic                                 read_enable;
  logic                                 read_buffer;
  logic [7:0]                           read_address;
  logic [1:0][127:0]                    read_data;
  logic                                 buffer_credit;
  logic                                 buffer_done;
  logic                                 code_valid;
  logic                                 code_buffer;
  logic                                 code_format;
  logic                                 code_last;
  logic [INDEX_W-1:0]                   code_index;
  logic [LANE_CHANNELS-1:0][3:0]        codes;

  kvq_lane_requant u_requant (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .gain_ready    (gain_ready),
    .gain_format   (gain_format),
    .gain_taken    (gain_taken),
    .gain_release  (gain_release),
    .gain_group    (gain_group),
    .gain          (gain),
    .output_free   (output_free),
    .output_claim  (output_claim),
    .output_buffer (output_buffer),
    .read_enable   (read_enable),
    .read_buffer   (read_buffer),
    .read_address  (read_address),
    .read_data     (read_data),
    .buffer_credit (buffer_credit),
    .buffer_done   (buffer_done),
    .code_valid    (code_valid),
    .code_buffer   (code_buffer),
    .code_format   (code_format),
    .code_last     (code_last),
    .code_index    (code_index),
    .codes         (codes)
  );

  // INT8 PAGE BUFFERS
  // A buffer is full from the first staged word of its page until the requantizer has
  // read it, so staging and requantization never meet in one buffer.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_full <= 2'b00;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (page_start && stage_page == 1'(b)) begin
          buffer_full[b] <= 1'b1;
        end else if (buffer_done && read_buffer == 1'(b)) begin
          buffer_full[b] <= 1'b0;
        end
      end
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_int8
    logic       staging;
    logic       reading;

    assign staging = word_valid && word_buffer == 1'(b);
    assign reading = read_enable && read_buffer == 1'(b);

    kvq_sram_256x128 u_buffer (
      .clk        (clk),
      .enable     (staging || reading),
      .write      (staging),
      .address    (staging ? word_address : read_address),
      .write_data (word_data),
      .read_data  (read_data[b])
    );
  end

  // PACK AND DRAIN
  logic [1:0]                 memory_enable;
  logic [1:0]                 memory_write;
  logic [1:0][7:0]            memory_address;
  logic [STREAM_W-1:0]        memory_write_data;
  logic [1:0][STREAM_W-1:0]   memory_read_data;

  kvq_lane_pack u_pack (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .claim             (output_claim),
    .claim_buffer      (output_buffer),
    .buffer_free       (output_free),
    .code_valid        (code_valid),
    .code_buffer       (code_buffer),
    .code_format       (code_format),
    .code_last         (code_last),
    .code_index        (code_index),
    .codes             (codes),
    .memory_enable     (memory_enable),
    .memory_write      (memory_write),
    .memory_address    (memory_address),
    .memory_write_data (memory_write_data),
    .memory_read_data  (memory_read_data),
    .stream_credit     (stream_credit),
    .stream_valid      (ws_valid),
    .stream_data       (ws_data)
  );

  for (genvar b = 0; b < 2; b++) begin : g_packed
    kvq_sram_256x64 u_buffer (
      .clk        (clk),
      .enable     (memory_enable[b]),
      .write      (memory_write[b]),
      .address    (memory_address[b]),
      .write_data (memory_write_data),
      .read_data  (memory_read_data[b])
    );
  end

  // CREDITS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rb_credit <= 1'b0;
      ib_credit <= 1'b0;
    end else begin
      rb_credit <= slot_freed;
      ib_credit <= buffer_credit;
    end
  end

endmodule
