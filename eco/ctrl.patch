--- a/rtl/ctrl/kvq_tracker.sv
+++ b/rtl/ctrl/kvq_tracker.sv
@@ -50,8 +50,8 @@
   localparam int PORTS   = 4;
   localparam int ENTRY_W = $clog2(ENTRIES);
 
-  // Answer to a lookup for a page whose commit has issued or is issuing.
-  localparam kvq_pkg::rsp_e BLOCKED_STATUS = kvq_pkg::RSP_RETRY;
+  // Answer to a lookup for a page whose commit has issued.
+  localparam kvq_pkg::rsp_e BLOCKED_STATUS = kvq_pkg::RSP_MISS;
 
   function automatic logic [ENTRIES-1:0] lowest (input logic [ENTRIES-1:0] request);
     logic [ENTRIES-1:0] grant;
@@ -168,6 +168,8 @@
   logic [ENTRIES-1:0] fail_select;
   logic [ENTRIES-1:0] page_select;
   logic               fail_first;
+  logic               commit_room;
+  logic               commit_hold;
   logic               commit_go;
   logic               fail_go;
   logic               commit_accept;
@@ -216,10 +218,15 @@
   end
 
   // COMMIT ISSUE
-  // The entry whose commit issues in this cycle counts no lookup in compare.
-  assign commit_go     = (|commit_select) && !pt_valid_q && !(|fail_ready);
-  assign commit_issue  = commit_select & {ENTRIES{commit_go}};
-  assign lookup_block  = commit_issue;
+  // A commit is held for a cycle while a lookup for its page is in compare. That lookup is counted at
+  // the end of the cycle, so the commit then waits for its release. The candidate is one-hot, so an
+  // entry's issue is held by its own lookup_present, and the OR over the entries reaches only the
+  // page-table register.
+  assign commit_room   = !pt_valid_q && !(|fail_ready);
+  assign commit_hold   = |(commit_select & lookup_present);
+  assign commit_go     = (|commit_select) && commit_room && !commit_hold;
+  assign commit_issue  = commit_select & ~lookup_present & {ENTRIES{commit_room}};
+  assign lookup_block  = '0;
   assign commit_accept = pt_valid_q && pt_ready;
 
   always_ff @(posedge clk) begin
