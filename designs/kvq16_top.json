{
  "top": "kvq_top",
  "files": [
    "build/kvq16/rtl/kvq_pkg.sv",
    "build/kvq16/rtl/common/kvq_clock_gate.sv",
    "build/kvq16/rtl/common/kvq_reset_sync.sv",
    "build/kvq16/rtl/common/kvq_sram_256x128.sv",
    "build/kvq16/rtl/common/kvq_sram_256x64.sv",
    "build/kvq16/rtl/common/kvq_sram_64x256.sv",
    "build/kvq16/rtl/common/kvq_sync.sv",
    "build/kvq16/rtl/common/kvq_e4m3_scale.sv",
    "build/kvq16/rtl/lane/kvq_lane.sv",
    "build/kvq16/rtl/lane/kvq_lane_gain.sv",
    "build/kvq16/rtl/lane/kvq_lane_maxima.sv",
    "build/kvq16/rtl/lane/kvq_lane_pack.sv",
    "build/kvq16/rtl/lane/kvq_lane_requant.sv",
    "build/kvq16/rtl/lane/kvq_lane_scale.sv",
    "build/kvq16/rtl/lane/kvq_lane_stage.sv",
    "build/kvq16/rtl/ctrl/kvq_ahb_slave.sv",
    "build/kvq16/rtl/ctrl/kvq_core_regs.sv",
    "build/kvq16/rtl/ctrl/kvq_ctrl.sv",
    "build/kvq16/rtl/ctrl/kvq_desc_queue.sv",
    "build/kvq16/rtl/ctrl/kvq_lane_book.sv",
    "build/kvq16/rtl/ctrl/kvq_scale_engine.sv",
    "build/kvq16/rtl/ctrl/kvq_scheduler.sv",
    "build/kvq16/rtl/ctrl/kvq_tracker.sv",
    "build/kvq16/rtl/ctrl/kvq_tracker_entry.sv",
    "build/kvq16/rtl/top/kvq_axi_read.sv",
    "build/kvq16/rtl/top/kvq_axi_write.sv",
    "build/kvq16/rtl/top/kvq_dispatch.sv",
    "build/kvq16/rtl/top/kvq_gather.sv",
    "build/kvq16/rtl/top/kvq_links.sv",
    "build/kvq16/rtl/top/kvq_reset_tree.sv",
    "build/kvq16/rtl/top/kvq_top.sv"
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
      "build/kvq16/tb/kvq_ref_pkg.sv",
      "build/kvq16/tb/kvq_tb_pkg.sv",
      "build/kvq16/tb/kvq_tb_ahb.sv",
      "build/kvq16/tb/kvq_tb_axi_mem.sv",
      "build/kvq16/tb/kvq_tb_lookup.sv",
      "build/kvq16/tb/kvq_tb_pagetable.sv",
      "build/kvq16/tb/kvq_tb_tracker.sv",
      "build/kvq16/tb/kvq_tb.sv"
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
