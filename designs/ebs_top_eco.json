{
  "top": "ebs_top",
  "files": [
    "build/eco/src/rtl/ebs_pkg.sv",
    "build/eco/src/rtl/ebs_clock_gate.sv",
    "build/eco/src/rtl/ebs_sram_512x32.sv",
    "build/eco/src/rtl/ebs_sram_256x16.sv",
    "build/eco/src/rtl/ebs_assign_table.sv",
    "build/eco/src/rtl/ebs_ingress.sv",
    "build/eco/src/rtl/ebs_middle.sv",
    "build/eco/src/rtl/ebs_reorder.sv",
    "build/eco/src/rtl/ebs_framer.sv",
    "build/eco/src/rtl/ebs_tile.sv",
    "build/eco/src/rtl/ebs_sync.sv",
    "build/eco/src/rtl/ebs_reset_branch.sv",
    "build/eco/src/rtl/ebs_xbar.sv",
    "build/eco/src/rtl/ebs_return.sv",
    "build/eco/src/rtl/ebs_slot.sv",
    "build/eco/src/rtl/ebs_assign.sv",
    "build/eco/src/rtl/ebs_counters.sv",
    "build/eco/src/rtl/ebs_apb_regs.sv",
    "build/eco/src/rtl/ebs_reset.sv",
    "build/eco/src/rtl/ebs_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.81,
      "target_ns": 7.81
    },
    {
      "port": "pclk",
      "period_ns": 25,
      "target_ns": 25
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ebs_tb",
    "files": [
      "build/eco/src/tb/ebs_tb_pkg.sv",
      "build/eco/src/tb/ebs_tb.sv"
    ],
    "inc": [
      "build/eco/src/tb"
    ],
    "data": [
      "build/eco/src/tests/cases"
    ],
    "defines": [
      "FUNCTIONAL"
    ],
    "timescale": "1ns/1ps",
    "seconds": 30,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=resets +seed=2 +verilator+rand+reset+2 +verilator+seed+2",
      "+test=reset_sweep +seed=3 +verilator+rand+reset+2 +verilator+seed+3",
      "+test=backpressure +seed=4",
      "+test=lengths +seed=5",
      "+test=errors +seed=6",
      "+test=assign +seed=7",
      "+test=link +seed=8",
      "+test=apb +seed=9",
      "+test=random +seed=10 +verilator+rand+reset+2 +verilator+seed+10",
      "+test=cases +seed=11",
      "+test=random +seed=12"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/ebs_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x16_c2_bm_bist",
    "ebs_tile"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/ebs_top/config.mk",
    "sdc": [
      "constraints/ebs_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_throughput_words_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
