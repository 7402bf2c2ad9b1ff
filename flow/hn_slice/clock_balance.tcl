# The tree builder and the placed estimate after it give every clock wire the
# same delay per length, while the router puts the long branches of the top's
# tree on M6 and M7. On the global routes the difference shows, so the
# partitions' clock pins and the subtrees of the top's tree whose registers
# are all early there get delay buffers at their roots, and are routed again.
# the flow sources this inside a procedure, so the names that the procedures
# below share are declared global
global block scenes tolerance registers arrivals top_mean aims partitions index
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set scenes {slow fast}
set tolerance 12.0
source $::env(FLOW_OWN)/hn_slice/delay_chains.tcl

set ::clock_tree_built 1
source $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]

# The estimate takes the extraction rules. On the platform's wire values
# alone it put the trunk of the tree some 100 ps late at SS, and the
# partitions' registers 29 ps early of the top's, against the extracted
# wires. With the rules the partitions' means land within 3 ps of
# extraction and the top's register groups within 9 ps.
set_extraction_rules_file $::env(RCX_RULES)
estimate_parasitics -global_routing

proc balance_arrival {pin scene} {
  with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return ""
  }
  expr {($early + $late) / 2.0}
}

set registers [top_registers]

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
puts "clock balance: top registers at [gap_text [dict values $top_mean]] ps on the global routes"

# partition clock pins, their views, and a place beside each outside the halo
set partitions [partition_clock_pins]

# mean arrival at a partition's registers: its clock pin and the middle of
# its view's paths
proc partition_mean {name} {
  global partitions scenes
  lassign [dict get $partitions $name] pin views
  set means {}
  foreach scene $scenes {
    dict set means $scene [expr {[balance_arrival $pin $scene] + [view_insertion [dict get $views $scene] [scene_slew $pin $scene]]}]
  }
  return $means
}

# gaps of a mean to an aim, at each corner, positive when early
proc scene_gaps {aim means} {
  global scenes
  lmap scene $scenes {expr {[dict get $aim $scene] - [dict get $means $scene]}}
}

# Buffers go one after the other in front of a pin, each of the cell that
# leaves the worse corner nearest its aim, while one does better than the
# chain without it by more than 1 ps and leaves neither corner late by more
# than the tolerance. The long branches are early by more at SS than at FF,
# so a chain often ends with SS early and FF late. The new nets are short
# and are left unrouted until every chain stands.
proc delay_chain {pin location gap_command label} {
  global tolerance index
  set gaps [{*}$gap_command]
  while 1 {
    set added [delay_buffer $pin $location clock_balance_$index $gap_command $gaps $tolerance 1.0 CLOCK]
    if {![llength $added]} {
      break
    }
    lassign $added buffer best
    set_dont_touch $buffer
    set gaps [{*}$gap_command]
    puts "clock balance: clock_balance_$index as $best ahead of $label, [gap_text $gaps] ps early"
    incr index
  }
  return $gaps
}

set index 0
global_route -start_incremental

# partitions first, aimed at the top registers' mean
proc partition_gap {name} {
  global top_mean
  scene_gaps $top_mean [partition_mean $name]
}
dict for {name partition} $partitions {
  lassign $partition pin views location
  puts "clock balance: $name [gap_text [partition_gap $name]] ps early of the top registers"
  delay_chain $pin $location [list partition_gap $name] [get_full_name $pin]
}

# A top register that launches into a partition or captures from one is
# aimed at the mean of the partitions that it faces, every other at the top
# registers' mean.
read_arrivals [dict keys $registers]
set faces {}
dict for {name partition} $partitions {
  set inputs [get_pins -of_objects [get_cells $name] -filter "direction == input"]
  set outputs [get_pins -of_objects [get_cells $name] -filter "direction == output"]
  foreach pin [concat [get_fanin -to $inputs -startpoints_only] [get_fanout -from $outputs -endpoints_only]] {
    if {[get_property $pin is_port]} {
      continue
    }
    set register [get_full_name [get_property $pin instance]]
    if {![dict exists $registers $register]} {
      continue
    }
    if {![dict exists $faces $register] || $name ni [dict get $faces $register]} {
      dict lappend faces $register $name
    }
  }
}
set partition_means {}
dict for {name partition} $partitions {
  dict set partition_means $name [partition_mean $name]
}
set aims {}
set kinds {}
dict for {register names} $faces {
  set names [lsort $names]
  set aim {}
  foreach scene $scenes {
    set total 0.0
    foreach name $names {
      set total [expr {$total + [dict get $partition_means $name $scene]}]
    }
    dict set aim $scene [expr {$total / [llength $names]}]
  }
  dict set aims $register $aim
  dict lappend kinds $names $register
}
dict for {names members} $kinds {
  puts [format "clock balance: %d registers face %s, %s ps early of it" [llength $members] [join $names ,] \
    [gap_text [scene_gaps [dict get $aims [lindex $members 0]] [scene_means $members]]]]
}

