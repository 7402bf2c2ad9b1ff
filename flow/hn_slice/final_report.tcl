# M8 and M9 carry the top's power and have no resistance in the platform,
# which stops the final report's drop analysis; these are the extraction
# rules' values
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# The stages after the tree keep the constraints that the tree stage wrote,
# whose port budgets count from the register nearest the mean clock arrival
# on placed wires. On the routed tree that register is 62 ps early of the
# mean at SS and 41 ps at FF, so the constraints are read again on the
# extracted wires, as sign-off reads them.
extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
set ::clock_tree_built 1
source $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
