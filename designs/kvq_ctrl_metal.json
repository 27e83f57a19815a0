{
  "top": "kvq_ctrl",
  "files": [
    "build/metal/rtl/kvq_pkg.sv",
    "build/metal/rtl/common/kvq_clock_gate.sv",
    "build/metal/rtl/common/kvq_sram_256x64.sv",
    "build/metal/rtl/common/kvq_sram_64x256.sv",
    "build/metal/rtl/common/kvq_sync.sv",
    "build/metal/rtl/common/kvq_e4m3_scale.sv",
    "build/metal/rtl/ctrl/kvq_ahb_slave.sv",
    "build/metal/rtl/ctrl/kvq_core_regs.sv",
    "build/metal/rtl/ctrl/kvq_ctrl.sv",
    "build/metal/rtl/ctrl/kvq_desc_queue.sv",
    "build/metal/rtl/ctrl/kvq_lane_book.sv",
    "build/metal/rtl/ctrl/kvq_scale_engine.sv",
    "build/metal/rtl/ctrl/kvq_scheduler.sv",
    "build/metal/rtl/ctrl/kvq_tracker.sv",
    "build/metal/rtl/ctrl/kvq_tracker_entry.sv"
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
    "sync": true
  },
  "more_resets": [
    {
      "port": "hrst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "kvq_tb",
    "files": [
      "rtl/common/kvq_reset_sync.sv",
      "rtl/common/kvq_sram_256x128.sv",
      "rtl/lane/kvq_lane.sv",
      "rtl/lane/kvq_lane_gain.sv",
      "rtl/lane/kvq_lane_maxima.sv",
      "rtl/lane/kvq_lane_pack.sv",
      "rtl/lane/kvq_lane_requant.sv",
      "rtl/lane/kvq_lane_scale.sv",
      "rtl/lane/kvq_lane_stage.sv",
      "rtl/top/kvq_axi_read.sv",
      "rtl/top/kvq_axi_write.sv",
      "rtl/top/kvq_dispatch.sv",
      "rtl/top/kvq_gather.sv",
      "rtl/top/kvq_links.sv",
      "rtl/top/kvq_reset_tree.sv",
      "rtl/top/kvq_top.sv",
      "build/metal/tb/kvq_ref_pkg.sv",
      "build/metal/tb/kvq_tb_pkg.sv",
      "build/metal/tb/kvq_tb_ahb.sv",
      "build/metal/tb/kvq_tb_axi_mem.sv",
      "build/metal/tb/kvq_tb_lookup.sv",
      "build/metal/tb/kvq_tb_pagetable.sv",
      "build/metal/tb/kvq_tb_tracker.sv",
      "build/metal/tb/kvq_tb.sv"
    ],
    "inc": [
      "build/metal/tb"
    ],
    "instance": "dut.u_ctrl",
    "timescale": "1ns/1ps",
    "seconds": 40,
    "plusargs": [
      "+test=workload +eco_ctrl +metal",
      "+test=mixed +eco_ctrl +metal",
      "+test=race +eco_ctrl +metal",
      "+test=backpressure +eco_ctrl +metal",
      "+test=errors +eco_ctrl +metal",
      "+test=queue +eco_ctrl +metal",
      "+test=core_reset +eco_ctrl +metal",
      "+test=fabric_reset +eco_ctrl +metal",
      "+test=both_resets +eco_ctrl +metal",
      "+test=random_start +verilator+rand+reset+2 +verilator+seed+5 +eco_ctrl +metal",
      "+test=race +seed=3 +eco_ctrl +metal",
      "+test=eco_tracker +eco_ctrl +metal"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/kvq_ref_pkg.sv",
  "macros": [
    "fakeram7_64x256",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings/kvq_ctrl.tcl",
    "sdc": [
      "constraints/kvq_ctrl.func.sdc"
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