# gap of a subtree's registers at each corner, each kind by its own aim,
# that of the least early kind
proc subtree_gap {names} {
  global top_mean aims scenes
  set groups {}
  foreach name $names {
    dict lappend groups [expr {[dict exists $aims $name] ? [dict get $aims $name] : $top_mean}] $name
  }
  set least [lmap scene $scenes {expr 1e30}]
  dict for {aim members} $groups {
    set least [lmap gap [scene_gaps $aim [scene_means $members]] low $least {expr {min($gap, $low)}}]
  }
  return $least
}

proc subtree_gap_read {names} {
  read_arrivals $names
  subtree_gap $names
}

# the tree below a buffer, inverter or clock gate: its top registers and
# whether it also feeds a partition or a macro, which stay as they are. The
# database escapes the brackets of a name that the timer gives bare, so
# without the map the registers behind gen_filter_lanes[1] and the like
# were left out of their subtree.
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
      set name [string map {\\ {}} [$load getName]]
      if {[$master isBlock]} {
        set fixed 1
      } elseif {[dict exists $registers $name]} {
        lappend names $name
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

# the highest tree cells whose registers are, kind by kind, early of their
# aims by more than the tolerance at one corner and late by no more than
# half of it at the other
proc early_roots {inst} {
  global tolerance
  lassign [subtree $inst] names fixed children
  if {![llength $names]} {
    return {}
  }
  if {!$fixed} {
    set gaps [subtree_gap $names]
    if {[tcl::mathfunc::max {*}$gaps] > $tolerance && [tcl::mathfunc::min {*}$gaps] > -$tolerance / 2} {
      return [list [list $inst $names]]
    }
    if {[llength $names] >= 20 && [tcl::mathfunc::max {*}$gaps] > 0} {
      puts [format "clock balance: %s feeds %d registers, %s ps early, kept" [$inst getName] [llength $names] [gap_text $gaps]]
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

# A subtree delayed for its least early kind can hold kinds that are still
# early, so the roots are looked for again on the new arrivals.
for {set round 1} {$round <= 3} {incr round} {
  set roots {}
  foreach cell $root_cells {
    lappend roots {*}[early_roots $cell]
  }
  if {![llength $roots]} {
    break
  }
  set before $index
  foreach root $roots {
    lassign $root inst names
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      set input [$inst findITerm CLK]
    }
    set pin [get_pins [$inst getName]/[[$input getMTerm] getName]]
    lassign [$input getAvgXY] found x y
    puts [format "clock balance: %s feeds %d registers, %s ps early" [$inst getName] [llength $names] [gap_text [subtree_gap $names]]]
    delay_chain $pin [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] [list subtree_gap_read $names] [$inst getName]
  }
  read_arrivals [dict keys $registers]
  if {$index == $before} {
    break
  }
}

detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
read_arrivals [dict keys $registers]
puts "clock balance: $index delay buffers, top registers at [gap_text [dict values [scene_means [dict keys $registers]]]] ps"
dict for {name partition} $partitions {
  puts "clock balance: $name [gap_text [scene_gaps $top_mean [partition_mean $name]]] ps early of the top registers"
}
dict for {names members} $kinds {
  puts [format "clock balance: %d registers facing %s %s ps early of it" [llength $members] [join $names ,] \
    [gap_text [scene_gaps [dict get $aims [lindex $members 0]] [scene_means $members]]]]
}
write_guides $::env(RESULTS_DIR)/route.guide
