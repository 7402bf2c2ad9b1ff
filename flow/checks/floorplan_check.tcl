set level $::env(LEVEL)
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set die [$block getDieArea]
set faults {}

proc fault {text} {
  global faults
  lappend faults $text
}

proc um {value} {
  global dbu
  expr {$value / $dbu}
}

set targets {
  hn_bank {
    utilization 46
    chains 5
    edges {
      bottom {in_req_* in_rsp_* rst_n clk snp_* mrd_* cmp_* scan_* stat_*}
      top {lookup_* update_* evict_* result_* ack_* wake_*}
    }
  }
  hn_filter {
    utilization 54
    chains 6
    edges {
      left {bank* clk rst_n}
      right {stat_* scan_*}
    }
  }
}
if {![dict exists $targets $level]} {
  error "no targets for $level"
}
set target [dict get $targets $level]

# utilization: cells, taps and macros over the core
set cell_area 0.0
set macro_area 0.0
set tap_area 0.0
set spare_area 0.0
set macros {}
set vt_counts [dict create R 0 L 0 SL 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  set cell_area [expr {$cell_area + $area}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
    continue
  }
  if {[string match TAPCELL* [$master getName]]} {
    set tap_area [expr {$tap_area + $area}]
  }
  if {[string match spare_* [$inst getName]]} {
    set spare_area [expr {$spare_area + $area}]
  }
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt] && ![string match TAPCELL* [$master getName]]} {
    dict incr vt_counts $vt
  }
}
# The core is sized for the cell area that the tree, the repairs and the
# hold buffers of the scan shift paths add after placement, so the placed
# figure takes that growth from the level's settings before it is judged.
set growth 0.0
set settings [open flow/$level/config.mk]
foreach line [split [read $settings] "\n"] {
  regexp {^export LAYOUT_GROWTH = ([0-9.]+)$} $line -> growth
}
close $settings
set logic_area [expr {$cell_area - $macro_area - $tap_area}]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $growth * $logic_area) / $core_area}]
if {abs($utilization - [dict get $target utilization]) > 3.0} {
  fault [format "utilization %.1f%%, target %d%%" $utilization [dict get $target utilization]]
}

# Vt mix
set counted [tcl::mathop::+ {*}[dict values $vt_counts]]
set slvt [expr {100.0 * [dict get $vt_counts SL] / $counted}]
if {$slvt > 32.0} {
  fault [format "SLVT is %.1f%% of cells" $slvt]
}

# macro halos: no standard cell within 2 um of a macro
set halo [expr {2 * $dbu}]
foreach macro $macros {
  set box [$macro getBBox]
  set x0 [expr {[$box xMin] - $halo}]
  set y0 [expr {[$box yMin] - $halo}]
  set x1 [expr {[$box xMax] + $halo}]
  set y1 [expr {[$box yMax] + $halo}]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set cell [$inst getBBox]
    if {[$cell xMin] < $x1 && [$cell xMax] > $x0 && [$cell yMin] < $y1 && [$cell yMax] > $y0} {
      fault "[$inst getName] lies in the halo of [$macro getName]"
    }
  }
}

# pin sides
proc edge_of {box} {
  global die
  set gaps [list \
    left [expr {[$box xMin] - [$die xMin]}] right [expr {[$die xMax] - [$box xMax]}] \
    bottom [expr {[$box yMin] - [$die yMin]}] top [expr {[$die yMax] - [$box yMax]}]]
  set best ""
  foreach {edge gap} $gaps {
    if {$best eq "" || $gap < $closest} {
      set best $edge
      set closest $gap
    }
  }
  return $best
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set wanted ""
  dict for {edge patterns} [dict get $target edges] {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set wanted $edge
      }
    }
  }
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    fault "pin $name is not placed"
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set edge [edge_of $box]
  if {$wanted eq ""} {
    fault "pin $name has no edge in the targets"
  } elseif {$edge ne $wanted} {
    fault "pin $name is on the $edge edge, not the $wanted edge"
  }
  if {$level eq "hn_filter" && [regexp {^bank(\d)_} $name -> bank]} {
    set height [um [$die dy]]
    set y [um [$box yMin]]
    if {$bank in {0 2} && $y < $height - 18.5} {
      fault "pin $name lies below the north channel's band"
    } elseif {$bank in {1 3} && $y > 18.5} {
      fault "pin $name lies above the south channel's band"
    }
  }
  set layer [[$box getTechLayer] getRoutingLevel]
  if {$layer > 6} {
    fault "pin $name is above M6"
  }
}

