# arrival and required times at the patch's points in the routed A0 bank,
# slow corner, in ps from the clock edge at the bank's clock pin. The gates
# of the accept gate's room, the read grant request and the allocation's
# accept are placed by hand, so these bind the synthesized rest alone.
create_clock -name clk -period 1111

# registers, the A1 registers' spare flip-flops among them
set_input_delay 390 -clock clk [get_ports {grants_margin_n[*] grants_unused_write_n[*] entry_valid_kept_n[*] stage_class_write_n reset}]
set_input_delay 390 -clock clk [get_ports {grants_unused_write_none_n grants_unused_write_one_n}]

# frozen logic
set_input_delay 470 -clock clk [get_ports request_n]
set_input_delay 570 -clock clk [get_ports credited_request_n]
set_input_delay 620 -clock clk [get_ports {accept_n grants_write_used_n}]
set_input_delay 665 -clock clk [get_ports grants_any_read_n]
set_input_delay 725 -clock clk [get_ports {request_pick_30_n request_pick_31}]
set_input_delay 800 -clock clk [get_ports grants_write_granted_n]
set_input_delay 875 -clock clk [get_ports {request_index_n* group3_enable}]
set_input_delay 890 -clock clk [get_ports request_index_4]

# loads of the replaced nets
set_output_delay 360 -clock clk [get_ports room_a1_n]
set_output_delay 360 -clock clk [get_ports grants_any_read_a1_n]
set_output_delay 320 -clock clk [get_ports {accept_low_a1 accept_low_a1_n}]
set_output_delay 30 -clock clk [get_ports {alloc_30_a1_n alloc_31_a1 group3_enable_a1}]
set_output_delay 30 -clock clk [get_ports {request_index_a1_n* request_index_4_a1}]

# the A1 registers' data inputs
set_output_delay -140 -clock clk [get_ports {grants_unused_write_none_next grants_unused_write_one_next}]

set_load 3 [all_outputs]
