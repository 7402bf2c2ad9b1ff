# A1 update priority on the routed A0 filter, in spare gates, one patch for
# each group. Each group's lookup wants get new drivers at their roots. In
# u_group2 the want of bank 1 is merged into the pick, so its ready and
# unlocked term is the root that is taken over.
source $::env(SCRIPTS_DIR)/load.tcl
load_design ../base/5_route.odb ../base/5_route.sdc
source $::env(PROJECT_DIR)/eco/patch.tcl

set roots {
  u_group0 {_31930_/Y remap12181/Y remap12183/Y _34866_/Y}
  u_group1 {remap8177/Y _36115_/Y _36068_/Y _35976_/Y}
  u_group2 {remap8222/Y _33273_/Y _33152_/Y _33158_/Y}
  u_group3 {_31544_/Y remap12171/Y _31676_/Y remap12167/Y}
}
set update_wants {
  u_group0 {_34895_/Y _34907_/Y _34883_/Y _34919_/Y}
  u_group1 {_35808_/Y _35836_/Y _35823_/Y _35794_/Y}
  u_group2 {_32955_/Y _32942_/Y _32929_/Y _32912_/Y}
  u_group3 {_31691_/Y _31715_/Y _31727_/Y _31703_/Y}
}

foreach group {u_group0 u_group1 u_group2 u_group3} {
  set points {}
  foreach bank {0 1 2 3} root [dict get $roots $group] update_want [dict get $update_wants $group] {
    lappend points [list drive "lookup_want_a1\[$bank\]" $root]
    lappend points [list tap "lookup_want\[$bank\]" $root]
    lappend points [list tap "update_want_n\[$bank\]" $update_want]
    foreach bit {0 1} {
      lappend points [list tap "update_count_n\[[expr {2 * $bank + $bit}]\]" register "$group.g_update\[$bank\].u_fifo.count\[$bit\]"]
    }
  }
  foreach bit {0 1 2} {
    lappend points [list tap "ack_count_n\[$bit\]" register "$group.u_ack_queue.count\[$bit\]"]
  }
  foreach name {read_valid read_update write_update} {
    lappend points [list tap ${name}_n register $group.$name]
  }
  patch_apply $group $::env(PATCH_DIR)/$group.v $points
}
patch_route

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
file copy -force $::env(RESULTS_DIR)/../base/5_route.sdc $::env(RESULTS_DIR)/5_route.sdc
