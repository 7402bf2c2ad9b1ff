export DESIGN_NAME = hn_bank
export MACRO_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export MACRO_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
include $(PROJECT_DIR)/flow/partition.mk

# floorplan: the outline keeps the plan's proportions of a bank row
export CORE_TARGET_UTILIZATION = 46
export CORE_ASPECT = 2.5

# The clock tree, the repairs and above all the hold buffers of the scan
# shift paths (2,666 of them, one for every two scan flops) grew the routed
# cell area by 11% over the scan netlist.
export LAYOUT_GROWTH = 0.11

# the payload macro draws more than the core's M5 straps carry to it
export MACRO_STRAP_PITCH = 1.08

# pins on M5 across the long edges
export IO_PLACER_H = M4
export IO_PLACER_V = M5
export PLACE_PINS_ARGS = -corner_avoidance 2

# placement
export PLACE_DENSITY_LB_ADDON = 0.2

# the A1 change of kept entries: the allocation's own accept buffers and
# spare clusters at the points that the patch gates
export SPARE_CLUSTERS_TCL = $(FLOW_OWN)/hn_bank/eco_points.tcl

# global route repairs to a margin on the paths that the A1 patch lengthens
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_OWN)/hn_bank/eco_margin.sdc
export POST_GLOBAL_ROUTE_TCL = $(FLOW_OWN)/hn_bank/eco_margin_off.tcl
