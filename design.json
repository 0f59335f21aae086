{
  "top": "efu",
  "files": [
    "rtl/efu_sync.v",
    "rtl/efu_reset_sync.v",
    "rtl/efu_clock_gate.v",
    "rtl/efu_tie_const.v",
    "rtl/efu_sram_256x64.v",
    "rtl/efu_sram_256x32.v",
    "rtl/efu_mul.v",
    "rtl/efu_sched.v",
    "rtl/efu_array.v",
    "rtl/efu_reduce_lzc.v",
    "rtl/efu_reduce_const_mul.v",
    "rtl/efu_reduce_rcp_rom.v",
    "rtl/efu_reduce.v",
    "rtl/efu_tables.v",
    "rtl/efu_regport.v",
    "rtl/efu_recon_lzc.v",
    "rtl/efu_recon_side.v",
    "rtl/efu_recon_sum.v",
    "rtl/efu_recon_norm.v",
    "rtl/efu_recon.v",
    "rtl/efu.v"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "reg_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "efu_tb",
    "files": [
      "tb/efu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=exp +seed=1 +reg_phase_ps=1237",
      "+test=log +seed=2 +reg_phase_ps=2291",
      "+test=sin +seed=3 +reg_phase_ps=3373",
      "+test=cos +seed=4 +reg_phase_ps=4451",
      "+test=special +seed=5 +reg_phase_ps=1719",
      "+test=tables +seed=6 +reg_phase_ps=2843",
      "+test=core_reset +seed=7 +reg_phase_ps=3907",
      "+test=reg_reset +seed=8 +reg_phase_ps=617",
      "+test=scan_exit +seed=9 +reg_phase_ps=4129",
      "+test=workload +seed=10 +reg_phase_ps=1511"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/efu_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/efu_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_result",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
