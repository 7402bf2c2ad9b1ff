set_thread_count 4
set corner $::env(TIMING_CORNER)
set check [dict get {slow max fast min} $corner]
set out $::env(TIMING_OUT)

# the flat design: every level's final netlist, macros by their Liberty
foreach lib $::env(TIMING_LIBS) {
  read_liberty $lib
}
foreach netlist $::env(TIMING_NETLISTS) {
  read_verilog $netlist
}
link_design hn_slice
set partitions {u_bank0 u_bank1 u_bank2 u_bank3 u_filter}
foreach name $partitions {
  if {![llength [get_cells -quiet $name]]} {
    error "flat timing: no partition $name in the top's netlist"
  }
}

# parasitics, each partition's own under its instance
if {$::env(TIMING_TOP_SPEF) ne ""} {
  read_spef $::env(TIMING_TOP_SPEF)
}
foreach {path spef} $::env(TIMING_PARTITION_SPEFS) {
  read_spef -path $path $spef
}

# the top's constraints on the built trees. The top's sign-off counts its
# port budgets from the mean clock arrival at its own registers, with the
# partitions as views. The partitions' registers are hidden from the
# constraints while they are read, so that the ports keep that reference.
set clock_tree_built 1
rename all_registers all_registers_flat
proc all_registers {args} {
  global partitions
  lmap pin [all_registers_flat {*}$args] {
    if {[lindex [split [get_full_name $pin] /] 0] in $partitions} {
      continue
    }
    set pin
  }
}
read_sdc $::env(LEVEL_SDC)
rename all_registers ""
rename all_registers_flat all_registers
set_propagated_clock [all_clocks]

# The partitions' macros have a typical view only, and the partitions'
# constraints give their cell delays 10%. The top's constraints do not name
# them, so the flat run adds the same derates. The partitions' constraints
# have no other exception inside; their port delays and drivers stand for
# the top, which is here in full.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# the top's output loads were set after its parasitics were read, so they
# are read again
if {$::env(TIMING_TOP_SPEF) ne ""} {
  read_spef $::env(TIMING_TOP_SPEF)
}

set figures [open $out.txt w]
puts $figures "corner $corner"
puts $figures "check $check"
puts $figures "period_ps [get_property [get_clocks clk] period]"

# first pin of a path's data, behind the launching clock's network
proc launch_pin {path} {
  foreach pin [lreverse [$path pins]] {
    if {![sta::is_clock $pin]} {
      return $pin
    }
  }
  error "flat timing: a path with no data pin"
}

proc level_of {name} {
  global partitions
  set head [lindex [split $name /] 0]
  expr {$head in $partitions && [string first / $name] > 0 ? $head : "top"}
}

# worst slack and its path, and the endpoints that miss
set worst [lindex [find_timing_paths -path_delay $check -group_path_count 1 -sort_by_slack] 0]
if {$worst eq ""} {
  error "flat timing: no constrained path at $corner"
}
puts $figures [format "worst_slack_ps %.1f" [expr {[$worst slack] * 1e12}]]
puts $figures "worst_start [get_full_name [launch_pin [$worst path]]]"
puts $figures "worst_end [get_full_name [lindex [[$worst path] pins] 0]]"
set missing [find_timing_paths -path_delay $check -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
puts $figures "failing_endpoints [llength $missing]"
report_checks -path_delay $check -group_path_count 400 -endpoint_path_count 1 -sort_by_slack -format end -digits 1 > ${out}_ends.txt
report_checks -path_delay $check -group_path_count 5 -sort_by_slack -fields {fanout capacitance slew} -digits 1 > ${out}_paths.txt

# clock insertion at the register clock pins of clk, midway between early
# and late arrival, by level. Macros and clock gates are no sinks of a tree.
set latency [dict create]
set groups [dict create]
foreach pin [all_registers -rise_clock clk -clock_pins] {
  set cell [get_property $pin instance]
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {$early eq "" || $late eq ""} {
    continue
  }
  if {[get_property $cell is_macro]} {
    continue
  }
  if {1 in [lmap output [get_pins -of_objects $cell -filter "direction == output"] {sta::is_clock $output}]} {
    continue
  }
  set name [get_full_name $cell]
  set time [expr {($early + $late) / 2.0}]
  dict set latency $name $time
  dict lappend groups [level_of $name] $time
}
foreach level [concat top $partitions] {
  if {![dict exists $groups $level]} {
    error "flat timing: no clocked register in $level"
  }
  set times [dict get $groups $level]
  puts $figures [format "insertion %s %d %.1f %.1f %.1f" $level [llength $times] \
    [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}

# paths through a partition's pins, up to a hundred to an endpoint, and
# the skew between their launching and capturing registers, once for each
# pair of registers. Paths from or to a port, a macro or a clock gate are
# counted apart.
set boundary {}
foreach name $partitions {
  lappend boundary {*}[get_pins $name/*]
}
set crossing [find_timing_paths -through $boundary -path_delay $check -group_path_count 200000 \
  -endpoint_path_count 100 -unique_paths_to_endpoint]
set skews [open ${out}_crossing.tsv w]
set seen [dict create]
set counted 0
set from_ports 0
set gates 0
set worst_skew 0.0
set worst_pair "none"
foreach end $crossing {
  set launch [launch_pin [$end path]]
  set capture [lindex [[$end path] pins] 0]
  if {[get_property $launch is_port] || [get_property $capture is_port]} {
    incr from_ports
    continue
  }
  set launch_cell [get_full_name [get_property $launch instance]]
  set capture_cell [get_full_name [get_property $capture instance]]
  if {![dict exists $latency $launch_cell] || ![dict exists $latency $capture_cell]} {
    incr gates
    continue
  }
  set pair [list $launch_cell $capture_cell]
  if {[dict exists $seen $pair]} {
    continue
  }
  dict set seen $pair 1
  incr counted
  set skew [expr {[dict get $latency $capture_cell] - [dict get $latency $launch_cell]}]
  puts $skews [format "%.1f\t%s\t%s" $skew [get_full_name $launch] [get_full_name $capture]]
  if {abs($skew) > abs($worst_skew)} {
    set worst_skew $skew
    set worst_pair "[get_full_name $launch] -> [get_full_name $capture]"
  }
}
close $skews
puts $figures "crossing_paths $counted"
puts $figures "crossing_port_paths $from_ports"
puts $figures "crossing_gate_paths $gates"
puts $figures [format "crossing_skew_ps %.1f" $worst_skew]
puts $figures "crossing_skew_pair $worst_pair"
close $figures
puts "flat timing at $corner written to $out.txt"
