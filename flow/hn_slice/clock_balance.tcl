# The tree builder and the placed estimate after it give every clock wire the
# same delay per length, while the router puts the long branches of the top's
# tree on M6 and M7, whose wires are about half as slow as the short ones on
# M2 to M4. The long branch to the east region (register block, register
# crossing, status lanes) then arrives 65 to 80 ps ahead of the mean on routed
# wires while the placed estimate shows it within 5 ps. On the global routes
# the difference shows, so each subtree of the top's tree whose registers are
# all early there gets delay buffers at its root, and is routed again.
# the flow sources this inside a procedure, so the names that the procedures
# below share are declared global
global scenes tolerance registers arrivals top_mean
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set scenes {slow fast}
set tolerance 12.0

set ::clock_tree_built 1
source $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing

proc balance_arrival {pin scene} {
  with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return ""
  }
  expr {($early + $late) / 2.0}
}

# top registers of clk, without macros and clock gates, by instance name
set registers {}
foreach pin [all_registers -rise_clock clk -clock_pins] {
  set cell [get_property $pin instance]
  if {[get_property $cell is_macro]} {
    continue
  }
  if {1 in [lmap output [get_pins -of_objects $cell -filter "direction == output"] {sta::is_clock $output}]} {
    continue
  }
  dict set registers [get_full_name $cell] $pin
}

# arrivals are kept, and read again only for the registers behind a change
proc read_arrivals {names} {
  global registers scenes arrivals
  foreach name $names {
    foreach scene $scenes {
      dict set arrivals $name $scene [balance_arrival [dict get $registers $name] $scene]
    }
  }
}

proc scene_means {names} {
  global scenes arrivals
  set means {}
  foreach scene $scenes {
    set total 0.0
    set count 0
    foreach name $names {
      set arrival [dict get $arrivals $name $scene]
      if {$arrival ne ""} {
        set total [expr {$total + $arrival}]
        incr count
      }
    }
    dict set means $scene [expr {$count ? $total / $count : 0.0}]
  }
  return $means
}

set arrivals {}
read_arrivals [dict keys $registers]
set top_mean [scene_means [dict keys $registers]]
puts "clock balance: top registers at [join [lmap v [dict values $top_mean] {format %.1f $v}] /] ps on the global routes"

# the tree below a buffer, inverter or clock gate: its top registers and
# whether it also feeds a partition or a macro, which stay as they are
proc subtree {inst} {
  global registers
  set names {}
  set fixed 0
  set children {}
  foreach out [$inst getITerms] {
    if {![$out isOutputSignal] || [$out getNet] eq "NULL"} {
      continue
    }
    foreach iterm [[$out getNet] getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      set master [$load getMaster]
      if {[$master isBlock]} {
        set fixed 1
      } elseif {[dict exists $registers [$load getName]]} {
        lappend names [$load getName]
      } elseif {[regexp {^(BUF|INV|HB|ICG|CKINV)} [$master getName]]} {
        lassign [subtree $load] below below_fixed
        lappend names {*}$below
        set fixed [expr {$fixed || $below_fixed}]
        lappend children $load
      }
    }
  }
  list $names $fixed $children
}

# the highest tree cells whose registers are, at both corners, early by more
# than the tolerance on average, and none of them late of the mean
proc early_roots {inst} {
  global top_mean tolerance scenes arrivals
  lassign [subtree $inst] names fixed children
  if {![llength $names]} {
    return {}
  }
  if {!$fixed} {
    set means [scene_means $names]
    set early 1
    foreach scene $scenes {
      if {[dict get $top_mean $scene] - [dict get $means $scene] < $tolerance} {
        set early 0
      }
    }
    if {$early} {
      set latest -1e30
      foreach name $names {
        set latest [expr {max($latest, [dict get $arrivals $name slow])}]
      }
      if {$latest < [dict get $top_mean slow]} {
        return [list [list $inst $names]]
      }
    }
    if {[llength $names] >= 20} {
      puts [format "clock balance: %s feeds %d registers, %s ps early, kept" [$inst getName] [llength $names] \
        [join [lmap scene $scenes {format %.1f [expr {[dict get $top_mean $scene] - [dict get $means $scene]}]}] /]]
    }
  }
  set roots {}
  foreach child $children {
    lappend roots {*}[early_roots $child]
  }
  return $roots
}

set root_cells {}
foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
  if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB|CKINV)} [[[$iterm getInst] getMaster] getName]]} {
    lappend root_cells [$iterm getInst]
  }
}
set roots {}
foreach cell $root_cells {
  lappend roots {*}[early_roots $cell]
}

set delay_cells {}
foreach size {2 3 4} {
  foreach vt {R L SL} {
    lappend delay_cells BUFx${size}_ASAP7_75t_$vt
  }
}

# gap of a subtree's mean to the top's, the worse of the corners, positive when early
proc subtree_gap {names} {
  global top_mean scenes
  read_arrivals $names
  set means [scene_means $names]
  set gaps [lmap scene $scenes {expr {[dict get $top_mean $scene] - [dict get $means $scene]}}]
  list [tcl::mathfunc::min {*}$gaps] $gaps
}

global_route -start_incremental
set index 0
foreach root $roots {
  lassign $root inst names
  set input [$inst findITerm A]
  if {$input eq "NULL"} {
    set input [$inst findITerm CLK]
  }
  set pin [get_pins [$inst getName]/[[$input getMTerm] getName]]
  lassign [$input getAvgXY] found x y
  lassign [subtree_gap $names] gap gaps
  puts [format "clock balance: %s feeds %d registers, %s ps early" [$inst getName] [llength $names] \
    [join [lmap g $gaps {format %.1f $g}] /]]

  # buffers one after the other, each of the cell that leaves the smallest
  # gap without making the subtree late at either corner. The new nets are
  # short and are left unrouted until every chain stands.
  while {$gap > $tolerance / 2} {
    set buffer [insert_buffer -buffer_cell [lindex $delay_cells 0] -load_pins $pin \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name clock_balance_$index -net_name clock_balance_$index]
    set buffer_inst [$block findInst [get_full_name $buffer]]
    [[$buffer_inst findITerm Y] getNet] setSigType CLOCK
    set best ""
    set best_gap $gap
    foreach cell $delay_cells {
      replace_cell $buffer $cell
      lassign [subtree_gap $names] trial
      if {$trial > -$tolerance / 2 && abs($trial) < abs($best_gap)} {
        set best $cell
        set best_gap $trial
      }
    }
    if {$best eq ""} {
      remove_buffers $buffer
      break
    }
    replace_cell $buffer $best
    set_dont_touch $buffer
    set gap $best_gap
    puts [format "clock balance: clock_balance_%d as %s ahead of %s, %.1f ps early" $index $best [$inst getName] $gap]
    incr index
  }
}
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
puts "clock balance: $index delay buffers in [llength $roots] subtrees"
write_guides $::env(RESULTS_DIR)/route.guide
