// HBM controller side of both AXI4 managers, with protocol checks.
module kvq_tb_axi_mem (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         axr_arvalid,
  output logic         axr_arready,
  input  logic [39:0]  axr_araddr,
  input  logic [7:0]   axr_arlen,
  input  logic [2:0]   axr_arsize,
  input  logic [1:0]   axr_arburst,
  output logic         axr_rvalid,
  input  logic         axr_rready,
  output logic [511:0] axr_rdata,
  output logic [1:0]   axr_rresp,
  output logic         axr_rlast,

  input  logic         axw_awvalid,
  output logic         axw_awready,
  input  logic [39:0]  axw_awaddr,
  input  logic [7:0]   axw_awlen,
  input  logic [2:0]   axw_awsize,
  input  logic [1:0]   axw_awburst,
  input  logic         axw_wvalid,
  output logic         axw_wready,
  input  logic [255:0] axw_wdata,
  input  logic         axw_wlast,
  output logic         axw_bvalid,
  input  logic         axw_bready,
  output logic [1:0]   axw_bresp
);

  timeunit 1ns;
  timeprecision 1ps;

  import kvq_tb_pkg::*;

  localparam int unsigned RESET_GRACE = 8;     // edges before outputs must show the core reset

  typedef struct {
    longint unsigned address;
    int unsigned     source;
    int unsigned     burst;                    // 0-31 token rows, 32 scales
    longint unsigned due;
  } read_burst_t;

  typedef struct {
    int unsigned     source;
    longint unsigned due;
  } response_t;

  int unsigned     random_state;
  read_burst_t     read_queue [$];
  int unsigned     read_beat;
  longint unsigned scale_edge;                 // edge that took the first scale beat of a page
  longint unsigned write_addresses [$];
  logic [255:0]    write_beats [$];
  int unsigned     write_beat;
  response_t       response_queue [$];

  logic            ar_pending;
  logic [39:0]     ar_address;
  logic [12:0]     ar_shape;
  logic            aw_pending;
  logic [39:0]     aw_address;
  logic [12:0]     aw_shape;
  logic            w_pending;
  logic [255:0]    w_data;
  logic            w_last;

  initial begin
    random_state = 32'h5eed_0001;
    read_beat    = 0;
    scale_edge   = 0;
    write_beat   = 0;
    ar_pending   = 1'b0;
    aw_pending   = 1'b0;
    w_pending    = 1'b0;
    ar_address   = '0;
    ar_shape     = '0;
    aw_address   = '0;
    aw_shape     = '0;
    w_data       = '0;
    w_last       = 1'b0;
    axr_arready  = 1'b0;
    axr_rvalid   = 1'b0;
    axr_rdata    = '0;
    axr_rresp    = 2'b00;
    axr_rlast    = 1'b0;
    axw_awready  = 1'b0;
    axw_wready   = 1'b0;
    axw_bvalid   = 1'b0;
    axw_bresp    = 2'b00;
  end

  function automatic void reseed(input int unsigned value);
    random_state = value | 1;
  endfunction

  function automatic string hex40(input longint unsigned value);
    return $sformatf("%010h", value);
  endfunction

  // ADDRESS CHECKS
  function automatic int unsigned read_source(input longint unsigned address, output int unsigned burst);
    int unsigned     page;
    longint unsigned offset;
    page   = int'(address >> 13);
    offset = address & 64'h1FFF;
    if (!pages.exists(page)) fail($sformatf("read at %s outside every queued source frame", hex40(address)));
    if (!(pages[page].state == PAGE_QUEUED || pages[page].state == PAGE_ACTIVE || pages[page].state == PAGE_FAILED ||
          pages[page].state == PAGE_RETIRED))
      fail($sformatf("read at %s of page %06h, which is not in flight (state %s)", hex40(address), page,
                     pages[page].state.name()));
    if (offset < 4096) burst = int'(offset / 128);
    else if (offset == 4096) burst = 32;
    else fail($sformatf("read at %s beyond the data and scales of its frame", hex40(address)));
    if (burst != pages[page].next_read)
      fail($sformatf("read burst %0d of page %06h where burst %0d was due (rows in order, then scales)", burst,
                     page, pages[page].next_read));
    pages[page].next_read++;
    return page;
  endfunction

  function automatic int unsigned write_source(input longint unsigned address, output int unsigned slot);
    int unsigned     frame;
    int unsigned     source;
    longint unsigned offset;
    int unsigned     limit;
    frame  = int'(address >> 13);
    offset = address & 64'h1FFF;
    if (!frame_source.exists(frame)) fail($sformatf("write at %s outside every queued destination frame", hex40(address)));
    source = frame_source[frame];
    if (!(pages[source].state == PAGE_ACTIVE || pages[source].state == PAGE_FAILED ||
          pages[source].state == PAGE_RETIRED))
      fail($sformatf("write at %s for page %06h in state %s", hex40(address), source, pages[source].state.name()));
    limit = (pages[source].formats == 2'b10) ? 1024 : 2048;
    if (offset < limit) slot = int'(offset / 64);
    else if (offset == 4096) slot = 32;
    else if (offset == 4160) slot = 33;
    else fail($sformatf("write at %s outside the packed data and scales of page %06h", hex40(address), source));
    return source;
  endfunction

  function automatic int unsigned last_response(input int unsigned source);
    return (pages[source].formats == 2'b10) ? 18 : 34;
  endfunction

  // CHANNELS
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_queue.delete();
      write_addresses.delete();
      write_beats.delete();
      response_queue.delete();
      read_beat   = 0;
      write_beat  = 0;
      ar_pending  = 1'b0;
      aw_pending  = 1'b0;
      w_pending   = 1'b0;
      axr_arready <= 1'b0;
      axr_rvalid  <= 1'b0;
      axr_rlast   <= 1'b0;
      axw_awready <= 1'b0;
      axw_wready  <= 1'b0;
      axw_bvalid  <= 1'b0;
      if (core_reset && cycle >= core_reset_edge + RESET_GRACE) begin
        if (axr_arvalid || axw_awvalid || axw_wvalid)
          fail("AXI valid output high during core reset");
        if (axr_rready || axw_bready) fail("RREADY or BREADY high during core reset");
      end
    end else begin
      logic         r_next;
      logic         b_next;

      // READ ADDRESS
      if (ar_pending && !(axr_arvalid && axr_araddr == ar_address &&
                          {axr_arlen, axr_arsize, axr_arburst} == ar_shape))
        fail("ARVALID or its payload changed before ARREADY");
      ar_pending = axr_arvalid && !axr_arready;
      ar_address = axr_araddr;
      ar_shape   = {axr_arlen, axr_arsize, axr_arburst};
      if (axr_arvalid) begin
        int unsigned page;
        page = int'(axr_araddr >> 13);
        if (pages.exists(page) && pages[page].state == PAGE_QUEUED && pages[page].active_edge == 0) begin
          pages[page].state       = PAGE_ACTIVE;
          pages[page].active_edge = cycle;
        end
      end
      if (axr_arvalid && axr_arready) begin
        read_burst_t burst;
        if (axr_arlen != 8'd1 || axr_arsize != 3'd6 || axr_arburst != 2'b01)
          fail($sformatf("read burst ARLEN %0d ARSIZE %0d ARBURST %0d, not two INCR beats of 64 bytes",
                         axr_arlen, axr_arsize, axr_arburst));
        if (axr_araddr[6:0] != 0) fail($sformatf("read address %s not 128-byte aligned", hex40(axr_araddr)));
        burst.address = axr_araddr;
        burst.source  = read_source(axr_araddr, burst.burst);
        burst.due     = cycle + r_latency;
        read_queue.push_back(burst);
      end

      // READ DATA
      if (staging_window && axr_rvalid && !axr_rready) fail("RREADY low under RVALID with four lanes staging");
      r_next = !axr_rvalid;
      if (axr_rvalid && axr_rready) begin
        int unsigned source;
        source = read_queue[0].source;
        if (axr_rresp != 2'b00 && !pages[source].faulted) begin
          pages[source].faulted    = 1'b1;
          pages[source].fault_edge = cycle;
          if (pages[source].state == PAGE_ACTIVE) pages[source].state = PAGE_FAILED;
        end
        if (read_queue[0].burst == 32 && read_beat == 0) scale_edge = cycle;
        read_beat++;
        if (read_beat == 2) begin
          void'(read_queue.pop_front());
          read_beat = 0;
        end
        r_next = 1'b1;
      end
      if (r_next) begin
        logic held_back;
        held_back = read_queue.size() != 0 && read_queue[0].burst == 32 && read_beat == 1 &&
                    cycle < scale_edge + scale_gap;
        if (read_queue.size() != 0 && read_queue[0].due <= cycle && !held_back &&
            chance(random_state, r_valid_permille)) begin
          int unsigned beat;
          int unsigned source;
          source = read_queue[0].source;
          beat   = 2 * read_queue[0].burst + read_beat;
          axr_rvalid <= 1'b1;
          axr_rdata  <= line_at(read_queue[0].address + 64 * read_beat);
          axr_rlast  <= (read_beat == 1);
          axr_rresp  <= (pages[source].read_fault_beat == int'(beat)) ? pages[source].read_fault_response : 2'b00;
        end else begin
          axr_rvalid <= 1'b0;
          axr_rlast  <= 1'b0;
          axr_rresp  <= 2'b00;
        end
      end

      // WRITE ADDRESS
      if (aw_pending && !(axw_awvalid && axw_awaddr == aw_address &&
                          {axw_awlen, axw_awsize, axw_awburst} == aw_shape))
        fail("AWVALID or its payload changed before AWREADY");
      aw_pending = axw_awvalid && !axw_awready;
      aw_address = axw_awaddr;
      aw_shape   = {axw_awlen, axw_awsize, axw_awburst};
      if (axw_awvalid && axw_awready) begin
        if (axw_awlen != 8'd1 || axw_awsize != 3'd5 || axw_awburst != 2'b01)
          fail($sformatf("write burst AWLEN %0d AWSIZE %0d AWBURST %0d, not two INCR beats of 32 bytes",
                         axw_awlen, axw_awsize, axw_awburst));
        if (axw_awaddr[5:0] != 0) fail($sformatf("write address %s not 64-byte aligned", hex40(axw_awaddr)));
        write_addresses.push_back(axw_awaddr);
      end

      // WRITE DATA
      if (w_pending && !(axw_wvalid && axw_wdata == w_data && axw_wlast == w_last))
        fail("WVALID or its payload changed before WREADY");
      w_pending = axw_wvalid && !axw_wready;
      w_data    = axw_wdata;
      w_last    = axw_wlast;
      if (axw_wvalid && axw_wready) begin
        if (axw_wlast != (write_beat == 1)) fail($sformatf("WLAST %0d on beat %0d of a burst", axw_wlast, write_beat));
        write_beats.push_back(axw_wdata);
        write_beat = (write_beat + 1) % 2;
      end

      // BURSTS TO MEMORY
      while (write_addresses.size() != 0 && write_beats.size() >= 2) begin
        longint unsigned address;
        int unsigned     slot;
        int unsigned     source;
        response_t       response;
        logic [33:0]     written;
        address = write_addresses.pop_front();
        source  = write_source(address, slot);
        written = pages[source].written;
        if (written[slot]) fail($sformatf("page %06h: burst at %s written twice", source, hex40(address)));
        written[slot] = 1'b1;
        pages[source].written = written;
        pages[source].writes++;
        lines[address >> 6] = {write_beats[1], write_beats[0]};
        void'(write_beats.pop_front());
        void'(write_beats.pop_front());
        response.source = source;
        response.due    = cycle + 1;
        response_queue.push_back(response);
      end

      // WRITE RESPONSES
      b_next = !axw_bvalid;
      if (axw_bvalid && axw_bready) begin
        int unsigned source;
        source = response_queue[0].source;
        if (axw_bresp != 2'b00 && !pages[source].faulted) begin
          pages[source].faulted    = 1'b1;
          pages[source].fault_edge = cycle;
          if (pages[source].state == PAGE_ACTIVE) pages[source].state = PAGE_FAILED;
        end
        pages[source].responses++;
        void'(response_queue.pop_front());
        b_next = 1'b1;
      end
      if (b_next) begin
        logic present;
        present = response_queue.size() != 0 && response_queue[0].due <= cycle &&
                  chance(random_state, b_valid_permille);
        if (present && hold_last_response && cycle < release_edge &&
            pages[response_queue[0].source].responses + 1 == last_response(response_queue[0].source))
          present = 1'b0;
        if (present) begin
          int unsigned source;
          int          index;
          source = response_queue[0].source;
          index  = int'(pages[source].responses);
          axw_bvalid <= 1'b1;
          axw_bresp  <= (pages[source].write_fault_burst == index || pages[source].write_fault_burst == 99) ?
                        pages[source].write_fault_response : 2'b00;
        end else begin
          axw_bvalid <= 1'b0;
          axw_bresp  <= 2'b00;
        end
      end

      // READY OUTPUTS
      axr_arready <= chance(random_state, ar_ready_permille);
      axw_awready <= chance(random_state, aw_ready_permille);
      axw_wready  <= chance(random_state, w_ready_permille);
    end
  end

endmodule
