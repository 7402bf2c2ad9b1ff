# core size from the measured area at the target utilization
source $::env(FLOW_OWN)/sizing.tcl
set budget [core_budget]
set needed [tcl::mathop::+ {*}[lmap key {cells macros hold spares growth} {dict get $budget $key}]]
set share [expr {$::env(CORE_TARGET_UTILIZATION) / 100.0}]

# the macros stand in mirrored pairs along the north side, each pair around
# its pin channel and the pairs back to back, so the row of pairs sets the width.
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set master [[lindex $macros 0] getMaster]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set macro_width [expr {[$master getWidth] / double($dbu)}]
set macro_height [expr {[$master getHeight] / double($dbu)}]
set pairs [expr {[llength $macros] / 2}]
set width [expr {2 * $::env(MACRO_EDGE_GAP) + $pairs * (2 * $macro_width + $::env(MACRO_PIN_CHANNEL))}]

# the height holds the rest, and never less than the macros with a row band below
set taps 0.0
foreach pass {1 2} {
  set area [expr {($needed + $taps) / $share}]
  set height [expr {max($area / $width, $macro_height + 20.0)}]
  set taps [tap_area $width $height]
}

set_outline $width $height
report_budget $budget $width $height $taps
