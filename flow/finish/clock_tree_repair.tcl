# macro clock pins onto the register tree. Each macro gets a buffer of its
# own beside its clock pins, on the input of the driver of the leaf whose
# flops lie nearest. Hung on the leaf itself, the macro's pin load made that
# leaf's flops 70 ps late, and a buffer of the leaf's own size was 100 ps late
# with it, so the macro's buffer is a strong one.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc tree_leaves {net inverted} {
  set leaves {}
  set flops {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set cell [[$inst getMaster] getName]
    if {[string match SDFH* $cell] && [[$iterm getMTerm] getName] eq "CLK"} {
      lassign [$iterm getAvgXY] found x y
      lappend flops $x $y
    } elseif {[regexp {^(BUF|INV|HB)} $cell]} {
      set parity [expr {[string match *INV* $cell] ? !$inverted : $inverted}]
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend leaves {*}[tree_leaves [$out getNet] $parity]
        }
      }
    }
  }
  if {[llength $flops] && !$inverted} {
    lappend leaves [list $net $flops]
  }
  return $leaves
}

set held {}
foreach entry $::macro_clock_pins {
  lassign $entry iterm root_name
  dict lappend held [list [$iterm getInst] $root_name] $iterm
}

set index 0
dict for {key iterms} $held {
  lassign $key inst root_name
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      error "clock tree: [$inst getName]/[[$iterm getMTerm] getName] has no shape"
    }
    lappend xs $x
    lappend ys $y
  }
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]

  set best ""
  set nearest 1e30
  foreach leaf [tree_leaves [$block findNet $root_name] 0] {
    lassign $leaf net flops
    foreach {fx fy} $flops {
      set distance [expr {abs($fx - $x) + abs($fy - $y)}]
      if {$distance < $nearest} {
        set nearest $distance
        set best $net
      }
    }
  }

  # a macro behind its own clock gate goes back there; the gate is a sink of the tree
  if {$best eq ""} {
    foreach iterm $iterms {
      $iterm connect [$block findNet $root_name]
    }
    puts "clock tree: [$inst getName] back on $root_name"
    continue
  }

  foreach iterm [$best getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  set source [[$driver findITerm A] getNet]
  regsub {^BUFx\d+f?_} [[$driver getMaster] getName] BUFx16f_ strong
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $strong] clkbuf_macro_$index]
  set net [odb::dbNet_create $block clknet_macro_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $net
  foreach iterm $iterms {
    $iterm connect $net
  }

  # beside the pins, outside the macro's halo
  set box [$inst getBBox]
  set side [expr {$x < [$box xCenter] ? -1 : 1}]
  $buffer setLocation [expr {int($x + $side * 4 * $dbu)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  puts [format "clock tree: %s on %s beside %s, whose flops lie %.1f um away" \
    [$inst getName] [$buffer getName] [$best getName] [expr {$nearest / double($dbu)}]]
  incr index
}
global_connect

# timing repair on the built tree. The constraints are read again so that
# the port delays count from the mean clock arrival at the registers.
set ::clock_tree_built 1
source $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# delay cells serve hold alone: setup repair and every repair of limits
# leave them out, so that none ends up as a weak rebuffer on a wide net
repair_timing_helper -setup
unset_dont_use [get_lib_cells HB*]
repair_timing_helper -hold
set_dont_use [get_lib_cells HB*]
detailed_placement
check_placement -verbose
estimate_parasitics -placement

set summary $::env(REPORTS_DIR)/tree_slack.txt
report_worst_slack -max -digits 1 > $summary
report_worst_slack -min -digits 1 >> $summary
report_tns -digits 1 >> $summary
report_clock_skew -digits 1 >> $summary
report_checks -path_delay max -group_path_count 10 -fields {fanout capacitance slew} -digits 1 > $::env(REPORTS_DIR)/tree_paths_max.txt
report_checks -path_delay min -group_path_count 10 -fields {fanout capacitance slew} -digits 1 > $::env(REPORTS_DIR)/tree_paths_min.txt
