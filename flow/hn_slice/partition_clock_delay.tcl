# The tree builder balances a partition's clock pin against the
# max_clock_tree_path of the partition's view, while the partition's registers
# sit near the middle of its min and max paths, so they were clocked up to
# 30 ps ahead of the top's at SS. Delay buffers in front of each partition's
# clock pin close the gap between the mean arrival at the top's own registers
# and the pin's arrival plus the view's mean insertion.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set scenes {slow fast}

# rising arrival of clk at a pin in one scene, midway between early and late
proc scene_arrival {pin scene} {
  with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "partition clock: no arrival of clk at [get_full_name $pin] in $scene"
  }
  expr {($early + $late) / 2.0}
}

proc scene_slew {pin scene} {
  with_output_to_variable text {report_slews -scenes $scene -digits 3 $pin}
  if {![regexp {\^ ([0-9.]+):([0-9.]+)} $text -> low high]} {
    error "partition clock: no slew at [get_full_name $pin] in $scene"
  }
  return $high
}

# rising min_clock_tree_path and max_clock_tree_path of a view's clock pin,
# as {slews mins maxs}, from the Liberty files of a scene
proc clock_tree_paths {cell port files} {
  foreach file $files {
    if {[string match *.gz $file]} {
      continue
    }
    set channel [open $file]
    set text [read $channel]
    close $channel
    set start [string first "cell (\"$cell\")" $text]
    if {$start < 0} {
      continue
    }
    set start [string first "pin(\"$port\")" $text $start]
    set end [string first "\n    pin(" $text $start+1]
    set group [string range $text $start [expr {$end < 0 ? "end" : $end}]]
    set tables {}
    foreach kind {min max} {
      set pattern [string map [list KIND $kind] {timing_type : KIND_clock_tree_path;\s*cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"\)}]
      if {![regexp $pattern $group -> template values]} {
        error "partition clock: no ${kind}_clock_tree_path at $cell/$port in $file"
      }
      lappend tables [split $values ,]
    }
    regexp [string map [list TEMPLATE $template] {lu_table_template\(TEMPLATE\)\s*\{[^\}]*index_1\("([^"]+)"\)}] $text -> slews
    return [list [split $slews ,] {*}$tables]
  }
  error "partition clock: no view of $cell among $files"
}

# view's mean insertion
proc view_insertion {tables slew} {
  lassign $tables slews mins maxs
  set index 1
  while {$index < [llength $slews] - 1 && [lindex $slews $index] < $slew} {
    incr index
  }
  set low [lindex $slews $index-1]
  set share [expr {($slew - $low) / ([lindex $slews $index] - $low)}]
  set total 0.0
  foreach values [list $mins $maxs] {
    set total [expr {$total + [lindex $values $index-1] + $share * ([lindex $values $index] - [lindex $values $index-1])}]
  }
  expr {$total / 2.0}
}

# gap in each scene between a partition's registers and the time aimed at,
# positive when the partition is early
proc partition_gaps {pin aim views} {
  lmap scene [dict keys $aim] {
    set insertion [view_insertion [dict get $views $scene] [scene_slew $pin $scene]]
    expr {[dict get $aim $scene] - [scene_arrival $pin $scene] - $insertion}
  }
}

proc worst_gap {gaps} {
  tcl::mathfunc::max {*}[lmap gap $gaps {expr {abs($gap)}}]
}

proc gap_text {gaps} {
  join [lmap gap $gaps {format %+.1f $gap}] /
}

# mean arrival at the top's own registers, without macros and clock gates
set registers {}
foreach pin [all_registers -rise_clock clk -clock_pins] {
  set cell [get_property $pin instance]
  if {[get_property $cell is_macro]} {
    continue
  }
  if {1 in [lmap output [get_pins -of_objects $cell -filter "direction == output"] {sta::is_clock $output}]} {
    continue
  }
  lappend registers $pin
}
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

set delay_cells {}
foreach size {2 3 4} {
  foreach vt {R L SL} {
    lappend delay_cells BUFx${size}_ASAP7_75t_$vt
  }
}

# cell of a chain's last buffer nearest the aim at the worse corner, if any
# does better than the gaps given
proc best_cell {buffer pin aim views cells gaps} {
  set best ""
  foreach cell $cells {
    replace_cell $buffer $cell
    estimate_parasitics -placement
    set trial [partition_gaps $pin $aim $views]
    if {[worst_gap $trial] < [worst_gap $gaps]} {
      set best $cell
      set gaps $trial
    }
  }
  list $best $gaps
}

# partition clock pins, with a place beside each outside the halo
set partitions {}
set chains {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "CLOCK" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set name [$inst getName]
    set port [[$iterm getMTerm] getName]
    set pin [get_pins $name/$port]
    set views {}
    foreach scene $scenes {
      set files $::env([dict get {slow SLOW_LIB_FILES fast FAST_LIB_FILES} $scene])
      dict set views $scene [clock_tree_paths [[$inst getMaster] getName] $port $files]
    }
    lassign [$iterm getAvgXY] found x y
    set box [$inst getBBox]
    set sides [list \
      [expr {$x - [$box xMin]}] [list [expr {[$box xMin] - 3 * $dbu}] $y] \
      [expr {[$box xMax] - $x}] [list [expr {[$box xMax] + 2 * $dbu}] $y] \
      [expr {$y - [$box yMin]}] [list $x [expr {[$box yMin] - 2 * $dbu}]] \
      [expr {[$box yMax] - $y}] [list $x [expr {[$box yMax] + 2 * $dbu}]]]
    set location [lmap value [lindex [lsort -real -stride 2 -index 0 $sides] 1] {expr {$value / double($dbu)}}]
    dict set partitions $pin [list $name $views $location]
    dict set chains $pin {}
    puts "partition clock: $name/$port [gap_text [partition_gaps $pin $aim $views]] ps early of the aim"
  }
}

# Buffers go one after the other in front of each pin, each of the cell that
# brings the worse corner nearest, while one does better than the chain
# without it. A chain changes the load on a leaf that another partition's pin
# shares, so the rounds are repeated, with the last buffer of each chain
# chosen again, until no chain changes.
for {set round 1} {$round <= 4} {incr round} {
  set changed 0
  dict for {pin partition} $partitions {
    lassign $partition name views location
    set gaps [partition_gaps $pin $aim $views]
    set chain [dict get $chains $pin]
    if {[llength $chain]} {
      set buffer [lindex $chain end]
      set cell [[[$block findInst [get_full_name $buffer]] getMaster] getName]
      lassign [best_cell $buffer $pin $aim $views $delay_cells $gaps] best gaps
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
      set buffer [insert_buffer -buffer_cell [lindex $delay_cells 0] -load_pins $pin -location $location \
        -buffer_name partition_delay_${name}_$index -net_name partition_delay_${name}_$index]
      lassign [best_cell $buffer $pin $aim $views $delay_cells $gaps] best gaps
      if {$best eq ""} {
        remove_buffers $buffer
        estimate_parasitics -placement
        break
      }
      replace_cell $buffer $best
      estimate_parasitics -placement
      lappend chain $buffer
      set changed 1
      puts "partition clock: [get_full_name $buffer] as $best, [gap_text $gaps] ps early of the aim"
    }
    dict set chains $pin $chain
  }
  if {!$changed} {
    break
  }
}

dict for {pin chain} $chains {
  if {[llength $chain]} {
    set_dont_touch $chain
  }
  set views [lindex [dict get $partitions $pin] 1]
  puts "partition clock: [get_full_name $pin] behind [llength $chain] delay buffers,\
    [gap_text [partition_gaps $pin $aim $views]] ps early of the aim"
}

# the shared repair on the tree follows
source $::env(FLOW_OWN)/finish/clock_tree_repair.tcl
