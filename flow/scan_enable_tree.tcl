# scan enable tree
# scan_en reaches every scan enable and clock gate test enable through a
# buffer tree laid by location: leaves over tiles of SCAN_TREE_TILE um with
# at most SCAN_TREE_FANOUT pins each, branches over columns of
# SCAN_TREE_COLUMN um, and a trunk of one repeater a column along the core's
# middle, fed from a buffer beside the port. The tree is left to no repair:
# repair strung weak delay cells into it, and at the top, where scan_en is
# held at 0, it saw no slew at all above the leaves.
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

set core [$block getCoreArea]
set column [expr {[info exists ::env(SCAN_TREE_COLUMN)] ? $::env(SCAN_TREE_COLUMN) : 40} * $dbu]
set ::scan_enable_tree {}

# a buffer of the master given, driving a group of {iterm x y}, at the
# group's middle or at the place given; returns the buffer's input as a node
proc scan_enable_buffer {master group {place {}}} {
  set block [ord::get_db_block]
  if {[llength $place]} {
    lassign $place x y
  } else {
    set xs [lmap node $group {lindex $node 1}]
    set ys [lmap node $group {lindex $node 2}]
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  }
  set buffer [odb::dbInst_create $block $master scan_enable_buffer_$::scan_enable_index]
  set net [odb::dbNet_create $block scan_enable_net_$::scan_enable_index]
  foreach node $group {
    [lindex $node 0] connect $net
  }
  [$buffer findITerm Y] connect $net
  $buffer setLocation [expr {$x - [$master getWidth] / 2}] $y
  $buffer setPlacementStatus PLACED
  lappend ::scan_enable_tree $buffer $net
  incr ::scan_enable_index
  list [$buffer findITerm A] $x $y
}

# nodes split into runs of at most a count along one coordinate
proc scan_enable_runs {nodes count axis} {
  set nodes [lsort -integer -index $axis $nodes]
  set runs [expr {int(ceil([llength $nodes] / double($count)))}]
  set size [expr {int(ceil([llength $nodes] / double($runs)))}]
  set groups {}
  for {set start 0} {$start < [llength $nodes]} {incr start $size} {
    lappend groups [lrange $nodes $start [expr {$start + $size - 1}]]
  }
  return $groups
}

# leaves: the pins of each tile, in runs along x
set ::scan_enable_index 0
set tiles {}
foreach node $nodes {
  lassign $node iterm x y
  dict lappend tiles [list [expr {$x / $tile}] [expr {$y / $tile}]] $node
}
set leaves {}
dict for {key members} $tiles {
  foreach group [scan_enable_runs $members $fanout 1] {
    lappend leaves [scan_enable_buffer $leaf_master $group]
  }
}

# branches: the leaves of each column across the core, in runs along y
set columns {}
foreach node $leaves {
  dict lappend columns [expr {([lindex $node 1] - [$core xMin]) / $column}] $node
}
set branches {}
dict for {key members} $columns {
  foreach group [scan_enable_runs $members [expr {$fanout / 2}] 2] {
    dict lappend branches $key [scan_enable_buffer $branch_master $group]
  }
}

# trunk: one repeater a column on the core's middle line, each driving its
# column's branches and the repeater of the next column away from the port
set box [[lindex [$port getBPins] 0] getBBox]
set port_column [expr {max(0, min(([$box xCenter] - [$core xMin]) / $column, ([$core xMax] - [$core xMin] - 1) / $column))}]
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
set keys [lsort -integer [dict keys $branches]]
set west {}
set east {}
foreach key $keys {
  if {$key <= $port_column} {
    lappend west $key
  } else {
    lappend east $key
  }
}
set heads {}
foreach side [list $west [lreverse $east]] {
  set next {}
  foreach key $side {
    set x [expr {int([$core xMin] + ($key + 0.5) * $column)}]
    set group [dict get $branches $key]
    if {[llength $next]} {
      lappend group $next
    }
    set next [scan_enable_buffer $root_master $group [list $x $middle]]
  }
  if {[llength $next]} {
    lappend heads $next
  }
}

# the port's buffer beside the port
set x [expr {max([$core xMin], min([$box xCenter], [$core xMax] - [$root_master getWidth]))}]
set y [expr {max([$core yMin], min([$box yCenter], [$core yMax] - [$root_master getHeight]))}]
set root [scan_enable_buffer $root_master $heads [list $x $y]]
[lindex $root 0] connect $source
foreach object $::scan_enable_tree {
  $object setDoNotTouch 1
}
global_connect
puts "scan enable tree: $pins pins behind [llength $leaves] leaves, [llength [concat {*}[dict values $branches]]] branches and [llength $keys] trunk repeaters"
