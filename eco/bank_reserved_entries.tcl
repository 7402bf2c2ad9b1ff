# A1 kept entries on the routed A0 bank, in spare gates. The points name the
# frozen database's cells. The inverter that fans accept out to the
# allocation of entries 0 to 29 takes the new accept at its input, so that its
# drive is kept. The second such inverter then follows the first, and its one
# other load goes back to the full accept. The roots of the kept entries'
# allocation bits, the payload write index and the read grant request get new
# drivers.
source $::env(SCRIPTS_DIR)/load.tcl
load_design ../base/5_route.odb ../base/5_route.sdc
source $::env(PROJECT_DIR)/eco/patch.tcl

set points {
  {drive grants_any_read_a1_n _22737_/Y}
  {drive alloc_30_a1_n _24846_/Y}
  {drive alloc_31_a1 _24845_/Y}
  {drive request_index_a1_n[0] _24653_/Y}
  {drive request_index_a1_n[1] _24676_/Y}
  {drive request_index_a1_n[2] _24694_/Y}
  {drive request_index_a1_n[3] _24702_/Y}
  {drive request_index_4_a1 _24706_/Y}
  {move room_a1_n {_22190_/A1 remap2433/B}}
  {move group3_enable_a1 {g_group[3].u_gate.u_icg/ENA}}
  {move accept_low_a1 {rebuffer1299/A}}
  {join rebuffer1299/Y {rebuffer1301/A}}
  {join rebuffer1917/Y {_37974_/A1}}
  {tap accept_n _22190_/Y}
  {tap accept_new remap2434/Y}
  {tap grants_any_read_n _22737_/Y}
  {tap request_pick_30_n _24670_/Y}
  {tap request_pick_31 _24644_/Y}
  {tap request_index_n[0] _24653_/Y}
  {tap request_index_n[1] _24676_/Y}
  {tap request_index_n[2] _24694_/Y}
  {tap request_index_n[3] _24702_/Y}
  {tap request_index_4 _24706_/Y}
  {tap group3_enable _27415_/Y}
  {tap entry_valid_kept_n[0] register {g_group[3].g_entry[30].u_entry.valid}}
  {tap entry_valid_kept_n[1] register {g_group[3].g_entry[31].u_entry.valid}}
  {tap stage_class_write_n register {u_ingress.stage_class[1]}}
}
for {set bit 0} {$bit < 7} {incr bit} {
  lappend points [list tap "grants_margin_n\[$bit\]" register "u_grants.margin\[$bit\]"]
  lappend points [list tap "grants_unused_write_n\[$bit\]" register "u_grants.unused\[1\]\[$bit\]"]
}

# the write-back grant's events as the A0 counter takes them, and the A1
# registers
lappend points {tap reset register rst_n_q}
lappend points {tap grants_write_granted_n _30731_/Y}
lappend points {tap grants_write_used_n _33404_/Y}
lappend points {flop grants_unused_write_none_next grants_unused_write_none_n u_grants.unused_write_none$_SDFFE_PP1P_}
lappend points {flop grants_unused_write_one_next grants_unused_write_one_n u_grants.unused_write_one$_SDFFE_PP0P_}

patch_apply kept $::env(PATCH_DIR)/kept.v $points
patch_route

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
file copy -force $::env(RESULTS_DIR)/../base/5_route.sdc $::env(RESULTS_DIR)/5_route.sdc
