{
  "top": "hn_filter",
  "files": [
    "build/a1/rtl/hn_pkg.sv",
    "build/a1/rtl/hn_filter.sv",
    "build/a1/rtl/hn_filter_compare.sv",
    "build/a1/rtl/hn_filter_fifo.sv",
    "build/a1/rtl/hn_filter_group.sv",
    "build/a1/rtl/hn_filter_lookup_slots.sv",
    "build/a1/rtl/hn_filter_pick.sv",
    "build/a1/rtl/hn_filter_update_fifo.sv",
    "build/a1/rtl/hn_filter_write.sv",
    "build/a1/rtl/hn_ram_256x128.sv",
    "build/a1/rtl/hn_clock_gate.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "hn_filter_tb",
    "files": [
      "tb/hn_filter_ref.sv",
      "tb/hn_filter_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=sweep +stepping=a1",
      "+test=states +stepping=a1",
      "+test=sets +stepping=a1",
      "+test=order +stepping=a1",
      "+test=latency +stepping=a1",
      "+test=workload +seed=1 +stepping=a1",
      "+test=workload +seed=2 +stepping=a1",
      "+test=crowded +seed=3 +stepping=a1",
      "+test=credits +seed=4 +stepping=a1",
      "+test=resets +seed=5 +stepping=a1"
    ]
  },
  "spec": "doc/plan.rst",
  "model": null,
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/hn_filter/config.mk",
    "sdc": [
      "constraints/hn_filter/func.sdc"
    ]
  },
  "goal": {
    "figure": "core_area_um2",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}