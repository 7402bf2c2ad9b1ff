set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set m6 [[ord::get_db_tech] findLayer M6]

# take the M6 straps that lie in one of the bands (pairs of y) out of the
# window from x0 to x1, with their vias and their M4 and M5 landings
proc cut_straps {x0 x1 bands} {
  upvar block block m6 m6
  set count 0
  foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box xMax] <= $x0 || [$box xMin] >= $x1} {
          continue
        }
        set inside 0
        foreach band $bands {
          if {[$box yMax] > [lindex $band 0] && [$box yMin] < [lindex $band 1]} {
            set inside 1
          }
        }
        if {!$inside} {
          continue
        }
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getBlockVia]
          }
          if {[[$via getTopLayer] getName] in {M4 M5 M6} || [[$via getBottomLayer] getName] eq "M6"} {
            odb::dbSBox_destroy $box
            incr count
          }
        } elseif {[[$box getTechLayer] getName] in {M4 M5} && [$box xMin] >= $x0 && [$box xMax] <= $x1} {
          odb::dbSBox_destroy $box
          incr count
        } elseif {[$box getTechLayer] eq $m6} {
          lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$box getWireShapeType]] left bottom right top shape
          odb::dbSBox_destroy $box
          if {$left < $x0} {
            odb::dbSBox_create $swire $m6 $left $bottom $x0 $top $shape
          }
          if {$right > $x1} {
            odb::dbSBox_create $swire $m6 $x1 $bottom $right $top $shape
          }
          incr count
        }
      }
    }
  }
  return $count
}

# the filter's lane pins stand on every M4 and M6 track of two bands at its
# west edge, and an M6 strap that ends in such a band closes the way into
# them. The M6 straps of those heights, with their vias and landings, stop
# at bank 3's east edge.
set bank3 [[$block findInst u_bank3] getBBox]
set filter [$block findInst u_filter]

# bands of the lane pins, each widened by 1 um
set ys {}
foreach iterm [$filter getITerms] {
  if {[regexp {^bank\d_} [[$iterm getMTerm] getName]]} {
    lassign [$iterm getAvgXY] found x y
    lappend ys $y
  }
}
set bands {}
set margin $dbu
foreach y [lsort -integer $ys] {
  if {[llength $bands] && $y - [lindex $bands end 1] < 3 * $dbu} {
    lset bands end 1 $y
  } else {
    lappend bands [list $y $y]
  }
}
set bands [lmap band $bands {list [expr {[lindex $band 0] - $margin}] [expr {[lindex $band 1] + $margin}]}]
set trimmed [cut_straps [$bank3 xMax] [[$filter getBBox] xMin] $bands]
puts "post pdn: [llength $bands] bands of lane pins, $trimmed M6 straps, vias and landings taken out of the filter channel there"

# the west region's own M6 straps, halfway between the channel heights, end
# at the bank columns
set bank1 [[$block findInst u_bank1] getBBox]
set bank0 [[$block findInst u_bank0] getBBox]
set pitch [expr {([$bank0 yMin] - [$bank1 yMin]) / 3}]
set bands {}
for {set y [expr {[$bank1 yMin] / 2 - $dbu + $pitch / 2}]} {$y < [[$block getDieArea] yMax]} {incr y $pitch} {
  foreach centre [list $y [expr {$y + 2 * $dbu}]] {
    lappend bands [list [expr {$centre - $dbu / 10}] [expr {$centre + $dbu / 10}]]
  }
}
set trimmed [cut_straps [$bank1 xMin] [[$block getDieArea] xMax] $bands]
puts "post pdn: $trimmed M6 straps, vias and landings of the west region's own heights taken out east of it"
source $::env(FLOW_OWN)/hn_slice/bumps.tcl
