// Reset synchronizers and the core reset's distribution to the partitions and the top's own units.
module kvq_reset_tree
  import kvq_pkg::*;
#(
  parameter int UNITS = 4
) (
  input  logic             clk,
  input  logic             hclk,
  input  logic             rst_n,
  input  logic             hrst_n,
  output logic             ctrl_rst_n,
  output logic [LANES-1:0] lane_rst_n,
  output logic [UNITS-1:0] unit_rst_n,
  output logic             fabric_rst_n
);

  logic core_sync_n;

  // SYNCHRONIZERS
  kvq_reset_sync u_core_sync (
    .clk         (clk),
    .rst_async_n (rst_n),
    .rst_sync_n  (core_sync_n)
  );

  kvq_reset_sync u_fabric_sync (
    .clk         (hclk),
    .rst_async_n (hrst_n),
    .rst_sync_n  (fabric_rst_n)
  );

  // DISTRIBUTION
  // Two plain registers on every branch, so that control, the lanes and the top's units all leave reset
  // on the same edge. The leaf registers are kept apart to be placed beside their loads.
  logic trunk_n;

  (* keep *) logic             ctrl_leaf_n;
  (* keep *) logic [LANES-1:0] lane_leaf_n;
  (* keep *) logic [UNITS-1:0] unit_leaf_n;

  always_ff @(posedge clk) begin
    trunk_n     <= core_sync_n;
    ctrl_leaf_n <= trunk_n;
    lane_leaf_n <= {LANES{trunk_n}};
    unit_leaf_n <= {UNITS{trunk_n}};
  end

  assign ctrl_rst_n = ctrl_leaf_n;
  assign lane_rst_n = lane_leaf_n;
  assign unit_rst_n = unit_leaf_n;

endmodule
