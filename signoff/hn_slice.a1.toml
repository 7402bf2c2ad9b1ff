design = "designs/hn_slice.a1.json"

# The A1 top is the A0 top's layout, with the A1 partitions in its GDS and
# their views. Its DEF is A0's to the byte, which sign-off's frozen check
# refuses as its own start, so the partitions' frozen checks and the XOR of
# the base layers judge the change.
[files]
synth = "build/hn_slice/synth/hn_slice.v"
def = "build/hn_slice/orfs/results/asap7/hn_slice/a1/6_final.def"
gds = "build/hn_slice/orfs/results/asap7/hn_slice/a1/6_final.gds"
