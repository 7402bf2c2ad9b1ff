# words: top module and output folder; the make include passes libraries,
# sources and constraints in the environment
lassign $argv top out
file mkdir $out

# libraries, standard cells first for the time unit
set_thread_count $::env(SYNTH_THREADS)
read_liberty {*}$::env(SYNTH_LIBS)
read_liberty {*}$::env(SYNTH_MACRO_LIBS)
set_dont_use $::env(SYNTH_DONT_USE)

# sources
set boxes {}
foreach box $::env(SYNTH_BLACKBOXES) {
  lappend boxes -blackbox $box
}
read_rtl -top $top {*}$boxes {*}$::env(SYNTH_SOURCES)

# registers keep the names and values of the RTL, so that signoff's rtl check
# and the equivalence check pair them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

# constraints
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# clock gates stay, also one whose enable synthesis finds constant
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $gates]} {
  set_dont_touch $gates
}

# A later stepping is built like the frozen one, so that its unchanged
# logic keeps the same form and the two can be proved equal.
if {[info exists ::env(SYNTH_LIKE)]} {
  synthesize -stages $out/stages -like $::env(SYNTH_LIKE)
} else {
  synthesize -stages $out/stages
}
report_choices > $out/choices.txt

# reports
report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt
report_design_area > $out/area.txt
report_checks -path_count 20 > $out/paths.txt
report_estimate > $out/estimate.txt
write_register_record -flat $out/registers.tsv

write_netlist -flat $out/$top.v
