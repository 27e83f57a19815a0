{
  "top": "kvq_top",
  "files": [
    "rtl/kvq_pkg.sv",
    "rtl/common/kvq_clock_gate.sv",
    "rtl/common/kvq_reset_sync.sv",
    "rtl/common/kvq_sram_256x128.sv",
    "rtl/common/kvq_sram_256x64.sv",
    "rtl/common/kvq_sram_64x256.sv",
    "rtl/common/kvq_sync.sv",
    "rtl/common/kvq_e4m3_scale.sv",
    "rtl/lane/kvq_lane.sv",
    "rtl/lane/kvq_lane_gain.sv",
    "rtl/lane/kvq_lane_maxima.sv",
    "rtl/lane/kvq_lane_pack.sv",
    "rtl/lane/kvq_lane_requant.sv",
    "rtl/lane/kvq_lane_scale.sv",
    "rtl/lane/kvq_lane_stage.sv",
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
    "rtl/top/kvq_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.888,
      "target_ns": 0.888
    },
    {
      "port": "hclk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hrst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "kvq_tb",
    "files": [
      "tb/kvq_ref_pkg.sv",
      "tb/kvq_tb_pkg.sv",
      "tb/kvq_tb_ahb.sv",
      "tb/kvq_tb_axi_mem.sv",
      "tb/kvq_tb_lookup.sv",
      "tb/kvq_tb_pagetable.sv",
      "tb/kvq_tb_tracker.sv",
      "tb/kvq_tb.sv"
    ],
    "inc": [],
    "timescale": "1ns/1ps",
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=mixed",
      "+test=race",
      "+test=backpressure",
      "+test=errors",
      "+test=queue",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=both_resets",
      "+test=random_start +verilator+rand+reset+2 +verilator+seed+5",
      "+test=mixed +seed=2",
      "+test=race +seed=3"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/kvq_ref_pkg.sv",
  "macros": [
    "kvq_lane",
    "kvq_ctrl",
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings/kvq_top.tcl",
    "sdc": [
      "constraints/kvq_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "lane_page_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
