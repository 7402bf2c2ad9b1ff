# the filter's constraints in its own layout flow: the sign-off constraints
# and the margin for the A1 patch
source $::env(PROJECT_DIR)/constraints/hn_filter/func.sdc
source $::env(FLOW_OWN)/hn_filter/margin.tcl
