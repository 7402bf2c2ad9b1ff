# The partitions' clock pins are balanced against the top's registers twice
# before detailed routing, on placed wires and on the global routes, and both
# estimates can miss what extraction of the routed wires shows: the top's
# long leaf wires come out later than estimated, the short stubs to the
# partitions' pins less so. Here the same balance is taken on the extracted
# routed wires, as the sign-off and the flat timing take it: a partition whose
# registers are early of the top's registers by more than the tolerance at
# one corner, and late by no more than half of it at the other, gets delay
# buffers in front of its clock pin, which are then placed, routed and
# extracted. Delay only: a partition that is late is reported and left.
# The flow sources this inside a procedure, so the names that the procedures
# below share are declared global.
global block scenes tolerance registers top_mean partitions
set block [ord::get_db_block]
set scenes {slow fast}
set tolerance 12.0
source $::env(FLOW_OWN)/hn_slice/delay_chains.tcl

extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
set ::clock_tree_built 1
source $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]

proc routed_arrival {pin scene} {
  with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "routed clock levels: no arrival of clk at [get_full_name $pin] in $scene"
  }
  expr {($early + $late) / 2.0}
}

# mean arrival at the top's own registers, in each scene
proc top_means {} {
  global registers scenes
  set means {}
  foreach scene $scenes {
    set total 0.0
    foreach pin [dict values $registers] {
      set total [expr {$total + [routed_arrival $pin $scene]}]
    }
    dict set means $scene [expr {$total / [dict size $registers]}]
  }
  return $means
}

# gaps of a partition's registers to the top's mean, positive when early:
# its clock pin's arrival and the middle of its view's paths
proc routed_gap {name} {
  global partitions scenes top_mean
  lassign [dict get $partitions $name] pin views
  lmap scene $scenes {
    set insertion [view_insertion [dict get $views $scene] [scene_slew $pin $scene]]
    expr {[dict get $top_mean $scene] - [routed_arrival $pin $scene] - $insertion}
  }
}

set registers [top_registers]
set top_mean [top_means]
set partitions [partition_clock_pins]
puts "routed clock levels: top registers at [gap_text [dict values $top_mean]] ps (slow/fast) on extracted wires"

# The chain's cells are chosen on the extraction that stands, with the new
# short nets unextracted; the report after routing gives the extracted gaps.
set added {}
set index 0
global_route -start_incremental
dict for {name partition} $partitions {
  lassign $partition pin views location
  set gaps [routed_gap $name]
  puts "routed clock levels: $name [gap_text $gaps] ps early of the top registers"
  if {[tcl::mathfunc::max {*}$gaps] <= $tolerance || [tcl::mathfunc::min {*}$gaps] <= -$tolerance / 2} {
    continue
  }
  while 1 {
    set result [delay_buffer $pin $location routed_clock_delay_$index [list routed_gap $name] $gaps $tolerance 1.0 CLOCK]
    if {![llength $result]} {
      break
    }
    lassign $result buffer best gaps
    set_dont_touch $buffer
    lappend added [get_full_name $buffer]
    puts "routed clock levels: routed_clock_delay_$index as $best ahead of [get_full_name $pin], [gap_text $gaps] ps early"
    incr index
  }
}
if {[llength $added]} {
  detailed_placement
}
global_route -end_incremental
if {[llength $added]} {
  detailed_route {*}$::all_args
  extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
  set top_mean [top_means]
}
puts "routed clock levels: [llength $added] delay buffers, top registers at [gap_text [dict values $top_mean]] ps"
dict for {name partition} $partitions {
  puts "routed clock levels: $name [gap_text [routed_gap $name]] ps early of the top registers after routing"
}
