# Spare clusters for the A1 update priority at the points that
# eco/filter_update_priority.tcl patches, each group's beside its want
# roots, its update counts, its acknowledge queue and its read stage. The
# cells are SLVT, so that the gate on each root fits in the margin that the
# layout keeps there (margin.tcl).
source $::env(FLOW_OWN)/hn_filter/priority_points.tcl

proc cluster_middle {insts} {
  set xs [lmap inst $insts {lindex [$inst getLocation] 0}]
  set ys [lmap inst $insts {lindex [$inst getLocation] 1}]
  list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}

proc cluster_registers {block patterns} {
  set found {}
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend found $inst
      }
    }
  }
  if {![llength $found]} {
    error "spare clusters: no register matches $patterns"
  }
  return $found
}

proc cluster_cells {counts} {
  set cells {}
  foreach {cell count} $counts {
    lappend cells {*}[lrepeat $count $cell:SL]
  }
  return $cells
}

foreach group {0 1 2 3} {
  set points [priority_points $group]
  set roots {}
  dict for {bank pins} [dict get $points lookup_want] {
    foreach pin $pins {
      lappend roots [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
    }
  }
  lassign [cluster_middle $roots] x y
  lappend clusters [list g${group}_want $x $y [cluster_cells {AO221x2 5 OA221x2 5 NAND2x2 3 NOR2x2 3 AND2x2 3 OR2x2 2 INVx2 2 AO21x2 1 AO22x2 1}]]

  # the waiting count, as synthesis maps it, in two rows
  set counts [cluster_registers $block [list "u_group$group.g_update\\\[?\\\].u_fifo.count*"]]
  lassign [cluster_middle $counts] x y
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  lappend clusters [list g${group}_count $x $y [cluster_cells {AND2x2 5 OR2x2 5 NAND2x2 6 NOR2x2 4 INVx2 2}]]
  lappend clusters [list g${group}_count2 $x [expr {$y + 2 * $row_height}] [cluster_cells {AND2x2 4 OR2x2 4 NAND2x2 6 NOR2x2 4 INVx2 2}]]

  set acks [cluster_registers $block [list "u_group$group.u_ack_queue.count*"]]
  lassign [cluster_middle $acks] x y
  lappend clusters [list g${group}_ack $x $y [cluster_cells {NOR2x2 2 XOR2x2 1 XNOR2x2 1 INVx2 2 BUFx6f 4}]]

  set reads [cluster_registers $block [list "u_group$group.read_valid\$*" "u_group$group.read_update\$*" "u_group$group.write_update\$*"]]
  lassign [cluster_middle $reads] x y
  lappend clusters [list g${group}_read $x $y [cluster_cells {NOR3x2 2 OAI21x1 2 BUFx6f 3}]]
}
