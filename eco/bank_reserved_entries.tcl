# A1 kept entries on the routed A0 bank, in spare gates. The points are found
# by query. Nets are named as synthesis wrote them, and repair keeps such a
# name on the driver's side of any buffer that it inserts, while the cells
# around a net may be repair's own and change between layouts.
source $::env(SCRIPTS_DIR)/load.tcl
load_design ../base/5_route.odb ../base/5_route.sdc
source $::env(PROJECT_DIR)/eco/patch.tcl

set block [ord::get_db_block]

proc eco_pin {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc eco_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "patch: no net $name"
  }
  return $net
}

proc eco_driver {name} {
  foreach iterm [[eco_net $name] getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "patch: net $name has no driver"
}

# the load pins of a net, seen through the non-inverting buffers that
# repair inserted
proc eco_loads {net} {
  set loads {}
  if {[llength [$net getBTerms]]} {
    error "patch: net [$net getName] reaches a port"
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[[$iterm getInst] getMaster] getName]
    if {[regexp {^(BUF|HB)} $master]} {
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal]} {
          lappend loads {*}[eco_loads [$output getNet]]
        }
      }
    } else {
      lappend loads $iterm
    }
  }
  return $loads
}

proc eco_reaches {iterm target depth} {
  foreach output [[$iterm getInst] getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
      continue
    }
    set net [$output getNet]
    if {$net eq $target} {
      return 1
    }
    if {$depth > 1} {
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && [eco_reaches $load $target [expr {$depth - 1}]]} {
          return 1
        }
      }
    }
  }
  return 0
}

# a root whose every load the patch takes over; the A0 driver is read at its
# own pin where the patch needs its value
proc eco_root {port name {a0_port ""}} {
  set loads [lmap iterm [[eco_net $name] getITerms] {
    if {![$iterm isInputSignal]} continue
    eco_pin $iterm
  }]
  if {![llength $loads]} {
    error "patch: net $name has no load"
  }
  set points [list [list move $port $loads]]
  if {$a0_port ne ""} {
    lappend points [list tap $a0_port [eco_pin [eco_driver $name]]]
  }
  return $points
}

# Room: the accept gate (the driver of accept_n, accept_n = (room_n | A2) &
# B) and any term of accept_new that repair made to read the margin's zero
# test take the A1 room. The margin's borrow keeps A0's test. The accept
# gate's other inputs are read as request_n and credited_request_n.
set accept_n _05881_
set accept_new [eco_net _11192_]
set room_n [eco_net _05880_]
set accept_gate [[eco_driver $accept_n] getInst]
if {![string match OA21* [[$accept_gate getMaster] getName]]} {
  error "patch: the accept gate [$accept_gate getName] is no OA21"
}
set request_n ""
foreach {pin other} {A1 A2 A2 A1} {
  if {[[$accept_gate findITerm $pin] getNet] eq $room_n} {
    set request_n [eco_pin [eco_driver [[[$accept_gate findITerm $other] getNet] getName]]]
  }
}
if {$request_n eq ""} {
  error "patch: the accept gate does not take the margin's zero test"
}
set credited_request_n [eco_pin [eco_driver [[[$accept_gate findITerm B] getNet] getName]]]

set room_loads {}
set borrow_loads {}
foreach iterm [eco_loads $room_n] {
  if {[$iterm getInst] eq $accept_gate || [eco_reaches $iterm $accept_new 3]} {
    lappend room_loads [eco_pin $iterm]
  } else {
    lappend borrow_loads [eco_pin $iterm]
  }
}
if {[llength $borrow_loads] != 1} {
  error "patch: the margin's zero test has loads other than accept, accept_new and the borrow: $borrow_loads"
}
puts "patch: room at [join $room_loads {, }]; A0's test stays at $borrow_loads"

set points [list \
  [list move room_a1_n $room_loads] \
  [list tap accept_n [eco_pin [eco_driver $accept_n]]] \
  [list tap request_n $request_n] \
  [list tap credited_request_n $credited_request_n] \
  [list move accept_low_a1 {accept_alloc_buffer/A}] \
  [list move accept_low_a1_n {accept_n_alloc_buffer/A}]]

# read grant request, allocation roots of the kept entries, payload write
# index and the clock gate of entries 24 to 31
lappend points {*}[eco_root grants_any_read_a1_n _06428_ grants_any_read_n]
lappend points {*}[eco_root alloc_30_a1_n _08537_]
lappend points {*}[eco_root alloc_31_a1 _08536_]
foreach bit {0 1 2 3} name {_08344_ _08367_ _08385_ _08393_} {
  lappend points {*}[eco_root "request_index_a1_n\[$bit\]" $name "request_index_n\[$bit\]"]
}
lappend points {*}[eco_root request_index_4_a1 _08397_ request_index_4]
lappend points {*}[eco_root group3_enable_a1 _11106_ group3_enable]
lappend points [list tap request_pick_30_n [eco_pin [eco_driver _08361_]]]
lappend points [list tap request_pick_31 [eco_pin [eco_driver _08335_]]]

# registers
lappend points {tap entry_valid_kept_n[0] register {g_group[3].g_entry[30].u_entry.valid}}
lappend points {tap entry_valid_kept_n[1] register {g_group[3].g_entry[31].u_entry.valid}}
lappend points {tap stage_class_write_n register {u_ingress.stage_class[1]}}
lappend points {tap reset register rst_n_q}
for {set bit 0} {$bit < 7} {incr bit} {
  lappend points [list tap "grants_margin_n\[$bit\]" register "u_grants.margin\[$bit\]"]
  lappend points [list tap "grants_unused_write_n\[$bit\]" register "u_grants.unused\[1\]\[$bit\]"]
}

# the write-back grant's events as the A0 counter takes them, and the A1
# registers on the spare flip-flops of the room cluster
lappend points [list tap grants_write_granted_n [eco_pin [eco_driver _14422_]]]
lappend points [list tap grants_write_used_n [eco_pin [eco_driver _17118_]]]
set flag_flops [lsort [lmap inst [$block getInsts] {
  if {![string match spare_room*_sdfh_* [$inst getName]]} continue
  $inst getName
}]]
if {[llength $flag_flops] != 2} {
  error "patch: the room cluster has [llength $flag_flops] spare flip-flops, not 2"
}
lappend points [list flop grants_unused_write_none_next grants_unused_write_none_n u_grants.unused_write_none\$_SDFFE_PP1P_ [lindex $flag_flops 0]]
lappend points [list flop grants_unused_write_one_next grants_unused_write_one_n u_grants.unused_write_one\$_SDFFE_PP0P_ [lindex $flag_flops 1]]

patch_apply kept $::env(PATCH_DIR)/kept.v $points
patch_route

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
file copy -force $::env(RESULTS_DIR)/../base/5_route.sdc $::env(RESULTS_DIR)/5_route.sdc
