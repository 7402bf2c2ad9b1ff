# the top after placement: the partitions' stages, with the partitions' clock
# pins kept on the tree, and their routed GDS merged into the top's in the
# copies that the merge reads (flow/merge_input.py)
include $(PROJECT_DIR)/flow/finish/stages.mk
export PRE_CTS_TCL = $(FLOW_OWN)/hn_slice/clock_tree_prepare.tcl
# delay chains on the partitions' clock pins, ahead of the shared repair
export POST_CTS_TCL = $(FLOW_OWN)/hn_slice/partition_clock_delay.tcl
# the tree's subtrees balanced again on the global routes
export POST_GLOBAL_ROUTE_TCL = $(FLOW_OWN)/hn_slice/clock_balance.tcl
export ADDITIONAL_GDS = $(foreach level,$(PARTITIONS),$(PARTITION_GDS)/hn_slice/merge/base/$(level).gds)
export GDS_ALLOW_EMPTY = fake.*

# no repair on the global routes: there it buffered some 12,000 nets into and
# over the partitions for sharper edges and overflowed every channel. Timing
# is repaired behind the tree on placed wires and after detailed routing on
# extracted ones.
export SKIP_INCREMENTAL_REPAIR = 1
export PRE_FINAL_REPORT_TCL = $(FLOW_OWN)/hn_slice/final_report.tcl
