read_db $::env(ODB)
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set fault $::env(FAULT)

if {$fault eq "spares"} {
  # the spare flops of the two west columns, moved to the east side
  set moved 0
  foreach inst [$block getInsts] {
    if {[regexp {^spare_[01]_\d+_sdfh_} [$inst getName]]} {
      $inst setLocation [expr {[$core xMax] - [[$inst getMaster] getWidth]}] [[$inst getBBox] yMin]
      incr moved
    }
  }
  puts "moved $moved spare flops"
} elseif {$fault eq "slvt"} {
  # every second logic cell swapped to its SLVT twin
  set swapped 0
  set index 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$inst isDoNotTouch] || [$master getType] ne "CORE" || ![regexp {^(.*_ASAP7_75t_)(R|L)$} [$master getName] -> stem vt]} {
      continue
    }
    if {[incr index] % 2} {
      continue
    }
    set twin [$db findMaster ${stem}SL]
    if {$twin ne "NULL" && [$inst swapMaster $twin]} {
      incr swapped
    }
  }
  puts "swapped $swapped cells to SLVT"
} elseif {$fault eq "utilization"} {
  # unplanned buffers worth a twentieth of the core
  set master [$db findMaster BUFx4_ASAP7_75t_R]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  set count [expr {int(ceil(0.05 * [$core dx] * [$core dy] / $area))}]
  for {set index 0} {$index < $count} {incr index} {
    set inst [odb::dbInst_create $block $master extra_buffer_$index]
    $inst setLocation [$core xMin] [$core yMin]
    $inst setPlacementStatus PLACED
  }
  puts "added $count buffers"
} elseif {$fault eq "channels"} {
  # the east bank column moved 2.16 um east, five steps of the banks' grid
  foreach name {u_bank2 u_bank3} {
    set inst [$block findInst $name]
    $inst setPlacementStatus PLACED
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + int(2.16 * $dbu)}] $y
    $inst setPlacementStatus LOCKED
  }
  puts "moved u_bank2 and u_bank3"
} else {
  error "no fault $fault"
}
write_db $::env(BAD)
