set key channels.hn_slice
if {![file exists $::env(ODB)]} {
  puts "$key fail: no $::env(ODB)"
  exit 1
}
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]

set boxes [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    dict set boxes [$inst getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if {[dict size $boxes] != 5} {
  error "$key: [dict size $boxes] partitions, not five"
}

# is any partition other than the two named inside the box?
proc blocked {first second x0 y0 x1 y1} {
  global boxes
  dict for {name box} $boxes {
    lassign $box bx0 by0 bx1 by1
    if {$name ni [list $first $second] && $bx0 < $x1 && $bx1 > $x0 && $by0 < $y1 && $by1 > $y0} {
      return 1
    }
  }
  return 0
}

# channels between facing partition outlines, east-west and north-south
set channels {}
dict for {first a} $boxes {
  lassign $a ax0 ay0 ax1 ay1
  dict for {second b} $boxes {
    lassign $b bx0 by0 bx1 by1
    if {$first eq $second} {
      continue
    }
    if {$bx0 >= $ax1 && $ay0 < $by1 && $ay1 > $by0 && ![blocked $first $second $ax1 [expr {max($ay0, $by0)}] $bx0 [expr {min($ay1, $by1)}]]} {
      lappend channels [list "$first to $second" [expr {($bx0 - $ax1) / $dbu}]]
    }
    if {$by0 >= $ay1 && $ax0 < $bx1 && $ax1 > $bx0 && ![blocked $first $second [expr {max($ax0, $bx0)}] $ay1 [expr {min($ax1, $bx1)}] $by0]} {
      lappend channels [list "$first to $second" [expr {($by0 - $ay1) / $dbu}]]
    }
  }
}

# the north and south channels, along the banks' outer edges. The filter
# stands on the core's top edge, and the space under it and the west and
# east regions are not between partitions.
dict for {name box} $boxes {
  if {![string match u_bank* $name]} {
    continue
  }
  lassign $box x0 y0 x1 y1
  if {![blocked $name "" $x0 $y1 $x1 [$die yMax]]} {
    lappend channels [list "$name to the north edge" [expr {([$die yMax] - $y1) / $dbu}]]
  }
  if {![blocked $name "" $x0 [$die yMin] $x1 $y0]} {
    lappend channels [list "$name to the south edge" [expr {($y0 - [$die yMin]) / $dbu}]]
  }
}
if {[llength $channels] < 10} {
  error "$key: only [llength $channels] channels found: $channels"
}

set faults {}
foreach channel $channels {
  lassign $channel where width
  puts [format "channel %s: %.3f um" $where $width]
  if {$width > 12.0 + 1e-6 || $width <= 0.0} {
    lappend faults [format "%s is %.3f um" $where $width]
  }
}
set widest [lindex [lsort -real -index 1 $channels] end]
set text [format "%d channels, the widest %.3f um (%s), limit 12 um" [llength $channels] [lindex $widest 1] [lindex $widest 0]]
if {[llength $faults]} {
  puts "$key fail: [join $faults {, }]; $text"
  exit 1
}
puts "$key pass: $text"
