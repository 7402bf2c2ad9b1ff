source $::env(FLOW_OWN)/spares.tcl
source $::env(FLOW_OWN)/scan_stitch.tcl
source $::env(FLOW_OWN)/scan_enable_tree.tcl
source $::env(FLOW_OWN)/checks/constraints.tcl
