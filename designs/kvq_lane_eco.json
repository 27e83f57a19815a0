{
  "top": "kvq_lane",
  "files": [
    "build/eco/rtl/kvq_pkg.sv",
    "build/eco/rtl/common/kvq_clock_gate.sv",
    "build/eco/rtl/common/kvq_sram_256x128.sv",
    "build/eco/rtl/common/kvq_sram_256x64.sv",
    "build/eco/rtl/common/kvq_e4m3_scale.sv",
    "build/eco/rtl/lane/kvq_lane.sv",
    "build/eco/rtl/lane/kvq_lane_gain.sv",
    "build/eco/rtl/lane/kvq_lane_maxima.sv",
    "build/eco/rtl/lane/kvq_lane_pack.sv",
    "build/eco/rtl/lane/kvq_lane_requant.sv",
    "build/eco/rtl/lane/kvq_lane_scale.sv",
    "build/eco/rtl/lane/kvq_lane_stage.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.888,
      "target_ns": 0.888
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "kvq_tb",
    "files": [
      "rtl/common/kvq_reset_sync.sv",
      "rtl/common/kvq_sram_64x256.sv",
      "rtl/common/kvq_sync.sv",
      "rtl/ctrl/kvq_ahb_slave.sv",
      "rtl/ctrl/kvq_core_regs.sv",
      "rtl/ctrl/kvq_ctrl.sv",
      "rtl/ctrl/kvq_desc_queue.sv",
      "rtl/ctrl/kvq_lane_book.sv",
      "rtl/ctrl/kvq_scale_engine.sv",
      "rtl/ctrl/kvq_scheduler.sv",
      "rtl/ctrl/kvq_tracker.sv",
      "rtl/ctrl/kvq_tracker_entry.sv",
      "rtl/top/kvq_axi_read.sv",
      "rtl/top/kvq_axi_write.sv",
      "rtl/top/kvq_dispatch.sv",
      "rtl/top/kvq_gather.sv",
      "rtl/top/kvq_links.sv",
      "rtl/top/kvq_reset_tree.sv",
      "rtl/top/kvq_top.sv",
      "build/eco/tb/kvq_ref_pkg.sv",
      "build/eco/tb/kvq_tb_pkg.sv",
      "build/eco/tb/kvq_tb_ahb.sv",
      "build/eco/tb/kvq_tb_axi_mem.sv",
      "build/eco/tb/kvq_tb_lookup.sv",
      "build/eco/tb/kvq_tb_pagetable.sv",
      "build/eco/tb/kvq_tb_tracker.sv",
      "build/eco/tb/kvq_tb.sv"
    ],
    "inc": [
      "build/eco/tb"
    ],
    "instance": "dut.u_lane0",
    "timescale": "1ns/1ps",
    "seconds": 40,
    "plusargs": [
      "+test=workload +eco_lane",
      "+test=mixed +eco_lane",
      "+test=race +eco_lane",
      "+test=backpressure +eco_lane",
      "+test=errors +eco_lane",
      "+test=queue +eco_lane",
      "+test=core_reset +eco_lane",
      "+test=fabric_reset +eco_lane",
      "+test=both_resets +eco_lane",
      "+test=random_start +verilator+rand+reset+2 +verilator+seed+5 +eco_lane",
      "+test=mixed +seed=2 +eco_lane",
      "+test=eco_residual +eco_lane"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/kvq_ref_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings/kvq_lane.tcl",
    "sdc": [
      "constraints/kvq_lane.func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
