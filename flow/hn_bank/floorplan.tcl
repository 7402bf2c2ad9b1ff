# core size from the measured area at the target utilization
source $::env(FLOW_OWN)/sizing.tcl
set budget [core_budget]
set needed [tcl::mathop::+ {*}[lmap key {cells macros hold spares growth} {dict get $budget $key}]]
set share [expr {$::env(CORE_TARGET_UTILIZATION) / 100.0}]

# taps follow the outline, so the outline is found twice
set taps 0.0
foreach pass {1 2} {
  set area [expr {($needed + $taps) / $share}]
  set width [expr {sqrt($area * $::env(CORE_ASPECT))}]
  set height [expr {$area / $width}]
  set taps [tap_area $width $height]
}

set_outline $width $height
report_budget $budget $width $height $taps