# macros: the bank's payload store in R0 at the south-east corner; the
# filter's sixteen macros upright along the north side, MY and R0 in pairs
# around an 18 um pin channel, the pairs back to back
proc box_um {inst} {
  set box [$inst getBBox]
  list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}
lassign [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]] core_x0 core_y0 core_x1 core_y1
if {$level eq "hn_bank"} {
  if {[llength $macros] != 1} {
    fault "[llength $macros] macros, not one"
  }
  foreach macro $macros {
    lassign [box_um $macro] x0 y0 x1 y1
    if {[$macro getOrient] ne "R0"} {
      fault "[$macro getName] is [$macro getOrient], not R0"
    }
    if {$y0 - $core_y0 > 0.5 || $core_x1 - $x1 > 0.5} {
      fault "[$macro getName] is not in the south-east corner of the core"
    }
  }
} else {
  if {[llength $macros] != 16} {
    fault "[llength $macros] macros, not sixteen"
  }
  set row [lsort -real -index 0 [lmap macro $macros {concat [box_um $macro] [list [$macro getOrient] [$macro getName]]}]]
  set index 0
  foreach entry $row {
    lassign $entry x0 y0 x1 y1 orient name
    set wanted [expr {$index % 2 ? "R0" : "MY"}]
    if {$orient ne $wanted} {
      fault "$name is $orient, not $wanted"
    }
    if {$core_y1 - $y1 > 0.5 || $y1 - $y0 < $x1 - $x0} {
      fault "$name does not stand upright against the north side"
    }
    if {$index > 0} {
      set gap [expr {$x0 - $last_x1}]
      if {$index % 2 && abs($gap - 18.0) > 0.1} {
        fault [format "%s faces its pair across %.2f um, not 18" $name $gap]
      } elseif {!($index % 2) && $gap > 0.5} {
        fault [format "%s stands %.2f um from the pair before it" $name $gap]
      }
    }
    set last_x1 $x1
    incr index
  }
  set sorted [lsort -dictionary [lmap entry $row {lindex $entry 5}]]
  for {set group 0} {$group < 4} {incr group} {
    set names [lsort -dictionary [lmap entry [lrange $row [expr {4 * $group}] [expr {4 * $group + 3}]] {lindex $entry 5}]]
    if {$names ne [lrange $sorted [expr {4 * $group}] [expr {4 * $group + 3}]]} {
      fault "macros of group $group do not stand together: $names"
    }
  }
}

# clock of a net: through buffers, inverters and clock gates to a port
proc clock_source {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set next NULL
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} {
        set next [$iterm getNet]
      }
    }
    set net $next
  }
  return ""
}

# loads of a net through buffers and inverters: scan inputs and ports
proc scan_loads {net} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend found [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set cell [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SI"} {
      lappend found [list flop $inst]
    } elseif {[regexp {^(BUF|INV)} $cell]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend found {*}[scan_loads [$out getNet]]
        }
      }
    }
  }
  return $found
}

# scan chains: each scan_in reaches its scan_out through scan flops of one clock
set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict set scan_flops [$inst getName] 0
  }
}
set lengths {}
set chains [dict get $target chains]
for {set chain 0} {$chain < $chains} {incr chain} {
  set input [$block findBTerm "scan_in\[$chain\]"]
  if {$input eq "NULL" || [$input getNet] eq "NULL"} {
    fault "scan_in\[$chain\] drives nothing"
    continue
  }
  set net [$input getNet]
  set length 0
  set clock ""
  set last ""
  while 1 {
    set loads [scan_loads $net]
    set flops [lsearch -all -inline -index 0 $loads flop]
    set ports [lsearch -all -inline -glob -index 1 [lsearch -all -inline -index 0 $loads port] scan_out*]
    if {[llength $ports]} {
      if {[lindex $ports 0 1] ne "scan_out\[$chain\]" || [llength $flops]} {
        fault "chain $chain ends at [lindex $ports 0 1]"
      }
      break
    }
    if {[llength $flops] != 1} {
      fault "chain $chain splits or stops after $length flops"
      break
    }
    set flop [lindex $flops 0 1]
    set name [$flop getName]
    if {[dict get $scan_flops $name]} {
      fault "chain $chain meets $name a second time"
      break
    }
    dict set scan_flops $name 1
    set source [clock_source [[$flop findITerm CLK] getNet]]
    if {$clock eq ""} {
      set clock $source
    } elseif {$source ne $clock} {
      fault "chain $chain crosses from $clock to $source at $name"
    }
    incr length
    set last $name
    set net [[$flop findITerm QN] getNet]
  }
  if {[string match *meta* $last]} {
    fault "chain $chain ends on the synchronizer stage $last"
  }
  lappend lengths $length
}
set missing [llength [lsearch -all [dict values $scan_flops] 0]]
if {$missing} {
  fault "$missing scan flops are in no chain"
}
if {[llength $lengths] && [tcl::mathfunc::max {*}$lengths] > 1.05 * [tcl::mathfunc::min {*}$lengths] + 1} {
  fault "chains are not balanced: $lengths"
}
if {![dict size $scan_flops] || [llength [lsearch -all -regexp [lmap inst [$block getInsts] {[$inst getMaster] getName}] {^DFF}]]} {
  fault "flip-flops without scan remain"
}

