design = "designs/hn_bank.a1.json"

[files]
synth = "build/a1/hn_bank/synth/hn_bank.v"
def = "build/hn_bank/orfs/results/asap7/hn_bank/a1/6_final.def"
gds = "build/hn_bank/orfs/results/asap7/hn_bank/a1/6_final.gds"

# A1 rewires spare cells of the routed A0 layout above its base layers
[frozen]
start = "build/hn_bank/orfs/results/asap7/hn_bank/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
except = ["spare_room1_sdfh_15", "spare_room1_sdfh_16", "u_grants.unused_write_none$_SDFFE_PP1P_", "u_grants.unused_write_one$_SDFFE_PP0P_"]
reason = "A1 is a metal-only stepping of A0: every gate of its changes is a spare cell, and no instance is added, moved or resized. The two spare flip-flops that hold the A1 registers take those registers' names, in place and on their clock, so that the checks pair them with the A1 sources"
