include = ["signoff/hn_filter.limits.toml", "signoff/hn_filter.$stepping.toml", "signoff/hn_filter.slice-$stepping.toml"]
name = "hn_filter-$stepping"

[vars]
stepping = "a0"

[[mode]]
name = "func"
sdc = ["constraints/hn_filter/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hn_filter/shift.sdc"]

# bank lanes: a register at each end and the top's channel between
[[timing.port]]
name = ["bank*"]
modes = ["func"]
input_ns = [0.0, 0.611]
output_ns = [0.0, 0.611]

# partition ports are registered inside, so the top keeps the rest of the cycle
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.778]
output_ns = [0.0, 0.778]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]

[[timing.port]]
name = "clk"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.v"]

# in the rest of the slice, which the slice's workload runs around this level
[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and chained after global placement"

[[coverage.exclude]]
module = "hn_filter"
text = ["if (parity_error[group]) begin"]
reason = "a way fails its parity check only when a macro bit has flipped, which no input at the ports can cause"
