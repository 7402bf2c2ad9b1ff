# area that a partition's core holds at its target utilization, in um2:
# standard cells counted as their scan twins, macros, the hold buffers that
# the macro inputs need, the spare cells, and the growth of the cell area
# from the scan netlist to the routed layout.
proc core_budget {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set um2 [expr {double([$block getDbUnitsPerMicron]) ** 2}]
  set cells 0.0
  set macros 0.0
  set macro_inputs 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set macros [expr {$macros + [$master getWidth] * [$master getHeight] / $um2}]
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT" && ![string match *clk* [$mterm getName]]} {
          incr macro_inputs
        }
      }
      continue
    }
    if {[regsub {^DFFHQNx(\d)_} [$master getName] {SDFHx\1_} twin]} {
      set master [$db findMaster $twin]
    }
    set cells [expr {$cells + [$master getWidth] * [$master getHeight] / $um2}]
  }
  set buffer [$db findMaster $::env(HOLD_BUFFER_CELL)]
  set hold [expr {$macro_inputs * $::env(HOLD_BUFFERS_PER_INPUT) * [$buffer getWidth] * [$buffer getHeight] / $um2}]
  set spares [expr {$cells * $::env(SPARE_SHARE)}]
  set growth [expr {$cells * $::env(LAYOUT_GROWTH)}]
  dict create cells $cells macros $macros hold $hold spares $spares growth $growth macro_inputs $macro_inputs
}

# taps of a core: the platform puts one every 25 um along each row, and one
# at each end of it.
proc tap_area {width height} {
  set tap [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]
  set rows [expr {int($height / 0.27)}]
  set count [expr {$rows * (int(ceil($width / 25.0)) + 2)}]
  expr {$count * [$tap getWidth] * [$tap getHeight] / double([[ord::get_db_block] getDbUnitsPerMicron]) ** 2}
}

# die and core for ORFS, with a margin of four rows and the core on the
# placement grid.
proc set_outline {width height} {
  set site 0.054
  set row 0.27
  set margin 1.08
  set width [expr {ceil($width / $site) * $site}]
  set height [expr {ceil($height / $row) * $row}]
  set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$margin + $width}] [expr {$margin + $height}]]
  set ::env(DIE_AREA) [format "%.3f %.3f %.3f %.3f" 0 0 [expr {2 * $margin + $width}] [expr {2 * $margin + $height}]]
}

proc report_budget {budget width height taps} {
  set file [open $::env(REPORTS_DIR)/core_size.txt w]
  dict for {key value} $budget {
    puts $file [format "%-14s %10.1f" $key $value]
  }
  puts $file [format "%-14s %10.1f" taps $taps]
  puts $file [format "%-14s %10s" utilization "$::env(CORE_TARGET_UTILIZATION)%"]
  puts $file [format "%-14s %10.3f x %.3f um" core $width $height]
  puts $file "die            $::env(DIE_AREA)"
  close $file
  puts "core sized [format %.3f $width] x [format %.3f $height] um from the measured area"
}
