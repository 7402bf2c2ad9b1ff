design = "designs/hn_filter.a1.json"

[files]
synth = "build/a1/hn_filter/synth/hn_filter.v"
def = "build/hn_filter/orfs/results/asap7/hn_filter/a1/6_final.def"
gds = "build/hn_filter/orfs/results/asap7/hn_filter/a1/6_final.gds"

# A1 rewires spare cells of the routed A0 layout above its base layers
[frozen]
start = "build/hn_filter/orfs/results/asap7/hn_filter/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
reason = "A1 is a metal-only stepping of A0: every gate of its changes is a spare cell, and no instance is added, moved or resized"
