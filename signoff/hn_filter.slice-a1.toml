# the slice's workload around this level, with the rest of the slice's A1 sources
[[extra_bench]]
top = "hn_slice_tb"
files = [
  "build/a1/rtl/hn_pkg.sv",
  "build/a1/rtl/hn_bank.sv",
  "build/a1/rtl/hn_bank_arbiter.sv",
  "build/a1/rtl/hn_bank_credit.sv",
  "build/a1/rtl/hn_bank_encode.sv",
  "build/a1/rtl/hn_bank_entry.sv",
  "build/a1/rtl/hn_bank_first.sv",
  "build/a1/rtl/hn_bank_grants.sv",
  "build/a1/rtl/hn_bank_inflight.sv",
  "build/a1/rtl/hn_bank_ingress.sv",
  "build/a1/rtl/hn_bank_result.sv",
  "build/a1/rtl/hn_bank_snoop.sv",
  "build/a1/rtl/hn_egress.sv",
  "build/a1/rtl/hn_egress_channel.sv",
  "build/a1/rtl/hn_ingress.sv",
  "build/a1/rtl/hn_input_buffer.sv",
  "build/a1/rtl/hn_lane_stage.sv",
  "build/a1/rtl/hn_merge_stage.sv",
  "build/a1/rtl/hn_reg_crossing.sv",
  "build/a1/rtl/hn_regfile_64x64.sv",
  "build/a1/rtl/hn_regs.sv",
  "build/a1/rtl/hn_regs_port.sv",
  "build/a1/rtl/hn_reset_sync.sv",
  "build/a1/rtl/hn_slice.sv",
  "build/a1/rtl/hn_status_stage.sv",
  "build/a1/rtl/hn_sync.sv",
  "model/hn_ref_flits.sv",
  "model/hn_ref_model.sv",
  "tb/hn_tb_env.sv",
  "tb/hn_tb_regs.sv",
  "tb/hn_tb_tests.sv",
  "tb/hn_slice_tb.sv"
]
plusargs = [
  "+test=workload +stepping=a1",
  "+test=groups +stepping=a1",
  "+test=latency +stepping=a1",
  "+test=order +stepping=a1",
  "+test=filter +stepping=a1",
  "+test=retry +stepping=a1",
  "+test=resets +stepping=a1",
  "+test=registers +stepping=a1",
  "+test=stalls +stepping=a1",
  "+test=stress +seeds=1,2,18 +stepping=a1",
  "+test=kept +stepping=a1",
  "+test=priority +stepping=a1"
]
