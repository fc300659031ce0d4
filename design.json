{
  "top": "dcc",
  "files": [
    "rtl/dcc_ahb.sv",
    "rtl/dcc_alloc.sv",
    "rtl/dcc_clock_gate.sv",
    "rtl/dcc_evict.sv",
    "rtl/dcc_miss.sv",
    "rtl/dcc_mover.sv",
    "rtl/dcc_order.sv",
    "rtl/dcc_ptport.sv",
    "rtl/dcc_regs.sv",
    "rtl/dcc_reset_sync.sv",
    "rtl/dcc_rmap.sv",
    "rtl/dcc_round_robin.sv",
    "rtl/dcc_secded_decode.sv",
    "rtl/dcc_secded_encode.sv",
    "rtl/dcc_sram_128x64_2p.sv",
    "rtl/dcc_sram_256x128.sv",
    "rtl/dcc_sram_256x32.sv",
    "rtl/dcc_sram_256x64.sv",
    "rtl/dcc_sync.sv",
    "rtl/dcc_walker.sv",
    "rtl/dcc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "fab_clk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fab_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dcc_tb",
    "files": [
      "tb/dcc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=hits",
      "+test=rates",
      "+test=regs",
      "+test=resets",
      "+test=ecc",
      "+test=evict_race",
      "+test=stale",
      "+test=ptecache",
      "+test=forced",
      "+test=stress +seed=1",
      "+test=stress +seed=2"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/dcc_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32",
    "fakeram_256x128",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/dcc_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_hit_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "A Fully Associative, Tagless DRAM Cache"
    ]
  }
}
