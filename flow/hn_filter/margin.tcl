# Implementation margin on the A0 paths that the A1 update priority lands
# on. Every path through a root of a lookup want must meet the period less
# one patch gate, the AO221x2 or OA221x2 at SLVT that A1 puts beside each
# root (30 to 40 ps at SS from its C input with the root's loads), and a few
# ps of wire. It serves the layout alone: the sign-off, the views and the
# hand-off read constraints/hn_filter/func.sdc.
source $::env(FLOW_OWN)/hn_filter/priority_points.tcl

set priority_margin 45
set priority_roots {}
foreach group {0 1 2 3} {
  dict for {bank pins} [dict get [priority_points $group] lookup_want] {
    lappend priority_roots {*}$pins
  }
}
set_max_delay [expr {[get_property [get_clocks clk] period] - $priority_margin}] -through [get_pins $priority_roots]
