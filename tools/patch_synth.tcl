# words: patch module, output netlist, its constraints, then NAME=VALUE
# parameters. The patch may use only the cells of the spare kit, at the
# spares' Vt, and is built for delay between the arrival and required times
# that the frozen layout gives its points.
lassign $argv top netlist sdc
set parameters [lrange $argv 3 end]

set_thread_count 1
read_liberty {*}$::env(SYNTH_LIBS)
set_dont_use *
unset_dont_use $::env(PATCH_CELLS)

set options {}
foreach parameter $parameters {
  lappend options -parameter $parameter
}
read_rtl -top $top {*}$options {*}$::env(SYNTH_SOURCES)
link_design

read_sdc $sdc

# gates that the patch places by hand on its late inputs
set last [get_cells -quiet u_last_*]
if {[llength $last]} {
  set_dont_touch $last
}

synthesize -goal speed
report_cell_usage -flat
report_checks -path_count 5
write_netlist -flat $netlist
