# scan enable tree
# scan_en reaches every scan enable and clock gate test enable through a
# buffer tree laid by location: leaves over tiles of SCAN_TREE_TILE um with
# at most SCAN_TREE_FANOUT pins each, and each level above over tiles four
# times as wide, until the port's own buffer drives the rest. The leaves and
# their nets are left to no repair, which otherwise strung weak delay cells
# among the scan enables. The repair buffers only the long nets above them.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]
set tile [expr {[info exists ::env(SCAN_TREE_TILE)] ? $::env(SCAN_TREE_TILE) : 20} * $dbu]
set fanout [expr {[info exists ::env(SCAN_TREE_FANOUT)] ? $::env(SCAN_TREE_FANOUT) : 24}]
set leaf_master [$db findMaster BUFx4f_ASAP7_75t_R]
set branch_master [$db findMaster BUFx8_ASAP7_75t_R]
set root_master [$db findMaster BUFx12f_ASAP7_75t_R]

set port [$block findBTerm scan_en]
set source [$port getNet]
if {$source eq "NULL"} {
  error "scan enable tree: scan_en has no net"
}

# Placement's timing-driven passes may have buffered scan_en already, with
# buffers or pairs of inverters. Those go, and their loads join the port's net.
proc scan_enable_loads {net inverted} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set cell [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|HB|CKINV)} $cell]} {
      set below [[$inst findITerm Y] getNet]
      if {$below ne "NULL"} {
        lappend loads {*}[scan_enable_loads $below [expr {[regexp {INV} $cell] ? !$inverted : $inverted}]]
        odb::dbNet_destroy $below
      }
      odb::dbInst_destroy $inst
    } elseif {$inverted} {
      error "scan enable tree: [$inst getName] ($cell) takes scan_en inverted"
    } else {
      lappend loads $iterm
    }
  }
  return $loads
}

# loads as {iterm x y}
set nodes {}
foreach iterm [scan_enable_loads $source 0] {
  $iterm connect $source
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [$box xCenter]
    set y [$box yCenter]
  }
  lappend nodes [list $iterm $x $y]
}
set pins [llength $nodes]

set index 0
set level 0
set leaves {}
while {[llength $nodes] > $fanout} {
  set master [expr {$level == 0 ? $leaf_master : $branch_master}]

  # groups: by tile, and a full tile split into runs along x
  set tiles {}
  foreach node $nodes {
    lassign $node iterm x y
    dict lappend tiles [list [expr {$x / $tile}] [expr {$y / $tile}]] $node
  }
  set groups {}
  dict for {key members} $tiles {
    set members [lsort -integer -index 1 $members]
    set count [expr {int(ceil([llength $members] / double($fanout)))}]
    set size [expr {int(ceil([llength $members] / double($count)))}]
    for {set start 0} {$start < [llength $members]} {incr start $size} {
      lappend groups [lrange $members $start [expr {$start + $size - 1}]]
    }
  }

  # a buffer at the middle of each group
  set next {}
  foreach group $groups {
    set xs [lmap node $group {lindex $node 1}]
    set ys [lmap node $group {lindex $node 2}]
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    set buffer [odb::dbInst_create $block $master scan_enable_buffer_$index]
    set net [odb::dbNet_create $block scan_enable_net_$index]
    foreach node $group {
      [lindex $node 0] connect $net
    }
    [$buffer findITerm Y] connect $net
    $buffer setLocation [expr {$x - [$master getWidth] / 2}] $y
    $buffer setPlacementStatus PLACED
    if {$level == 0} {
      lappend leaves $buffer $net
    }
    lappend next [list [$buffer findITerm A] $x $y]
    incr index
  }
  puts "scan enable tree: level $level, [llength $groups] buffers over [llength $nodes] loads"
  set nodes $next
  set tile [expr {$tile * 4}]
  incr level
}

# the port's buffer beside the port
set box [[lindex [$port getBPins] 0] getBBox]
set core [$block getCoreArea]
set x [expr {max([$core xMin], min([$box xCenter], [$core xMax] - [$root_master getWidth]))}]
set y [expr {max([$core yMin], min([$box yCenter], [$core yMax] - [$root_master getHeight]))}]
set root [odb::dbInst_create $block $root_master scan_enable_root]
set net [odb::dbNet_create $block scan_enable_root_net]
foreach node $nodes {
  [lindex $node 0] connect $net
}
[$root findITerm Y] connect $net
[$root findITerm A] connect $source
$root setLocation $x $y
$root setPlacementStatus PLACED
foreach object $leaves {
  $object setDoNotTouch 1
}
global_connect
puts "scan enable tree: $pins pins behind [expr {$index + 1}] buffers in [expr {$level + 1}] levels"
