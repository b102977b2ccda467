{
  "top": "mud",
  "files": [
    "rtl/mud_reset_sync.sv",
    "rtl/mud_clock_gate.sv",
    "rtl/mud_ram_256x128.sv",
    "rtl/mud_ram_256x64.sv",
    "rtl/mud_rf_64x64.sv",
    "rtl/mud_antenna_pipe.sv",
    "rtl/mud_lane.sv",
    "rtl/mud_recip.sv",
    "rtl/mud_pstore.sv",
    "rtl/mud_pivot.sv",
    "rtl/mud_seq.sv",
    "rtl/mud_ingest.sv",
    "rtl/mud_packer.sv",
    "rtl/mud_regs.sv",
    "rtl/mud.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "axil_clk",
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
      "port": "axil_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mud_tb",
    "files": [
      "tb/models/fakeram_256x128.v",
      "tb/models/fakeram_256x64.v",
      "tb/models/fakeregfile_64x64.v",
      "tb/mud_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=corners",
      "+test=stalls",
      "+test=malformed",
      "+test=resets",
      "+test=regs",
      "+test=enable",
      "+test=antenna"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/mud_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/mud_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_prb",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
