include = ["signoff/hn_slice.limits.toml", "signoff/hn_slice.$stepping.toml", "signoff/hn_slice.views-$views.toml", "signoff/hn_slice.bumps.toml"]
name = "hn_slice-$stepping"

[vars]
stepping = "a0"
views = "built"

[[mode]]
name = "func"
sdc = ["constraints/hn_slice/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hn_slice/shift.sdc"]

# scan ports carry no functional data
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.111]
output_ns = [0.0, 0.111]

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.v"]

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

[[coverage.exclude]]
module = "hn_regs"
text = ["if (log_count != 16'hFFFF) begin"]
reason = "the parity error count advances only on a filter parity error, which no input at the ports can cause"