# scan_en reaches every scan enable through a buffer tree
set enable [[$block findBTerm scan_en] getNet]
set direct [llength [$enable getITerms]]
if {$direct > 64} {
  fault "scan_en drives $direct pins without a buffer tree"
}

# routing layers: M1 to M6, supply pins on M6
if {[$block getMaxRoutingLayer] > 6} {
  fault "signals may route above M6"
}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire getTechLayer] ne "NULL" && [[$wire getTechLayer] getRoutingLevel] > 6} {
        fault "[$net getName] has a wire above M6"
        break
      }
    }
  }
}
foreach supply {VDD VSS} {
  set bterm [$block findBTerm $supply]
  if {$bterm eq "NULL"} {
    fault "no $supply pins"
    continue
  }
  set layers [lsort -unique [lmap pin [$bterm getBPins] {[[lindex [$pin getBoxes] 0] getTechLayer] getName}]]
  if {$layers ne "M6"} {
    fault "$supply pins are on $layers, not M6"
  }
}

# spares: 2% of the cell area, and every cell within 20 um of a spare flop
# and of a spare two-input gate, Manhattan between centres
set reach [expr {20.0 * $dbu}]
set buckets [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match spare_*_sdfh_* $name]} {
    set kind flop
  } elseif {[regexp {^spare_.*_(nand2|nor2|xor2)_} $name]} {
    set kind gate
  } else {
    continue
  }
  set x [[$inst getBBox] xCenter]
  set y [[$inst getBBox] yCenter]
  dict lappend buckets [list $kind [expr {int($x / $reach)}] [expr {int($y / $reach)}]] $x $y
}
set standard_area [expr {$cell_area - [tcl::mathop::+ 0.0 {*}[lmap macro $macros {expr {[um [[$macro getMaster] getWidth]] * [um [[$macro getMaster] getHeight]]}}]]}]
if {$spare_area < 0.02 * $standard_area} {
  fault [format "spares are %.2f%% of the cell area" [expr {100.0 * $spare_area / $standard_area}]]
}
set far_flop 0
set far_gate 0
set worst 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  set x [[$inst getBBox] xCenter]
  set y [[$inst getBBox] yCenter]
  set column [expr {int($x / $reach)}]
  set row [expr {int($y / $reach)}]
  foreach kind {flop gate} {
    set nearest 1e30
    foreach dx {-1 0 1} {
      foreach dy {-1 0 1} {
        set key [list $kind [expr {$column + $dx}] [expr {$row + $dy}]]
        if {![dict exists $buckets $key]} {
          continue
        }
        foreach {px py} [dict get $buckets $key] {
          set distance [expr {abs($px - $x) + abs($py - $y)}]
          if {$distance < $nearest} {
            set nearest $distance
          }
        }
      }
    }
    if {$nearest > $reach} {
      incr far_$kind
    } else {
      set worst [expr {max($worst, $nearest)}]
    }
  }
}
if {$far_flop || $far_gate} {
  fault [format "%d cells lie over 20 um from a spare flop and %d from a spare gate" $far_flop $far_gate]
}

puts [format "%s: utilization %.1f%%, SLVT %.1f%%, chains %s, spares %.2f%% with the farthest cell %.1f um away" \
  $level $utilization $slvt $lengths [expr {100.0 * $spare_area / $standard_area}] [um $worst]]
if {[llength $faults]} {
  foreach text $faults {
    puts "fault: $text"
  }
  error "$level: [llength $faults] faults against the floorplan and scan targets"
}
puts "$level: floorplan and scan targets held"
