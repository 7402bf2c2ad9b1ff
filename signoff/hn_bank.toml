include = ["signoff/hn_bank.limits.toml", "signoff/hn_bank.$stepping.toml"]
name = "hn_bank-$stepping"

[vars]
stepping = "a0"

[[mode]]
name = "func"
sdc = ["constraints/hn_bank/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hn_bank/shift.sdc"]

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
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.v"]

# in the rest of the slice, which the bench runs around this level
[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and chained after global placement"

[[allow]]
what = "unread_input"
names = ["result_state[0]"]
reason = "the bank forwards a snoop only when the way is unique or evicting, the two states with bit 1 set; bit 0 tells shared from invalid, which a lookup result does not need"
