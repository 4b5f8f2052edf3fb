{
  "top": "etb",
  "files": [
    "rtl/etb_clock_gate.sv",
    "rtl/etb_regfile_64x64.sv",
    "rtl/etb_hist_lane.sv",
    "rtl/etb_hist_reduce.sv",
    "rtl/etb_hist_bist.sv",
    "rtl/etb_hist.sv",
    "rtl/etb_sync.sv",
    "rtl/etb_ram_256x32.sv",
    "rtl/etb_ram_256x64.sv",
    "rtl/etb_presence.sv",
    "rtl/etb_stage.sv",
    "rtl/etb_sort.sv",
    "rtl/etb_pmerge.sv",
    "rtl/etb_tans.sv",
    "rtl/etb_canon.sv",
    "rtl/etb_tblout.sv",
    "rtl/etb_builder.sv",
    "build/etb_failvec/rtl/etb_reset.sv",
    "rtl/etb_rowbus.sv",
    "build/etb_failvec/rtl/etb_apb.sv",
    "build/etb_failvec/rtl/etb_bist.sv",
    "build/etb_failvec/rtl/etb.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.769,
      "target_ns": 0.769
    },
    {
      "port": "apb_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "etb_tb",
    "files": [
      "tb/etb_model_pkg.sv",
      "build/etb_failvec/tb/etb_tb.sv"
    ],
    "inc": [],
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=one_partition",
      "+test=bist",
      "+test=pages",
      "+test=buffers",
      "+test=long_pages",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=reset_both",
      "+test=reset_sweep",
      "+test=random_start +seed=3 +verilator+rand+reset+2"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "tb/etb_model_pkg.sv",
  "macros": [
    "etb_hist",
    "fakeram7_256x32",
    "fakeram_256x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/etb/setup.tcl",
    "sdc": [
      "constraints/etb.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_table_interval_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
