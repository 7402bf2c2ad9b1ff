# the filter's constraints in its own layout flow: the sign-off constraints
# and the margin for the A1 patch
source $::env(PROJECT_DIR)/constraints/hn_filter/func.sdc
source $::env(FLOW_OWN)/hn_filter/margin.tcl

# The router's repair left a scan hop between two flip-flops at +2.5 ps of
# hold, which sign-off, timing the fast corner alone, read at -0.5 ps. The
# layout therefore repairs hold between registers against 5 ps more. Port
# paths keep the sign-off's hold, since more delay there costs their setup.
set_min_delay 5 -from [all_registers -clock_pins] -to [all_registers -data_pins]
