# Run by the spares step after global placement. Cells and nets still carry
# synthesis's names there, though placement's repair has buffered some nets.

proc eco_inst_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

proc eco_net {block name} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco points: no net $name"
  }
  return $net
}

proc eco_is_sink {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [regexp {^(SDFH|DFF|ICG)} [$master getName]]}]
}

# registers, clock gates and macros that a net reaches through logic
proc eco_sinks {net depth} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[eco_is_sink $inst]} {
      lappend sinks [eco_inst_name $inst]
      continue
    }
    if {$depth == 0} {
      lappend sinks "unfinished"
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend sinks {*}[eco_sinks [$output getNet] [expr {$depth - 1}]]
      }
    }
  }
  if {[llength [$net getBTerms]]} {
    lappend sinks "port"
  }
  return [lsort -unique $sinks]
}

proc eco_middle {insts} {
  set xs [lmap inst $insts {lindex [$inst getLocation] 0}]
  set ys [lmap inst $insts {lindex [$inst getLocation] 1}]
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

# the leaves of a net's buffer and inverter tree, each with its parity
proc eco_leaves {net parity} {
  set leaves {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB|INV)} $master]} {
      set next [expr {[string match INV* $master] ? !$parity : $parity}]
      lappend leaves {*}[eco_leaves [[$inst findITerm Y] getNet] $next]
    } else {
      lappend leaves [list $iterm $parity]
    }
  }
  return $leaves
}

# Placement's repair may turn a tree's polarity at any of its buffers and
# move loads between the polarities, so the complement of a net is found as
# the first net of odd parity below it.
proc eco_complement {net} {
  set level [list [list $net 0]]
  while {[llength $level]} {
    set next {}
    foreach item $level {
      lassign $item below parity
      if {$parity == 1} {
        return $below
      }
      foreach iterm [$below getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[$iterm isInputSignal] && [regexp {^(BUF|HB|INV)} $master]} {
          lappend next [list [[$inst findITerm Y] getNet] [expr {[string match INV* $master] ? !$parity : $parity}]]
        }
      }
    }
    set level $next
  }
  error "eco points: the tree of [$net getName] holds no complement"
}

# a buffer or inverter of a tree that drives nothing any more goes, and so
# may the one before it
proc eco_prune {block net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    eco_prune $block $output
    if {[llength [$output getITerms]] == 1 && ![llength [$output getBTerms]]} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
    }
  }
}

