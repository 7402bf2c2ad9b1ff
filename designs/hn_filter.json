{
  "top": "hn_filter",
  "files": [
    "rtl/hn_pkg.sv",
    "rtl/hn_filter.sv",
    "rtl/hn_filter_compare.sv",
    "rtl/hn_filter_fifo.sv",
    "rtl/hn_filter_group.sv",
    "rtl/hn_filter_lookup_slots.sv",
    "rtl/hn_filter_pick.sv",
    "rtl/hn_filter_update_fifo.sv",
    "rtl/hn_filter_write.sv",
    "rtl/hn_ram_256x128.sv",
    "rtl/hn_clock_gate.sv"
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
      "+test=sweep",
      "+test=states",
      "+test=sets",
      "+test=order",
      "+test=latency",
      "+test=workload +seed=1",
      "+test=workload +seed=2",
      "+test=crowded +seed=3",
      "+test=credits +seed=4",
      "+test=resets +seed=5"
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