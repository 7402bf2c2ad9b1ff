# arrival and required times at the patch's points in a routed A0 filter
# group, slow corner, in ps from the clock edge at the filter's clock pin
create_clock -name clk -period 1111

# registers
set_input_delay 390 -clock clk [get_ports {update_count_n* ack_count_n* read_valid_n read_update_n write_update_n}]

# frozen logic: the update wants and the lookup wants at their roots
set_input_delay 745 -clock clk [get_ports {update_want_n*}]
set_input_delay 863 -clock clk [get_ports {lookup_want*}]

# The roots' loads. The spare gates stand apart, and each level costs about
# three times the estimate without wires, so the wants are asked for far
# earlier than needed.
set_output_delay 300 -clock clk [get_ports {lookup_want_a1*}]

set_load 3 [all_outputs]
