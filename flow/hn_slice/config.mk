export DESIGN_NAME = hn_slice
export DESIGN_NICKNAME = hn_slice
export PLATFORM = asap7
export FLOW_OWN = $(PROJECT_DIR)/flow
VIEWS = $(PROJECT_DIR)/build/views
PARTITIONS = hn_bank hn_filter

# netlist and constraints
export SYNTH_NETLIST_FILES = $(PROJECT_DIR)/build/hn_slice/synth/hn_slice.v
export SDC_FILE = $(PROJECT_DIR)/constraints/hn_slice/func.sdc
export LEVEL_SDC = $(SDC_FILE)

# libraries, with the placed partitions' abstracts
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export ADDITIONAL_LEFS = $(foreach level,$(PARTITIONS),$(VIEWS)/$(level)/$(level).lef)
export ADDITIONAL_LIBS = $(foreach level,$(PARTITIONS),$(VIEWS)/$(level)/$(level)_slow.lib)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(foreach level,$(PARTITIONS),$(VIEWS)/$(level)/$(level)_fast.lib)

# floorplan: 12 um channels, and west and east regions at 40%, below the
# partitions' own, because their rows also take the port buffers and the
# repeaters of every wire that leaves the edge
export CHANNEL_WIDTH = 12
export CORE_MARGIN = 1.08
export REGION_UTILIZATION = 40
export PRE_FLOORPLAN_TCL = $(FLOW_OWN)/hn_slice/floorplan.tcl
export IO_CONSTRAINTS = $(FLOW_OWN)/hn_slice/pins.tcl
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M5
export PLACE_PINS_ARGS = -min_distance 2 -min_distance_in_tracks

# scan: the reset synchronizers have an asynchronous reset and no scan twin.
# scan_en stays held at 0, as in the functional mode, since left free it
# would be timed in one clk cycle from the east edge across the die (74 ps
# short). Its tree is laid by script and needs no repair.
export POST_FLOORPLAN_TCL = $(FLOW_OWN)/scan_swap.tcl
export SCAN_EXCLUDE = u_main_reset.* u_mgmt_reset.* u_crossing_main_reset.* u_crossing_mgmt_reset.*
export SCAN_CHAIN_INDEXES = 26 27 28 29 30 31 32
export SCAN_CHAIN_CLOCKS = clk clk clk clk clk clk mgmt_clk

# partitions, taps and grid
export MACRO_PLACEMENT_TCL = $(FLOW_OWN)/hn_slice/macros.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_OWN)/checks/macros.tcl
export PRE_TAPCELL_TCL = $(FLOW_OWN)/hn_slice/rows.tcl
export MACRO_PLACE_HALO = 1 1
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export PDN_TCL = $(FLOW_OWN)/hn_slice/pdn.tcl
export POST_PDN_TCL = $(FLOW_OWN)/hn_slice/post_pdn.tcl
export BUMP_PITCH = 25
export BUMP_PAD = 16

# placement
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLK_ROUTING_LAYER = M4
export FASTROUTE_TCL = $(FLOW_OWN)/hn_slice/fastroute.tcl
# the channels run close to full, and the clock tree adds the trees of the
# egress buffers' clock gates along the spine, so the placer's routing
# estimate aims at 80% of the tracks rather than all of them
export GLOBAL_PLACEMENT_ARGS = -routability_target_rc_metric 0.8
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_OWN)/hn_slice/placement_guide.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_OWN)/hn_slice/post_global_place.tcl
export POST_RESIZE_TCL = $(FLOW_OWN)/hn_slice/repair.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_OWN)/placed_reports.tcl
export SPARE_SHARE = 0.025
export SPARE_PITCH_LIMIT = 16
export SPARE_VT = R
export SPARE_SITES_TCL = $(FLOW_OWN)/hn_slice/spare_sites.tcl
