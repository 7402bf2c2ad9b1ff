# arrival and required times at the patch's points in a routed A0 filter
# group, slow corner, in ps from the clock edge at the filter's clock pin
create_clock -name clk -period 1111

# registers
set_input_delay 480 -clock clk [get_ports {update_count_n* ack_count_n* read_valid_n read_update_n write_update_n}]

# frozen logic: the update wants behind the set lock's compare, and the
# lookup wants at their roots
set_input_delay 770 -clock clk [get_ports {update_want_x*}]
set_input_delay 870 -clock clk [get_ports {lookup_want*}]

# The roots' loads, as the A0 layout times them with its margin. The early
# part is asked for well ahead, since its gates stand beside their
# registers, up to 185 um from the roots.
set_output_delay 211 -clock clk [get_ports {lookup_want_a1*}]

set_load 3 [all_outputs]
