# the partitions' clocks balanced again on the extracted routed wires
source $::env(FLOW_OWN)/hn_slice/routed_clock_levels.tcl

# The port budgets count from the mean clock arrival at the registers, and
# the register nearest that mean moves once the tree is routed: the one
# chosen on placed wires ended 50 to 90 ps early of the routed mean, so the
# repair saw the CHI inputs launched early and timed them 40 ps better than
# sign-off. The constraints are read again on extracted wires first. The
# timer sees an extraction only with -for_timing: without it the register
# was chosen on bare pins, and sat 22 ps late of the routed mean at SS and
# 15 ps at FF.
extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
set ::clock_tree_built 1
source $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

source $::env(PROJECT_DIR)/tools/hooks/routed_repair.tcl
