// State shared by the testbench's agents.
package kvq_tb_pkg;
  timeunit 1ns;
  timeprecision 1ps;

  // RUN STATE
  longint unsigned cycle           = 0;    // clk edges since time 0, advanced by the top after each edge
  longint unsigned core_reset_edge = 0;    // edge at which rst_n last fell
  real             core_reset_time = 0.0;
  bit              core_reset      = 1'b1; // rst_n is low
  bit              fabric_reset    = 1'b1; // hrst_n is low
  bit              eco_lane;               // INT2 residual halved before it is added
  bit              eco_ctrl;               // miss after commit issue, commit held during compare
  int unsigned     errors;

  function automatic void fail(input string message);
    errors++;
    $display("BENCH FAIL: %s (clk edge %0d, %0t)", message, cycle, $realtime);
    $fatal(1, "bench check failed");
  endfunction

  // RANDOM NUMBERS
  // Every agent draws from its own xorshift state, so a run repeats for a given seed whatever the simulator
  // does with $urandom.
  function automatic int unsigned draw(ref int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic bit chance(ref int unsigned state, input int unsigned permille);
    if (permille >= 1000) return 1'b1;
    if (permille == 0) return 1'b0;
    return (draw(state) % 1000) < permille;
  endfunction

  function automatic int unsigned pick(ref int unsigned state, input int unsigned low, input int unsigned high);
    if (high <= low) return low;
    return low + draw(state) % (high - low + 1);
  endfunction

  // MEMORY
  // Sparse memory in 64-byte lines, by address bits 39:6.
  logic [511:0] lines [longint unsigned];

  function automatic logic [511:0] line_at(input longint unsigned address);
    longint unsigned index;
    index = address >> 6;
    if (lines.exists(index)) return lines[index];
    return '0;
  endfunction

  function automatic logic [7:0] byte_at(input longint unsigned address);
    logic [511:0] line;
    line = line_at(address);
    return line[8 * (address % 64) +: 8];
  endfunction

  function automatic void write_byte(input longint unsigned address, input logic [7:0] value);
    logic [511:0] line;
    line = line_at(address);
    line[8 * (address % 64) +: 8] = value;
    lines[address >> 6] = line;
  endfunction

  function automatic longint unsigned frame_base(input int unsigned page);
    return longint'(page) << 13;
  endfunction

  // PAGES
  // A read of a missing key can add a default record in the simulator, so the default state means unknown.
  typedef enum int {
    PAGE_NONE,
    PAGE_QUEUED,                           // pushed, not yet seen on the read bus
    PAGE_ACTIVE,                           // its reads have started
    PAGE_FAILED,                           // an error response went out for it
    PAGE_RETIRED,                          // failed and seen gone from the tracker
    PAGE_COMMITTED,
    PAGE_DROPPED                           // cleared by a core reset, or a push that was refused
  } page_state_e;

  typedef struct {
    int unsigned     source;
    int unsigned     destination;
    int unsigned     birth;
    bit [1:0]        formats;              // bit 0 INT4 allowed, bit 1 INT2 allowed
    page_state_e     state;
    bit              optional;             // may be lost; a reset met its push
    longint unsigned active_edge;          // first edge with ARVALID for the page
    longint unsigned fault_edge;
    int              read_fault_beat;      // beat of the page (0-65) answered with an error, or -1
    logic [1:0]      read_fault_response;
    int              write_fault_burst;    // B response of the page answered with an error, -1 none, 99 all
    logic [1:0]      write_fault_response;
    bit              faulted;              // an error response was given
    int unsigned     next_read;            // burst expected next (0-32)
    int unsigned     writes;               // W bursts landed
    int unsigned     responses;            // B responses given
    logic [33:0]     written;              // data bursts 0-31, scale bursts 32-33
    int              format;               // -1 until known from the commit
    longint unsigned offer_edge;           // first edge its commit was seen offered
    longint unsigned commit_edge;
  } page_t;

  page_t       pages [int unsigned];       // by source page
  int unsigned frame_source [int unsigned];  // destination frame to source page
  int unsigned commits;                    // taken since the last core reset
  longint unsigned commit_edges [$];

  function automatic page_t new_page(input int unsigned source, input int unsigned destination,
                                     input int unsigned birth);
    page_t page;
    page.source               = source;
    page.destination          = destination;
    page.birth                = birth;
    page.formats              = 2'b00;
    page.state                = PAGE_QUEUED;
    page.optional             = 1'b0;
    page.active_edge          = 0;
    page.fault_edge           = 0;
    page.read_fault_beat      = -1;
    page.read_fault_response  = 2'b00;
    page.write_fault_burst    = -1;
    page.write_fault_response = 2'b00;
    page.faulted              = 1'b0;
    page.next_read            = 0;
    page.writes               = 0;
    page.responses            = 0;
    page.written              = '0;
    page.format               = -1;
    page.offer_edge           = 0;
    page.commit_edge          = 0;
    return page;
  endfunction

  function automatic bit in_flight(input page_state_e state);
    return state == PAGE_QUEUED || state == PAGE_ACTIVE || state == PAGE_FAILED;
  endfunction

  function automatic int unsigned bursts_of(input int format);
    return (format == 1) ? 18 : 34;
  endfunction

  // REGISTER ACCESSES
  typedef enum int {
    AHB_OKAY,
    AHB_ERROR,
    AHB_ABORTED,                           // hrst_n met the transfer
    AHB_CANCELLED                          // dropped after an ERROR on the transfer ahead
  } ahb_response_e;

  typedef struct {
    bit              write;
    logic [11:0]     address;
    logic [31:0]     data;
    logic [2:0]      size;
    ahb_response_e   response;
    logic [31:0]     read_data;
    int unsigned     waits;                // data-phase cycles beyond the first
  } transfer_t;

  // AGENT SETTINGS
  int unsigned seed;

  int unsigned ar_ready_permille;
  int unsigned r_valid_permille;
  int unsigned aw_ready_permille;
  int unsigned w_ready_permille;
  int unsigned b_valid_permille;
  int unsigned r_latency;                  // edges from AR to the first R beat
  int unsigned scale_gap;                  // edges the second scale beat of a page waits behind the first
  bit          hold_last_response;         // keep each page's last B until release_edge
  longint unsigned release_edge;
  bit          staging_window;             // RREADY must stay high under RVALID

  int unsigned pt_ready_permille;
  bit          pt_hold;                    // keep pt_ready low while pt_hold_page is offered
  int unsigned pt_hold_page;

  int unsigned lookup_permille;
  int unsigned hold_min;
  int unsigned hold_max;
  int unsigned held_limit;                 // hits held by one engine
  int unsigned lookup_pages [$];

  typedef struct {
    longint unsigned accepted;             // edge at which the request is to be accepted
    bit              releasing;
    int unsigned     page;
    int unsigned     hold;                 // edges a hit is kept
  } command_t;

  command_t    commands [4][$];
  int unsigned held [4];                   // hits each engine holds

  // COVERAGE
  int unsigned retries_at_limit;
  int unsigned answers_at_commit;          // lookups met by an issued commit
  int unsigned shared_cycles;              // one page looked up on all four ports at one edge
  int unsigned release_lookup_cycles;      // releases and lookups of one page at one edge
  int unsigned compare_races;              // lookup in compare while the commit was issuing

  function automatic void defaults();
    ar_ready_permille  = 1000;
    r_valid_permille   = 1000;
    aw_ready_permille  = 1000;
    w_ready_permille   = 1000;
    b_valid_permille   = 1000;
    r_latency          = 2;
    scale_gap          = 0;
    hold_last_response = 1'b0;
    release_edge       = 0;
    staging_window     = 1'b0;
    pt_ready_permille  = 1000;
    pt_hold            = 1'b0;
    pt_hold_page       = 0;
    lookup_permille    = 0;
    hold_min           = 1;
    hold_max           = 40;
    held_limit         = 6;
    lookup_pages.delete();
    for (int port = 0; port < 4; port++) begin
      commands[port].delete();
      held[port] = 0;
    end
    retries_at_limit      = 0;
    answers_at_commit     = 0;
    shared_cycles         = 0;
    release_lookup_cycles = 0;
    compare_races         = 0;
    commits               = 0;
    commit_edges.delete();
    errors                = 0;
  endfunction

endpackage