# Accept reaches the allocation of every entry, and much else, from the
# accept gate's output accept_n through a tree of buffers and inverters that
# placement's repair has begun. Leaves whose every register or clock gate lies
# in the entry groups move to a buffer of their own on accept_n, or on its
# complement accept, by their parity. A1 moves these two buffers' inputs to
# its accept for entries 0 to 29. A leaf that reaches other logic within
# eight levels keeps the full accept.
set accept_n [eco_net $block _05881_]
set accept [eco_complement $accept_n]
set buffer_master [$db findMaster BUFx4_ASAP7_75t_R]
set moves [dict create 0 {} 1 {}]
foreach leaf [eco_leaves $accept_n 0] {
  lassign $leaf iterm parity
  set inst [$iterm getInst]
  if {[eco_is_sink $inst]} {
    continue
  }
  set output ""
  foreach pin [$inst getITerms] {
    if {[$pin isOutputSignal]} {
      set output [$pin getNet]
    }
  }
  set sinks [eco_sinks $output 8]
  set in_groups [lsearch -all -inline -glob $sinks {g_group\[*}]
  if {[llength $in_groups] && [llength $in_groups] == [llength $sinks]} {
    dict lappend moves $parity $iterm
  }
}

set split_buffers {}
foreach parity {0 1} net [list $accept_n $accept] name {accept_n_alloc accept_alloc} {
  set moved [dict get $moves $parity]
  if {![llength $moved]} {
    error "eco points: no allocation load takes [$net getName]"
  }
  set buffer [odb::dbInst_create $block $buffer_master ${name}_buffer]
  set output_net [odb::dbNet_create $block $name]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output_net
  foreach iterm $moved {
    $iterm disconnect
    $iterm connect $output_net
  }
  lassign [eco_middle [lmap iterm $moved {$iterm getInst}]] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend split_buffers $buffer
  puts "eco points: ${name}_buffer takes [llength $moved] allocation loads of [$net getName]"
}
eco_prune $block $accept_n

# Spare clusters: the patch's gates named u_last_CLUSTER_* take the spares of
# that cluster, so each holds exactly the cells of the gates named for it.
# Far registers and accept_n are read through a gate of a cluster beside
# them. The two spare flip-flops hold the unused write-back grant flags, and
# the room cluster's last AOI21 and two AOI221 take their next state.
proc eco_flops {block pattern count} {
  set found {}
  foreach inst [$block getInsts] {
    if {[string match $pattern [eco_inst_name $inst]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != $count} {
    error "eco points: [llength $found] flip-flops match $pattern, not $count"
  }
  return $found
}

set margin_flops [eco_flops $block {u_grants.margin\[*} 7]
set kept_flops [eco_flops $block {g_group\[3\].g_entry\[3[01]\].u_entry.valid$*} 2]
set stage_flop [eco_flops $block {u_ingress.stage_class\[1\]$*} 1]
set accept_gate ""
foreach iterm [$accept_n getITerms] {
  if {[$iterm isOutputSignal]} {
    set accept_gate [$iterm getInst]
  }
}
set request_driver ""
set read_net [eco_net $block _06428_]
foreach iterm [$read_net getITerms] {
  if {[$iterm isOutputSignal]} {
    set request_driver [$iterm getInst]
  }
}
set read_loads [lmap leaf [eco_leaves $read_net 0] {[lindex $leaf 0] getInst}]

# roots of the kept entries' allocation, the payload write index and the
# clock gate of entries 24 to 31
set index_roots {}
foreach name {_08537_ _08536_ _08344_ _08367_ _08385_ _08393_ _08397_ _11106_} {
  foreach iterm [[eco_net $block $name] getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend index_roots [$iterm getInst]
    }
  }
}

set row_height [[$db findMaster NAND2x2_ASAP7_75t_R] getHeight]
set room [eco_middle [concat $margin_flops [list $accept_gate]]]
foreach {name place offset cells} [list \
    stage [eco_middle $stage_flop] 0 {INVx2 INVx4} \
    kept [eco_middle $kept_flops] 0 {INVx2 INVx2 INVx3 INVx3 NAND2x2} \
    room0 $room -1 {NAND2x2 NAND2x2 NAND2x2 NAND2x2 NAND2x2 NAND2x2 NAND2x2 NAND2x2 NOR2x2 NOR2x2 NOR2x2 NOR2x2} \
    room1 $room 1 {INVx2 INVx2 INVx2 INVx2 INVx2 AOI22x1 AOI22x1 AOI21x1 AOI21x1 AOI221x1 AOI221x1 AOI221x1 AOI221x1 AOI221x1 SDFHx1 SDFHx1} \
    request [eco_middle [list $request_driver]] 0 {INVx2} \
    read [eco_middle $read_loads] 0 {INVx2 INVx2 NAND2x2 NAND2x2 NAND2x2 NAND2x2} \
    alloc [eco_middle $split_buffers] 0 {INVx2 INVx2 INVx2 AOI21x1 NOR2x2} \
    index0 [eco_middle $index_roots] -1 {INVx2 INVx2 INVx2 INVx2 INVx2 INVx2 INVx2 INVx2 INVx2 INVx2 AOI22x1} \
    index1 [eco_middle $index_roots] 1 {NAND2x2 NAND2x2 NAND2x2 NAND2x2 NAND2x2 NAND2x2 NOR2x2 NOR2x2 NOR2x2 NOR2x2 NOR2x2 NOR2x2 NOR2x2}] {
  lassign $place x y
  lappend clusters [list $name [expr {$x - 2 * $dbu}] [expr {int($y + $offset * $row_height)}] $cells]
}
