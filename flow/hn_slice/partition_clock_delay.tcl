# The tree builder balances a partition's clock pin against the
# max_clock_tree_path of the partition's view, while the partition's registers
# sit near the middle of its min and max paths, so they were clocked up to
# 30 ps ahead of the top's at SS. Delay buffers in front of each partition's
# clock pin close the gap between the mean arrival at the top's own registers
# and the pin's arrival plus the view's mean insertion.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set block [ord::get_db_block]
set scenes {slow fast}
source $::env(FLOW_OWN)/hn_slice/delay_chains.tcl

# rising arrival of clk at a pin in one scene, midway between early and late
proc scene_arrival {pin scene} {
  with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "partition clock: no arrival of clk at [get_full_name $pin] in $scene"
  }
  expr {($early + $late) / 2.0}
}

# gap in each scene between a partition's registers and the time aimed at,
# positive when the partition is early
proc partition_gaps {pin aim views} {
  lmap scene [dict keys $aim] {
    set insertion [view_insertion [dict get $views $scene] [scene_slew $pin $scene]]
    expr {[dict get $aim $scene] - [scene_arrival $pin $scene] - $insertion}
  }
}

# mean arrival at the top's own registers
set registers [dict values [top_registers]]
foreach scene $scenes {
  set total 0.0
  foreach pin $registers {
    set total [expr {$total + [scene_arrival $pin $scene]}]
  }
  dict set top_mean $scene [expr {$total / [llength $registers]}]
}

# Against the top's registers, the routed top clocks the partitions' later
# than these placed estimates show, by 0 to 20 ps at SS and -3 to 8 ps at FF.
# Some 5 ps of it at SS come from the views, whose registers' mean lies above
# the middle of their min and max paths. The chains therefore aim 10 ps early
# at SS and 3 ps at FF.
set allowance {slow 10 fast 3}
set aim {}
foreach scene $scenes {
  dict set aim $scene [expr {[dict get $top_mean $scene] - [dict get $allowance $scene]}]
}
puts "partition clock: top registers at [gap_text [dict values $top_mean]] ps ([join $scenes /]),\
  partitions aimed [join [dict values $allowance] /] ps earlier"

# gaps on placed parasitics estimated again after a change
proc placed_gaps {pin aim views} {
  estimate_parasitics -placement
  partition_gaps $pin $aim $views
}

# partition clock pins and their gaps before the chains
set partitions [partition_clock_pins]
set chains {}
dict for {name partition} $partitions {
  lassign $partition pin views
  dict set chains $name {}
  puts "partition clock: [get_full_name $pin] [gap_text [partition_gaps $pin $aim $views]] ps early of the aim"
}

# Buffers go one after the other in front of each pin, each of the cell that
# brings the worse corner nearest, while one does better than the chain
# without it. A chain changes the load on a leaf that another partition's pin
# shares, so the rounds are repeated, with the last buffer of each chain
# chosen again, until no chain changes.
for {set round 1} {$round <= 4} {incr round} {
  set changed 0
  dict for {name partition} $partitions {
    lassign $partition pin views location
    set gaps [partition_gaps $pin $aim $views]
    set chain [dict get $chains $name]
    if {[llength $chain]} {
      set buffer [lindex $chain end]
      set cell [[[$block findInst [get_full_name $buffer]] getMaster] getName]
      lassign [best_cell $buffer [list placed_gaps $pin $aim $views] $gaps] best gaps
      if {$best eq ""} {
        set best $cell
      }
      replace_cell $buffer $best
      estimate_parasitics -placement
      if {$best ne $cell} {
        set changed 1
        puts "partition clock: [get_full_name $buffer] now $best, [gap_text $gaps] ps early of the aim"
      }
    }
    while 1 {
      set index [llength $chain]
      set added [delay_buffer $pin $location partition_delay_${name}_$index [list placed_gaps $pin $aim $views] $gaps]
      estimate_parasitics -placement
      if {![llength $added]} {
        break
      }
      lassign $added buffer best gaps
      lappend chain $buffer
      set changed 1
      puts "partition clock: [get_full_name $buffer] as $best, [gap_text $gaps] ps early of the aim"
    }
    dict set chains $name $chain
  }
  if {!$changed} {
    break
  }
}

dict for {name chain} $chains {
  if {[llength $chain]} {
    set_dont_touch $chain
  }
  lassign [dict get $partitions $name] pin views
  puts "partition clock: [get_full_name $pin] behind [llength $chain] delay buffers,\
    [gap_text [partition_gaps $pin $aim $views]] ps early of the aim"
}

# the shared repair on the tree follows
source $::env(FLOW_OWN)/finish/clock_tree_repair.tcl
