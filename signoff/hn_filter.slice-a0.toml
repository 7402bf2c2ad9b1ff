# the slice's workload around this level, with the rest of the slice's A0 sources
[[extra_bench]]
top = "hn_slice_tb"
files = [
  "rtl/hn_pkg.sv",
  "rtl/hn_bank.sv",
  "rtl/hn_bank_arbiter.sv",
  "rtl/hn_bank_credit.sv",
  "rtl/hn_bank_encode.sv",
  "rtl/hn_bank_entry.sv",
  "rtl/hn_bank_first.sv",
  "rtl/hn_bank_grants.sv",
  "rtl/hn_bank_inflight.sv",
  "rtl/hn_bank_ingress.sv",
  "rtl/hn_bank_result.sv",
  "rtl/hn_bank_snoop.sv",
  "rtl/hn_egress.sv",
  "rtl/hn_egress_channel.sv",
  "rtl/hn_ingress.sv",
  "rtl/hn_input_buffer.sv",
  "rtl/hn_lane_stage.sv",
  "rtl/hn_merge_stage.sv",
  "rtl/hn_reg_crossing.sv",
  "rtl/hn_regfile_64x64.sv",
  "rtl/hn_regs.sv",
  "rtl/hn_regs_port.sv",
  "rtl/hn_reset_sync.sv",
  "rtl/hn_slice.sv",
  "rtl/hn_status_stage.sv",
  "rtl/hn_sync.sv",
  "model/hn_ref_flits.sv",
  "model/hn_ref_model.sv",
  "tb/hn_tb_env.sv",
  "tb/hn_tb_regs.sv",
  "tb/hn_tb_tests.sv",
  "tb/hn_slice_tb.sv"
]
plusargs = [
  "+test=workload",
  "+test=groups",
  "+test=latency",
  "+test=order",
  "+test=filter",
  "+test=retry",
  "+test=resets",
  "+test=registers",
  "+test=stalls",
  "+test=stress +seeds=1,2,18",
  "+test=kept",
  "+test=priority"
]
