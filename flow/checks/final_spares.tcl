set level $::env(LEVEL)
set key spares.$level
if {![file exists $::env(ODB)]} {
  puts "$key fail: no $::env(ODB)"
  exit 1
}
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# the level's own standard cells, taps included as in the placed checks;
# fill and decap cells are left out of the area, and partitions count at
# their own level
set reach [expr {20.0 * $dbu}]
set cell_area 0.0
set spare_area 0.0
set cells {}
set spares [dict create flop {} gate {}]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {$type in {BLOCK CORE_SPACER}} {
    continue
  }
  set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  set name [$inst getName]
  set box [$inst getBBox]
  set x [$box xCenter]
  set y [$box yCenter]
  if {[string match spare_* $name]} {
    set spare_area [expr {$spare_area + $area}]
    if {[regexp {^SDFH} [$master getName]]} {
      dict lappend spares flop [list $x $y]
    } elseif {[regexp {^(NAND2|NOR2|XOR2)x} [$master getName]]} {
      dict lappend spares gate [list $x $y]
    }
  }
  if {$type ne "CORE_WELLTAP"} {
    lappend cells [list $name $x $y]
  }
}
if {![llength $cells]} {
  error "$key: no standard cells in $::env(ODB)"
}

# nearest spare of each kind, Manhattan between centres, over a grid of
# 20 um buckets
set far [dict create flop 0 gate 0]
set worst [dict create flop 0.0 gate 0.0]
set example [dict create]
foreach kind {flop gate} {
  set buckets [dict create]
  foreach point [dict get $spares $kind] {
    lassign $point x y
    dict lappend buckets [list [expr {int($x / $reach)}] [expr {int($y / $reach)}]] $x $y
  }
  foreach cell $cells {
    lassign $cell name x y
    set column [expr {int($x / $reach)}]
    set row [expr {int($y / $reach)}]
    set nearest 1e30
    foreach dx {-1 0 1} {
      foreach dy {-1 0 1} {
        set bucket [list [expr {$column + $dx}] [expr {$row + $dy}]]
        if {[dict exists $buckets $bucket]} {
          foreach {px py} [dict get $buckets $bucket] {
            set nearest [expr {min($nearest, abs($px - $x) + abs($py - $y))}]
          }
        }
      }
    }
    if {$nearest > $reach} {
      dict incr far $kind
      if {![dict exists $example $kind]} {
        dict set example $kind $name
      }
    } else {
      dict set worst $kind [expr {max([dict get $worst $kind], $nearest / $dbu)}]
    }
  }
}

set share [expr {100.0 * $spare_area / $cell_area}]
set text [format "spares %.2f%% of %.0f um2 of cells (%d flops, %d gates), farthest cell %.1f um from a spare flop and %.1f um from a spare gate" \
  $share $cell_area [llength [dict get $spares flop]] [llength [dict get $spares gate]] [dict get $worst flop] [dict get $worst gate]]
set faults {}
if {$share < 2.0} {
  lappend faults "spares under 2% of the cell area"
}
foreach kind {flop gate} {
  if {[dict get $far $kind]} {
    lappend faults "[dict get $far $kind] cells over 20 um from a spare $kind (such as [dict get $example $kind])"
  }
}
if {[llength $faults]} {
  puts "$key fail: [join $faults {, }]; $text"
  exit 1
}
puts "$key pass: $text"
