# arrival and required times at the patch's points in the routed A0 bank,
# slow corner, in ps from the clock edge at the bank's clock pin
create_clock -name clk -period 1111

# registers, the A1 registers' spare flip-flops among them
set_input_delay 390 -clock clk [get_ports {grants_margin_n* grants_unused_write_n* entry_valid_kept_n* stage_class_write_n reset}]
set_input_delay 440 -clock clk [get_ports {grants_unused_write_none_n grants_unused_write_one_n}]

# frozen logic
set_input_delay 615 -clock clk [get_ports accept_n]
set_input_delay 650 -clock clk [get_ports {grants_any_read_n request_pick_31 grants_write_used_n}]

# accept_new follows the read room through the frozen accept logic
set_input_delay 780 -clock clk [get_ports accept_new]
set_input_delay 777 -clock clk [get_ports request_pick_30_n]
set_input_delay 830 -clock clk [get_ports grants_write_granted_n]
set_input_delay 884 -clock clk [get_ports {request_index_n*}]
set_input_delay 912 -clock clk [get_ports request_index_4]
set_input_delay 945 -clock clk [get_ports group3_enable]

# The accept gate, the read grant request and the allocation fanout. The
# spare gates stand apart, and each level costs about three times the
# estimate without wires, so these are asked for far earlier than needed.
set_output_delay 700 -clock clk [get_ports room_a1_n]
set_output_delay 400 -clock clk [get_ports grants_any_read_a1_n]
set_output_delay 400 -clock clk [get_ports accept_low_a1]

# the A1 registers' data inputs
set_output_delay -140 -clock clk [get_ports {grants_unused_write_none_next grants_unused_write_one_next}]

# allocation of the kept entries, payload index and the group's clock gate
set_output_delay 31 -clock clk [get_ports alloc_30_a1_n]
set_output_delay 0 -clock clk [get_ports {alloc_31_a1 group3_enable_a1}]
set_output_delay 24 -clock clk [get_ports {request_index_a1_n* request_index_4_a1}]

set_load 3 [all_outputs]
