{
  "top": "ste",
  "files": [
    "rtl/ste.sv",
    "rtl/ste_apb.sv",
    "rtl/ste_arbiter.sv",
    "rtl/ste_cascade.sv",
    "rtl/ste_clock_gate.sv",
    "rtl/ste_clock_mux.sv",
    "rtl/ste_decode.sv",
    "rtl/ste_elect.sv",
    "rtl/ste_engine.sv",
    "rtl/ste_find_first.sv",
    "rtl/ste_freemap.sv",
    "rtl/ste_insert.sv",
    "rtl/ste_mbist.sv",
    "rtl/ste_mbist_collar.sv",
    "rtl/ste_reclaim.sv",
    "rtl/ste_skid.sv",
    "rtl/ste_sram_256x32.sv",
    "rtl/ste_sram_256x64.sv",
    "rtl/ste_sweep.sv",
    "rtl/ste_sync.sv",
    "rtl/ste_tap.sv",
    "rtl/ste_walk.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.205,
      "target_ns": 1.205
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "tck",
      "period_ns": 40.0,
      "target_ns": 40.0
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
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ste_tb",
    "files": [
      "tb/ste_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=mbist",
      "+test=mbist_fault +macro_fault=u_buy_table[0].,u_buy_table[2].,u_buy_table[3].,u_sell_table[0].,u_sell_table[1].,u_sell_table[3].,u_order_store[1].,u_order_store[2].,u_order_store[3].",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=random +seed=4",
      "+test=directed",
      "+test=review",
      "+test=resets",
      "+test=registers",
      "+test=clear_phase"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/ste_model.py",
  "macros": [
    "fakeram7_256x32",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/ste_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_max_print_to_election_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}