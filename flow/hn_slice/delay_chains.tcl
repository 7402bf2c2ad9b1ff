# the flow sources this inside a procedure, so the cell list is declared
# global for the procedures below
global delay_cells
set delay_cells {}
foreach size {2 3 4} {
  foreach vt {R L SL} {
    lappend delay_cells BUFx${size}_ASAP7_75t_$vt
  }
}

# top registers of clk, without macros and clock gates, by instance name
proc top_registers {} {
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
  return $registers
}

proc scene_slew {pin scene} {
  with_output_to_variable text {report_slews -scenes $scene -digits 3 $pin}
  if {![regexp {\^ ([0-9.]+):([0-9.]+)} $text -> low high]} {
    error "delay chain: no slew at [get_full_name $pin] in $scene"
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
        error "delay chain: no ${kind}_clock_tree_path at $cell/$port in $file"
      }
      lappend tables [split $values ,]
    }
    regexp [string map [list TEMPLATE $template] {lu_table_template\(TEMPLATE\)\s*\{[^\}]*index_1\("([^"]+)"\)}] $text -> slews
    return [list [split $slews ,] {*}$tables]
  }
  error "delay chain: no view of $cell among $files"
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

# partition clock pins by instance name, each with its pin, its view's paths
# in each scene and a place beside it outside the halo
proc partition_clock_pins {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set partitions {}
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
      set views {}
      dict for {scene files} {slow SLOW_LIB_FILES fast FAST_LIB_FILES} {
        dict set views $scene [clock_tree_paths [[$inst getMaster] getName] $port $::env($files)]
      }
      lassign [$iterm getAvgXY] found x y
      set box [$inst getBBox]
      set sides [list \
        [expr {$x - [$box xMin]}] [list [expr {[$box xMin] - 3 * $dbu}] $y] \
        [expr {[$box xMax] - $x}] [list [expr {[$box xMax] + 2 * $dbu}] $y] \
        [expr {$y - [$box yMin]}] [list $x [expr {[$box yMin] - 2 * $dbu}]] \
        [expr {[$box yMax] - $y}] [list $x [expr {[$box yMax] + 2 * $dbu}]]]
      set location [lmap value [lindex [lsort -real -stride 2 -index 0 $sides] 1] {expr {$value / double($dbu)}}]
      dict set partitions $name [list [get_pins $name/$port] $views $location]
    }
  }
  return $partitions
}

proc gap_text {gaps} {
  join [lmap gap $gaps {format %+.1f $gap}] /
}

proc worst_gap {gaps} {
  tcl::mathfunc::max {*}[lmap gap $gaps {expr {abs($gap)}}]
}

# the delay cell that leaves the worse corner nearest its aim, if one beats
# the gaps given by more than the margin with neither corner late by more
# than the tolerance. The gap command gives the gaps, positive when early.
# The buffer is left as the last cell tried, so the caller sets the cell.
proc best_cell {buffer gap_command gaps {tolerance Inf} {margin 0.0}} {
  global delay_cells
  set best ""
  foreach cell $delay_cells {
    replace_cell $buffer $cell
    set trial [{*}$gap_command]
    if {[tcl::mathfunc::min {*}$trial] > -$tolerance && [worst_gap $trial] < [worst_gap $gaps] - $margin} {
      set best $cell
      set gaps $trial
    }
  }
  list $best $gaps
}

# a new buffer in front of a pin as {buffer cell gaps}, or none when no cell
# does better. The net type, if given, is set on the buffer's output net
# before the cells are tried.
proc delay_buffer {pin location name gap_command gaps {tolerance Inf} {margin 0.0} {net_type ""}} {
  global delay_cells
  set buffer [insert_buffer -buffer_cell [lindex $delay_cells 0] -load_pins $pin -location $location \
    -buffer_name $name -net_name $name]
  if {$net_type ne ""} {
    set inst [[ord::get_db_block] findInst [get_full_name $buffer]]
    [[$inst findITerm Y] getNet] setSigType $net_type
  }
  lassign [best_cell $buffer $gap_command $gaps $tolerance $margin] best gaps
  if {$best eq ""} {
    remove_buffers $buffer
    return {}
  }
  replace_cell $buffer $best
  list $buffer $best $gaps
}
