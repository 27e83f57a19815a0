// Page-table client of the attention engines.
module kvq_tb_pagetable (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pt_valid,
  output logic        pt_ready,
  input  logic [23:0] pt_src_page,
  input  logic [23:0] pt_dst_page,
  input  logic        pt_fmt
);

  timeunit 1ns;
  timeprecision 1ps;

  import kvq_tb_pkg::*;
  import kvq_ref_pkg::*;

  localparam int unsigned RESET_GRACE = 8;

  int unsigned random_state;
  logic        pending;
  logic [48:0] pending_payload;

  initial begin
    random_state    = 32'h7a6e_0003;
    pending         = 1'b0;
    pending_payload = '0;
    pt_ready        = 1'b0;
  end

  function automatic void reseed(input int unsigned value);
    random_state = (value * 32'hC2B2_AE35) | 1;
  endfunction

  // DESTINATION FRAME
  function automatic void check_frame(input int unsigned source, input bit int2);
    page_data_t      data;
    codes_t          expected;
    codes_t          written;
    scales_t         old_scales;
    scales_t         new_scales;
    longint unsigned source_base;
    longint unsigned destination_base;
    source_base      = frame_base(source);
    destination_base = frame_base(pages[source].destination);

    for (int t = 0; t < TOKENS; t++) begin
      for (int c = 0; c < CHANNELS; c++) data[t][c] = byte'(byte_at(source_base + 128 * t + c));
    end
    for (int c = 0; c < CHANNELS; c++) old_scales[c] = byte_at(source_base + 4096 + c);
    requantize(data, old_scales, int2, eco_lane, expected, new_scales);

    for (int c = 0; c < CHANNELS; c++) begin
      logic [7:0] scale;
      scale = byte_at(destination_base + 4096 + c);
      if (scale !== new_scales[c])
        fail($sformatf("page %06h channel %0d: new scale %02h, expected %02h (old %02h, %s)", source, c, scale,
                       new_scales[c], old_scales[c], int2 ? "INT2" : "INT4"));
    end

    for (int element = 0; element < TOKENS * CHANNELS; element++) begin
      logic [7:0] value;
      int         t;
      int         c;
      t     = element / CHANNELS;
      c     = element % CHANNELS;
      value = byte_at(destination_base + (int2 ? element / 4 : element / 2));
      written[t][c] = byte'(unpacked_code(value, int2, element));
      if (written[t][c] != expected[t][c])
        fail($sformatf("page %06h token %0d channel %0d: code %0d, expected %0d (x %0d, old scale %02h, new %02h, %s)",
                       source, t, c, written[t][c], expected[t][c], data[t][c], old_scales[c], new_scales[c],
                       int2 ? "INT2" : "INT4"));
    end

    if (!(int2 && eco_lane)) begin
      for (int c = 0; c < CHANNELS; c++) begin
        if (!reconstruction_ok(data, written, old_scales[c], byte_at(destination_base + 4096 + c), int2, c))
          fail($sformatf("page %06h channel %0d: decoded sum strays from the input by more than the residual",
                         source, c));
      end
    end
  endfunction

  // COMMITS
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending  = 1'b0;
      pt_ready <= 1'b0;
      if (core_reset && cycle >= core_reset_edge + RESET_GRACE && pt_valid) fail("pt_valid high during core reset");
    end else begin
      if (pending && !(pt_valid && {pt_src_page, pt_dst_page, pt_fmt} == pending_payload))
        fail("pt_valid or its payload changed before pt_ready");

      if (pt_valid && !pending) begin
        int unsigned source;
        int          format;
        source = pt_src_page;
        format = int'(pt_fmt);
        if (!pages.exists(source)) fail($sformatf("commit of page %06h, which was never queued", source));
        if (pages[source].state != PAGE_ACTIVE)
          fail($sformatf("commit of page %06h in state %s%s", source, pages[source].state.name(),
                         pages[source].faulted ? " after an error response" : ""));
        if (pt_dst_page != pages[source].destination)
          fail($sformatf("commit of page %06h names destination %06h, queued with %06h", source, pt_dst_page,
                         pages[source].destination));
        if (!pages[source].formats[format])
          fail($sformatf("commit of page %06h as %s, which its age at scheduling does not give", source,
                         pt_fmt ? "INT2" : "INT4"));
        if (pages[source].next_read != 33)
          fail($sformatf("commit of page %06h after %0d of its 33 read bursts", source, pages[source].next_read));
        if (pages[source].responses != bursts_of(format) || pages[source].writes != bursts_of(format))
          fail($sformatf("commit of page %06h with %0d of %0d bursts written and %0d B responses", source,
                         pages[source].writes, bursts_of(format), pages[source].responses));
        if (pages[source].written != (format == 1 ? 34'h3_0000_FFFF : 34'h3_FFFF_FFFF))
          fail($sformatf("commit of page %06h: bursts written %09h", source, pages[source].written));
      end

      if (pt_valid && pt_ready) begin
        int unsigned source;
        source = pt_src_page;
        check_frame(source, pt_fmt);
        pages[source].state       = PAGE_COMMITTED;
        pages[source].format      = int'(pt_fmt);
        pages[source].commit_edge = cycle;
        commits++;
        commit_edges.push_back(cycle);
      end

      pending         = pt_valid && !pt_ready;
      pending_payload = {pt_src_page, pt_dst_page, pt_fmt};
      // Under a hold, ready follows an offer of another page one cycle late and drops after each accept,
      // so that a held page offered next is never taken by a stale ready.
      if (pt_hold) pt_ready <= pt_valid && !pt_ready && pt_src_page != pt_hold_page;
      else pt_ready <= chance(random_state, pt_ready_permille);
    end
  end

endmodule
