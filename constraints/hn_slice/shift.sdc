source /opt/signoff/sdc.tcl

# both clock ports carry the 100 MHz shift clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]
create_clock -name mgmt_clk -period 10000 [get_ports mgmt_clk]
set_clock_uncertainty -setup 35 [get_clocks mgmt_clk]
set_clock_uncertainty -hold 10 [get_clocks mgmt_clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# drivers and loads of the neighbours
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk mgmt_clk}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 5 [all_outputs]

set main [at_mean_arrival clk]
set management [at_mean_arrival mgmt_clk]

# every port has 5 ns outside, on the clock of the logic behind it
set main_inputs [get_ports -filter "direction == input" {chi_* scan_en}]
set main_outputs [get_ports -filter "direction == output" chi_*]
for {set chain 0} {$chain < 32} {incr chain} {
  lappend main_inputs [get_ports "scan_in\[$chain\]"]
  lappend main_outputs [get_ports "scan_out\[$chain\]"]
}
set management_inputs [get_ports -filter "direction == input" reg_*]
set management_outputs [get_ports -filter "direction == output" reg_*]
lappend management_inputs [get_ports {scan_in[32]}]
lappend management_outputs [get_ports {scan_out[32]}]
set_input_delay {*}$main -max 5000 $main_inputs
set_input_delay {*}$main -min 0 $main_inputs
set_output_delay {*}$main -max 5000 $main_outputs
set_output_delay {*}$main -min 0 $main_outputs
set_input_delay {*}$management -max 5000 $management_inputs
set_input_delay {*}$management -min 0 $management_inputs
set_output_delay {*}$management -max 5000 $management_outputs
set_output_delay {*}$management -min 0 $management_outputs

# scan enable
# left free, not held at 1, so that its paths to the top's scan flip-flops
# and clock gates, and through the partitions' models to theirs, are timed
# against the 5 ns above. It also enables chain 32, which the same tester
# shifts on mgmt_clk: those paths keep the 5 ns in place of the crossing
# bound below, and like every crossing have no hold check.
set_max_delay -ignore_clock_latency 10000 -from [get_ports scan_en] -to [get_clocks mgmt_clk]

# the resets are asynchronous at the pins and released through two-stage
# synchronizers: each path from a reset pin is held to one clk period of
# the functional mode and has no hold check. The input delays only tie each
# pin to its own clock.
set_input_delay {*}$main 0 [get_ports rst_n]
set_input_delay {*}$management 0 [get_ports mgmt_rst_n]
set_max_delay -ignore_clock_latency 1111 -from [get_ports {rst_n mgmt_rst_n}]
set_false_path -hold -from [get_ports {rst_n mgmt_rst_n}]

# as in the functional mode, rst_n reaches the management half of the
# register crossing within one mgmt_clk period
set_max_delay -ignore_clock_latency 10000 -from [get_ports rst_n] -to [get_cells u_crossing_mgmt_reset.*]

# the register crossing keeps its functional bound: the shift clocks come
# from one tester but are not assumed in phase, and no chain crosses.
set_max_delay -ignore_clock_latency 1111 -from [get_clocks clk] -to [get_clocks mgmt_clk]
set_max_delay -ignore_clock_latency 1111 -from [get_clocks mgmt_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks mgmt_clk]
set_false_path -hold -from [get_clocks mgmt_clk] -to [get_clocks clk]
