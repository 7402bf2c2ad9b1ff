# Implementation margin for the A1 patch of kept entries, on the A0 paths
# that the patch lengthens. Global route's repair works to it, and it is
# taken out again before that stage writes its constraints, so that no later
# stage, view or sign-off reads it.

# net and margin in ps, each the delay that the patch added at the point in
# the layout before this margin, rounded up: the read grant request passes an
# inverter and a NAND2 of the patch (65 ps), and the patch's room, formed from
# registers in four levels, reached the accept gate 72 ps after A0's zero
# test of the margin
set ::eco_margins {
  _06428_ 65
  _05880_ 75
}

set period [get_property [get_clocks clk] period]
foreach {name margin} $::eco_margins {
  set net [get_nets -quiet $name]
  if {![llength $net]} {
    error "eco margin: no net $name"
  }
  set_max_delay [expr {$period - $margin}] -through $net
}
puts "eco margin: [expr {[llength $::eco_margins] / 2}] nets held [join [lmap {name margin} $::eco_margins {format "%s %d ps" $name $margin}] {, }] inside the period"
