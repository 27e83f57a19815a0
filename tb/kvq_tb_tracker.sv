// Reference of the tracker's answers on the lookup ports.
module kvq_tb_tracker (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [3:0]       req_valid,
  input  logic [3:0]       req_ready,
  input  logic [3:0]       req_op,
  input  logic [3:0][23:0] req_page,
  input  logic [3:0]       rsp_valid,
  input  logic [3:0][1:0]  rsp_status,
  input  logic             pt_valid,
  input  logic             pt_ready,
  input  logic [23:0]      pt_src_page
);

  timeunit 1ns;
  timeprecision 1ps;

  import kvq_tb_pkg::*;

  localparam int unsigned COUNT_LIMIT = 15;

  localparam bit [2:0] MISS  = 3'b001;
  localparam bit [2:0] HIT   = 3'b010;
  localparam bit [2:0] RETRY = 3'b100;

  typedef struct {
    longint unsigned accepted;
    int unsigned     port;
    bit              releasing;
    int unsigned     page;
  } request_t;

  typedef struct {
    longint unsigned accepted;               // accepting edge
    bit [2:0]        allowed;
    bit              uncertain;              // the count follows the answer given
    bit              releasing;
    int unsigned     page;
  } answer_t;

  request_t        requests [$];
  answer_t         answers [4][$];
  int unsigned     count [int unsigned];
  int unsigned     unsettled [int unsigned];   // uncertain lookups still to answer
  logic            offer_valid [8];
  logic            offer_ready [8];
  int unsigned     offer_page [8];

  initial begin
    for (int index = 0; index < 8; index++) begin
      offer_valid[index] = 1'b0;
      offer_page[index]  = 0;
    end
  end

  function automatic string answer_name(input bit [2:0] allowed);
    string text;
    text = "";
    if (allowed[0]) text = {text, " miss"};
    if (allowed[1]) text = {text, " hit"};
    if (allowed[2]) text = {text, " retry"};
    return text;
  endfunction

  function automatic bit offered_at(input longint unsigned accepted, input int unsigned page);
    return offer_valid[accepted % 8] && offer_page[accepted % 8] == page;
  endfunction

  function automatic bit taken_at(input longint unsigned accepted, input int unsigned page);
    return offered_at(accepted, page) && offer_ready[accepted % 8];
  endfunction

  function automatic int unsigned count_of(input int unsigned page);
    return count.exists(page) ? count[page] : 0;
  endfunction

  function automatic int unsigned unsettled_of(input int unsigned page);
    return unsettled.exists(page) ? unsettled[page] : 0;
  endfunction

  // RESOLUTION
  // A request accepted at edge E is compared in the cycle after E, and its count is written at E+1. A commit
  // offered at E+1, or rising at E+1 (issuing during the compare), answers retry in the base revision. The
  // entry is freed at the edge after the one that accepts the commit, so a commit taken at E counts too.
  function automatic answer_t resolve(input request_t request);
    answer_t     answer;
    int unsigned page;
    bit          issued;
    bit          issuing;
    page_state_e state;
    bit          known;

    page              = request.page;
    answer.accepted       = request.accepted;
    answer.releasing    = request.releasing;
    answer.page       = page;
    answer.uncertain  = 1'b0;
    answer.allowed    = MISS;
    issued            = offered_at(request.accepted + 1, page) || taken_at(request.accepted, page);
    issuing           = !issued && offered_at(request.accepted + 2, page);

    if (issued || issuing) begin
      if (count_of(page) != 0) fail($sformatf("commit of page %06h offered with %0d counted readers", page, count_of(page)));
      if (eco_ctrl) begin
        if (issuing && !request.releasing)
          fail($sformatf("commit of page %06h issued while a lookup for it (lk%0d, edge %0d) was in compare",
                         page, request.port, request.accepted));
        answer.allowed = MISS;
        if (!request.releasing) answers_at_commit++;
      end else begin
        answer.allowed = request.releasing ? MISS : RETRY;
        if (!request.releasing) begin
          answers_at_commit++;
          if (issuing) compare_races++;
        end
      end
      return answer;
    end

    known = pages.exists(page);
    state = PAGE_NONE;
    if (known) state = pages[page].state;
    known = known && state != PAGE_NONE;
    if (state == PAGE_ACTIVE && pages[page].active_edge > request.accepted) state = PAGE_QUEUED;
    if (state == PAGE_FAILED && pages[page].fault_edge > request.accepted) state = PAGE_ACTIVE;

    if (!known || state == PAGE_COMMITTED || state == PAGE_DROPPED || state == PAGE_RETIRED) begin
      if (request.releasing && count_of(page) != 0) begin
        fail($sformatf("page %06h holds %0d counted readers outside the tracker", page, count_of(page)));
      end
      return answer;
    end

    if (request.releasing) begin
      if (count_of(page) != 0) begin
        count[page]    = count_of(page) - 1;
        answer.allowed = HIT;
      end
      return answer;
    end

    if (state == PAGE_QUEUED || (state == PAGE_FAILED && count_of(page) == 0)) begin
      answer.allowed   = MISS | HIT;
      answer.uncertain = 1'b1;
      if (count_of(page) + unsettled_of(page) >= COUNT_LIMIT) answer.allowed |= RETRY;
    end else if (count_of(page) >= COUNT_LIMIT) begin
      answer.allowed = RETRY;
      retries_at_limit++;
    end else if (count_of(page) + unsettled_of(page) >= COUNT_LIMIT) begin
      answer.allowed   = HIT | RETRY;
      answer.uncertain = 1'b1;
    end else begin
      count[page]    = count_of(page) + 1;
      answer.allowed = HIT;
    end
    if (answer.uncertain) unsettled[page] = unsettled_of(page) + 1;
    return answer;
  endfunction

  // ANSWERS GIVEN
  function automatic void settle(input answer_t answer, input logic [1:0] status);
    int unsigned page;
    page = answer.page;
    unsettled[page] = unsettled_of(page) - 1;
    if (status == 2'd1) begin
      count[page] = count_of(page) + 1;
      if (pages.exists(page) && pages[page].offer_edge > answer.accepted + 1)
        fail($sformatf("lookup hit on page %06h (edge %0d) counted after its commit was offered at edge %0d",
                       page, answer.accepted, pages[page].offer_edge));
      if (pages.exists(page) && pages[page].state == PAGE_QUEUED) begin
        pages[page].state       = PAGE_ACTIVE;
        pages[page].active_edge = answer.accepted;
      end
    end else if (status == 2'd0) begin
      if (pages.exists(page) && pages[page].state == PAGE_FAILED && count_of(page) == 0)
        pages[page].state = PAGE_RETIRED;
    end
  endfunction

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      requests.delete();
      for (int port = 0; port < 4; port++) answers[port].delete();
      count.delete();
      unsettled.delete();
      for (int index = 0; index < 8; index++) offer_valid[index] = 1'b0;
    end else begin
      // COMMIT OFFERS
      offer_valid[cycle % 8] = pt_valid;
      offer_ready[cycle % 8] = pt_ready;
      offer_page[cycle % 8]  = pt_src_page;
      if (pt_valid && pages.exists(pt_src_page) && pages[pt_src_page].offer_edge == 0)
        pages[pt_src_page].offer_edge = cycle;

      // ACCEPTED REQUESTS
      for (int port = 0; port < 4; port++) begin
        if (req_valid[port] && req_ready[port]) begin
          request_t request;
          request.accepted    = cycle;
          request.port    = port;
          request.releasing = req_op[port];
          request.page    = req_page[port];
          requests.push_back(request);
        end
      end
      if (req_valid == 4'hF && req_ready == 4'hF && req_op == 4'h0 &&
          req_page[0] == req_page[1] && req_page[0] == req_page[2] && req_page[0] == req_page[3])
        shared_cycles++;
      for (int port = 0; port < 4; port++) begin
        for (int other = 0; other < 4; other++) begin
          if (req_valid[port] && req_valid[other] && req_ready[port] && req_ready[other] && req_op[port] &&
              !req_op[other] && req_page[port] == req_page[other])
            release_lookup_cycles++;
        end
      end

      // COMPARE, RELEASES FIRST
      if (requests.size() != 0 && requests[0].accepted + 2 == cycle) begin
        request_t batch [$];
        batch.delete();
        while (requests.size() != 0 && requests[0].accepted + 2 == cycle) batch.push_back(requests.pop_front());
        for (int pass = 0; pass < 2; pass++) begin
          foreach (batch[index]) begin
            if (batch[index].releasing == (pass == 0)) answers[batch[index].port].push_back(resolve(batch[index]));
          end
        end
      end

      // COUNT AT COMMIT
      if (pt_valid && count_of(pt_src_page) != 0)
        fail($sformatf("commit of page %06h offered with %0d counted readers", pt_src_page, count_of(pt_src_page)));
      if (pt_valid && pt_ready && count.exists(pt_src_page)) count.delete(pt_src_page);

      // RESPONSES
      for (int port = 0; port < 4; port++) begin
        if (answers[port].size() != 0 && answers[port][0].accepted + 4 == cycle) begin
          answer_t answer;
          answer = answers[port].pop_front();
          if (!rsp_valid[port]) begin
            fail($sformatf("lk%0d no response for the %s of page %06h accepted at edge %0d", port,
                           answer.releasing ? "release" : "lookup", answer.page, answer.accepted));
          end else if (rsp_status[port] > 2'd2 || !answer.allowed[rsp_status[port]]) begin
            fail($sformatf("lk%0d answered %0d to the %s of page %06h accepted at edge %0d; expected%s (count %0d)",
                           port, rsp_status[port], answer.releasing ? "release" : "lookup", answer.page,
                           answer.accepted, answer_name(answer.allowed), count_of(answer.page)));
          end else if (answer.uncertain) begin
            settle(answer, rsp_status[port]);
          end
        end else if (rsp_valid[port]) begin
          fail($sformatf("lk%0d response with no request accepted 4 edges before", port));
        end
      end
    end
  end

endmodule
