// Lookup client of one attention engine.
module kvq_tb_lookup #(
  parameter int PORT = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  output logic        req_valid,
  input  logic        req_ready,
  output logic        req_op,
  output logic [23:0] req_page,
  input  logic        rsp_valid,
  input  logic [1:0]  rsp_status
);

  timeunit 1ns;
  timeprecision 1ps;

  import kvq_tb_pkg::*;

  localparam int unsigned RESET_GRACE   = 8;    // edges before the reset shows at the port
  localparam int unsigned READY_LATENCY = 16;   // edges from rst_n release to ready

  typedef struct {
    longint unsigned accepted;
    bit              releasing;
    int unsigned     page;
    int unsigned     hold;
  } outstanding_t;

  typedef struct {
    int unsigned     page;
    longint unsigned expiry;
  } hit_t;

  outstanding_t    outstanding [$];
  hit_t            hits [$];
  int unsigned     random_state;
  longint unsigned release_edge;
  logic            request_hold_valid;
  int unsigned     request_hold;

  initial begin
    random_state       = 32'h1000_0001 + 32'h0101_0101 * PORT;
    release_edge       = 0;
    request_hold       = 0;
    request_hold_valid = 1'b0;
    req_valid          = 1'b0;
    req_op             = 1'b0;
    req_page           = '0;
  end

  function automatic void reseed(input int unsigned value);
    random_state = (value * 32'h9E37_79B9 + PORT * 32'h85EB_CA6B) | 1;
  endfunction

  function automatic bit take_hit(input int unsigned page);
    for (int index = 0; index < hits.size(); index++) begin
      if (hits[index].page == page) begin
        hits.delete(index);
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  always @(posedge rst_n) release_edge = cycle;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      outstanding.delete();
      hits.delete();
      held[PORT] = 0;
      req_valid <= 1'b0;
      request_hold_valid = 1'b0;
      if (core_reset && cycle >= core_reset_edge + RESET_GRACE) begin
        if (req_ready) fail($sformatf("lk%0d_req_ready high during core reset", PORT));
        if (rsp_valid) fail($sformatf("lk%0d_rsp_valid high during core reset", PORT));
      end
    end else begin
      logic issue;
      logic op;
      int unsigned page;
      int unsigned hold;

      // RESPONSES
      if (rsp_valid) begin
        if (outstanding.size() == 0) begin
          fail($sformatf("lk%0d response with no request outstanding", PORT));
        end else if (outstanding[0].accepted + 4 != cycle) begin
          fail($sformatf("lk%0d response %0d edges after the request was accepted at edge %0d, not 4", PORT,
                         cycle - outstanding[0].accepted, outstanding[0].accepted));
        end else begin
          if (!outstanding[0].releasing && rsp_status == 2'd1) begin
            hit_t hit;
            hit.page  = outstanding[0].page;
            hit.expiry = cycle + outstanding[0].hold;
            hits.push_back(hit);
          end
          void'(outstanding.pop_front());
        end
      end
      if (outstanding.size() != 0 && outstanding[0].accepted + 4 <= cycle)
        fail($sformatf("lk%0d no response 4 edges after the request accepted at edge %0d", PORT, outstanding[0].accepted));

      // ACCEPTANCE
      if (!req_ready && cycle >= release_edge + READY_LATENCY && release_edge != 0)
        fail($sformatf("lk%0d_req_ready low outside core reset", PORT));
      if (req_valid && req_ready) begin
        outstanding_t request;
        request.accepted    = cycle;
        request.releasing = req_op;
        request.page    = req_page;
        request.hold    = request_hold;
        outstanding.push_back(request);
      end

      // NEXT REQUEST
      if (!(req_valid && !req_ready)) begin
        issue = 1'b0;
        op    = 1'b0;
        page  = 0;
        hold  = 0;
        while (!issue && commands[PORT].size() != 0 && commands[PORT][0].accepted <= cycle + 1) begin
          command_t command;
          command = commands[PORT].pop_front();
          if (!command.releasing || take_hit(command.page)) begin
            issue = 1'b1;
            op    = command.releasing;
            page  = command.page;
            hold  = command.hold;
          end
        end
        if (!issue) begin
          for (int index = 0; index < hits.size(); index++) begin
            if (hits[index].expiry <= cycle && chance(random_state, 500)) begin
              issue = 1'b1;
              op    = 1'b1;
              page  = hits[index].page;
              hits.delete(index);
              break;
            end
          end
        end
        if (!issue && lookup_pages.size() != 0 && hits.size() < held_limit &&
            chance(random_state, lookup_permille)) begin
          issue = 1'b1;
          op    = 1'b0;
          page  = lookup_pages[draw(random_state) % lookup_pages.size()];
          hold  = pick(random_state, hold_min, hold_max);
        end
        req_valid    <= issue;
        request_hold = hold;
        if (issue) begin
          req_op   <= op;
          req_page <= 24'(page);
        end
      end
      held[PORT] = hits.size() + outstanding.size();
    end
  end

endmodule
