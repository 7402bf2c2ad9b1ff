# A1 update priority on the routed A0 filter, in spare gates, one patch for
# each group. The roots of the lookup wants and the update wants are found
# by query, since repair renames and rebuffers them from layout to layout,
# and each must hold the polarity that the group's patch was built for
# (eco/eco.mk).
source $::env(SCRIPTS_DIR)/load.tcl
load_design ../base/5_route.odb ../base/5_route.sdc
source $::env(PROJECT_DIR)/eco/patch.tcl
source $::env(PROJECT_DIR)/flow/hn_filter/priority_points.tcl

proc patch_settings {path} {
  set file [open $path]
  set settings [dict create]
  foreach word [split [string trim [read $file]]] {
    lassign [split $word =] name value
    dict set settings $name $value
  }
  close $file
  return $settings
}

set block [ord::get_db_block]
set faults {}
set found_settings {}
foreach group {0 1 2 3} {
  set label u_group$group
  set settings [patch_settings $::env(PATCH_DIR)/$label.params]
  set points [priority_points $group]

  # every root of a lookup want is gated, in bank order
  set roots {}
  set want_low 0
  dict for {bank pins} [dict get $points lookup_want] {
    foreach pin $pins {
      set want_low [expr {$want_low | [priority_low $group lookup_want $bank $pin] << [llength $roots]}]
      lappend roots $pin
    }
  }

  # one root of each update want, the first that holds the want itself
  set update_wants {}
  set update_low 0
  dict for {bank pins} [dict get $points update_want] {
    set chosen ""
    foreach pin $pins {
      if {![catch {priority_low $group update_want $bank $pin} low]} {
        set chosen $pin
        set update_low [expr {$update_low | $low << $bank}]
        break
      }
    }
    if {$chosen eq ""} {
      error "patch: $label has no root that holds the update want of bank $bank: $pins"
    }
    lappend update_wants $chosen
  }

  set found [dict create ROOTS [llength $roots] WANT_LOW $want_low UPDATE_LOW $update_low]
  lappend found_settings "${label}_PATCH := [join [lmap {name value} $found {list $name=$value}]]"
  if {$found ne $settings} {
    lappend faults "$label: the layout needs [join [lmap {name value} $found {list $name=$value}]], the patch was built for [join [lmap {name value} $settings {list $name=$value}]]"
    continue
  }
  puts "patch: $label roots [join $roots {, }]; update wants [join $update_wants {, }]"

  set points {}
  set index 0
  foreach root $roots {
    lappend points [list drive "lookup_want_a1\[$index\]" $root]
    lappend points [list tap "lookup_want\[$index\]" $root]
    incr index
  }
  foreach bank {0 1 2 3} update_want $update_wants {
    lappend points [list tap "update_want_x\[$bank\]" $update_want]
    foreach bit {0 1} {
      lappend points [list tap "update_count_n\[[expr {2 * $bank + $bit}]\]" register "$label.g_update\[$bank\].u_fifo.count\[$bit\]"]
    }
  }
  foreach bit {0 1 2} {
    lappend points [list tap "ack_count_n\[$bit\]" register "$label.u_ack_queue.count\[$bit\]"]
  }
  foreach name {read_valid read_update write_update} {
    lappend points [list tap ${name}_n register $label.$name]
  }
  # each gate from its own cluster of the group: the kept gates by name,
  # and synthesis's, which form the waiting count, beside the counts
  set pool [list *u_last_ack_* spare_g${group}_ack_* *u_last_read_* spare_g${group}_read_* \
    *u_last_* spare_g${group}_want_* * spare_g${group}_count*]
  patch_apply $label $::env(PATCH_DIR)/$label.v $points $pool
}
if {[llength $faults]} {
  puts [join $found_settings \n]
  error "patch: the patches do not fit this layout\n[join $faults \n]"
}
patch_route

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
file copy -force $::env(RESULTS_DIR)/../base/5_route.sdc $::env(RESULTS_DIR)/5_route.sdc
