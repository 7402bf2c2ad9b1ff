export DESIGN_NAME = hn_filter
export MACRO_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export MACRO_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
include $(PROJECT_DIR)/flow/partition.mk

# floorplan: the macro row sets the width, the area the height
export CORE_TARGET_UTILIZATION = 54

# the routed cell area over the scan netlist's, with the tree, the repairs
# and the hold buffers of the scan shift paths
export LAYOUT_GROWTH = 0.13
export MACRO_PIN_CHANNEL = 18
# The lane nets of the north-row banks turn south beside the first macro
# pair, so the west edge keeps 10 um of standard-cell rows for them.
export MACRO_EDGE_GAP = 10

# lane pins on two horizontal layers, one track apart
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M5
export PLACE_PINS_ARGS = -min_distance 1 -min_distance_in_tracks

# placement
export PLACE_DENSITY_LB_ADDON = 0.2

# spare clusters at the points of the A1 update priority
export SPARE_CLUSTERS_TCL = $(FLOW_OWN)/hn_filter/spare_clusters.tcl

# The layout times the paths through the lookup want roots against a
# tighter target than the sign-off, with room for the gate that A1 puts on
# each root. The views, the sign-off and the hand-off keep func.sdc.
export LEVEL_SDC = $(FLOW_OWN)/hn_filter/implementation.sdc
export PRE_GLOBAL_PLACE_TCL = $(FLOW_OWN)/hn_filter/margin.tcl
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_OWN)/hn_filter/margin.tcl
