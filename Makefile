PROJECT_DIR := $(CURDIR)
export PROJECT_DIR
BUILD := build
THREADS ?= 8
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
comma := ,
space := $(subst ,, )

.PHONY: all synth place checks ci-flow ci-faults FORCE
all: place

include tools/tools.mk
include tools/finish.mk
-include model/model.mk

# libraries: slow corner of every Vt for synthesis
SLOW_LIBS := $(foreach vt,RVT LVT SLVT,$(foreach kind,AO INVBUF OA SIMPLE SEQ,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(kind)_$(vt)_SS_nldm_*.lib*)))
BANK_MACRO_LIBS := $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
FILTER_MACRO_LIBS := $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# flip-flops only with a scan twin, no latches, and the platform's bars on
# the smallest cells. Scan flops stay free in layout so that repair can size
# them, and delay cells are left to hold repair.
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DHL* DLL* DFFASRHQN*
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4* DFFL* DHL* DLL* DFFASRHQN* HB*
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DHL* DLL*

# sources of each level, as its design description lists them
design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json)
hn_bank_SOURCES ?= $(call design_files,hn_bank)
hn_filter_SOURCES ?= $(call design_files,hn_filter)
hn_slice_SOURCES ?= $(call design_files,hn_slice)
hn_bank_MACRO_LIBS := $(BANK_MACRO_LIBS)
hn_filter_MACRO_LIBS := $(FILTER_MACRO_LIBS)
hn_slice_MACRO_LIBS :=
hn_slice_BLACKBOXES := hn_bank hn_filter

# a stage runs again when the content of its inputs changes, not their dates:
# each stage depends on a hash file that is rewritten only when the hash of
# its inputs and settings differs.
$(BUILD)/%.hash: FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(sort $(filter-out FORCE,$^)); echo '$(HASH_WORDS) threads=$(THREADS)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

# synthesis, each level on its own, the top with its partitions as black boxes
define synth_level
$(BUILD)/$(1)/synth.hash: $$($(1)_SOURCES) designs/$(1).json constraints/$(1)/func.sdc tools/synth.tcl tools/synthesis.mk
$(BUILD)/$(1)/synth.hash: private HASH_WORDS = $$(SLOW_LIBS) $$($(1)_MACRO_LIBS) $$($(1)_BLACKBOXES) $$(SYNTH_DONT_USE)
$(BUILD)/$(1)/synth/$(1).v: $(BUILD)/$(1)/synth.hash
	rm -rf $(BUILD)/$(1)/synth && mkdir -p $(BUILD)/$(1)/synth
	$$(call run_synthesis,$(1),$(BUILD)/$(1)/synth,$$($(1)_SOURCES),$$($(1)_BLACKBOXES),$$($(1)_MACRO_LIBS))
.PHONY: $(1)-synth
$(1)-synth: $(BUILD)/$(1)/synth/$(1).v
synth: $(1)-synth
endef
$(foreach level,hn_filter hn_slice,$(eval $(call synth_level,$(level))))
$(BUILD)/hn_slice/synth/hn_slice.v: SYNTH_DONT_USE = $(TOP_DONT_USE)

# The bank's netlist is that of release 1.0 (commit 1e3c8fb) with the snoop
# response state check added by eco/bank_snoop_state.py, because the spare
# clusters and the A1 patch find their points by that netlist's names. Release
# 1.0's sources are the present ones with eco/bank_frozen_sources.patch
# applied, and the changed netlist is proved equal to the present sources
# before it takes its place.
BANK_FROZEN := $(BUILD)/hn_bank/frozen
$(BANK_FROZEN)/rtl.hash: $(sort $(wildcard rtl/*.sv)) eco/bank_frozen_sources.patch
$(BANK_FROZEN)/rtl.sums: $(BANK_FROZEN)/rtl.hash
	rm -rf $(BANK_FROZEN)/rtl && mkdir -p $(BANK_FROZEN)
	cp -r rtl $(BANK_FROZEN)/rtl
	patch -d $(BANK_FROZEN) -p1 --batch --forward --no-backup-if-mismatch --quiet < eco/bank_frozen_sources.patch
	cd $(BANK_FROZEN) && sha256sum rtl/*.sv > rtl.sums
bank_frozen_sources = $(patsubst rtl/%,$(BANK_FROZEN)/rtl/%,$(hn_bank_SOURCES))

$(BANK_FROZEN)/synth.hash: $(BANK_FROZEN)/rtl.sums designs/hn_bank.json constraints/hn_bank/func.sdc tools/synth.tcl tools/synthesis.mk
$(BANK_FROZEN)/synth.hash: private HASH_WORDS = $(SLOW_LIBS) $(hn_bank_MACRO_LIBS) $(SYNTH_DONT_USE)
$(BANK_FROZEN)/synth/hn_bank.v: $(BANK_FROZEN)/synth.hash
	rm -rf $(BANK_FROZEN)/synth && mkdir -p $(BANK_FROZEN)/synth
	$(call run_synthesis,hn_bank,$(BANK_FROZEN)/synth,$(bank_frozen_sources),,$(hn_bank_MACRO_LIBS))

$(BUILD)/hn_bank/synth.hash: $(BANK_FROZEN)/synth/hn_bank.v $(hn_bank_SOURCES) eco/bank_snoop_state.py tools/synthesis.mk
$(BUILD)/hn_bank/synth.hash: private HASH_WORDS = $(SLOW_LIBS) $(hn_bank_MACRO_LIBS)
$(BUILD)/hn_bank/synth/hn_bank.v: $(BUILD)/hn_bank/synth.hash
	rm -rf $(BUILD)/hn_bank/synth && mkdir -p $(BUILD)/hn_bank/synth
	python3 eco/bank_snoop_state.py --liberty $(SLOW_LIBS) $(hn_bank_MACRO_LIBS) --report $(BUILD)/hn_bank/synth/snoop_state.txt \
	  $(BANK_FROZEN)/synth/hn_bank.v $(BUILD)/hn_bank/synth/changed.v
	$(call run_netlist_proof,hn_bank,$(BUILD)/hn_bank/synth/changed.v,$(hn_bank_SOURCES),$(REAL_BUILD)/hn_bank/synth/proof,$(hn_bank_MACRO_LIBS),$(BANK_FROZEN)/synth/stages)
	cp -r $(BANK_FROZEN)/synth/stages $(BANK_FROZEN)/synth/registers.tsv $(BANK_FROZEN)/synth/choices.txt $(BUILD)/hn_bank/synth/
	mv $(BUILD)/hn_bank/synth/changed.v $(BUILD)/hn_bank/synth/hn_bank.v

# A synthesis of the present sources, whose stages are the hints of the proof
# of the bank's placed netlist against those sources. That netlist's own
# synthesis ran on release 1.0's sources, whose hints name other cells: with
# them the proof after global placement paired no register with the sources'
# result_state_q[0] and ended without an answer. Hints only guide the search,
# and this netlist goes into no layout.
$(BUILD)/hn_bank/hints.hash: $(hn_bank_SOURCES) designs/hn_bank.json constraints/hn_bank/func.sdc tools/synth.tcl tools/synthesis.mk
$(BUILD)/hn_bank/hints.hash: private HASH_WORDS = $(SLOW_LIBS) $(hn_bank_MACRO_LIBS) $(SYNTH_DONT_USE)
$(BUILD)/hn_bank/hints/hn_bank.v: $(BUILD)/hn_bank/hints.hash
	rm -rf $(BUILD)/hn_bank/hints && mkdir -p $(BUILD)/hn_bank/hints
	$(call run_synthesis,hn_bank,$(BUILD)/hn_bank/hints,$(hn_bank_SOURCES),,$(hn_bank_MACRO_LIBS))
.PHONY: hn_bank-synth
hn_bank-synth: $(BUILD)/hn_bank/synth/hn_bank.v
synth: hn_bank-synth

# partition layout through detailed placement with ORFS. Each stage keeps its
# database, and a DEF for the open tools.
FLOW_SCRIPTS := $(filter-out flow/layout_image.tcl flow/write_def.tcl flow/write_netlist.tcl,$(wildcard flow/*.tcl)) \
	$(addprefix flow/checks/,constraints.tcl macros.tcl supplies.tcl) flow/partition.mk

define layout_level
$(1)_WORK := $(PROJECT_DIR)/$(BUILD)/$(1)/orfs
$(1)_RESULTS := $(BUILD)/$(1)/orfs/results/asap7/$(1)/base

$(BUILD)/$(1)/floorplan.hash: $(BUILD)/$(1)/synth/$(1).v constraints/$(1)/func.sdc $(wildcard flow/$(1)/*) $(FLOW_SCRIPTS)
$(BUILD)/$(1)/floorplan.hash: private HASH_WORDS = $$(FLOW_DONT_USE)
$$($(1)_RESULTS)/2_floorplan.odb: $(BUILD)/$(1)/floorplan.hash
	$$(call ORFS,$(1),$$($(1)_WORK)) do-yosys-canonicalize do-yosys do-1_synth do-floorplan
	ODB=$$@ DEF=$$(@:.odb=.def) $$(PNR_RUN) flow/write_def.tcl

$(BUILD)/$(1)/place.hash: $$($(1)_RESULTS)/2_floorplan.odb $(wildcard flow/$(1)/*) $(FLOW_SCRIPTS)
$(BUILD)/$(1)/place.hash: private HASH_WORDS = $$(FLOW_DONT_USE)
$$($(1)_RESULTS)/3_place.odb: $(BUILD)/$(1)/place.hash
	$$(call ORFS,$(1),$$($(1)_WORK)) do-place
	ODB=$$@ DEF=$$(@:.odb=.def) $$(PNR_RUN) flow/write_def.tcl

$(BUILD)/$(1)/$(1)_placed.png: $$($(1)_RESULTS)/3_place.odb flow/layout_image.tcl
	LEVEL=$(1) MACRO_LEFS="$$(wildcard $$(subst /lib/NLDM/,/lef/,$$($(1)_MACRO_LIBS:.lib=.lef)))" \
	  DEF=$$($(1)_RESULTS)/3_place.def IMAGE=$$@ FLOW_HOME=$$(FLOW_HOME) QT_QPA_PLATFORM=offscreen openroad -exit -no_init flow/layout_image.tcl > $$(@:.png=.log) 2>&1

.PHONY: $(1)-floorplan $(1)-place $(1)-image $(1)-check
$(1)-floorplan: $$($(1)_RESULTS)/2_floorplan.odb
$(1)-place: $$($(1)_RESULTS)/3_place.odb
$(1)-image: $(BUILD)/$(1)/$(1)_placed.png
$(1)-check: $$($(1)_RESULTS)/3_place.odb
	LEVEL=$(1) ODB=$$($(1)_RESULTS)/3_place.odb $$(PNR_RUN) flow/checks/floorplan_check.tcl
place: $(1)-place
checks: $(1)-check
endef
$(foreach level,hn_bank hn_filter,$(eval $(call layout_level,$(level))))

# partitions from detailed placement to GDS: clock tree with its timing
# repair, global route with repair and antennas, detailed route with its
# repair on extracted parasitics and the fill cells, extraction and the final
# report, then the GDS. Each stage starts from the saved database of the one
# before.
FINISH_SCRIPTS := $(wildcard flow/finish/* tools/hooks/*) tools/finish.mk

define finish_level
$(BUILD)/$(1)/cts.hash: $$($(1)_RESULTS)/3_place.odb $(FINISH_SCRIPTS) $(wildcard flow/$(1)/*)
$(BUILD)/$(1)/cts.hash: private HASH_WORDS = $$(FLOW_DONT_USE) $$(CLOCK_TREE_ARGS)
$$($(1)_RESULTS)/4_cts.odb: $(BUILD)/$(1)/cts.hash
	$$(call ORFS_FINISH,$(1),$$($(1)_WORK)) do-cts

# a level's own files hold the hooks of global route
$(BUILD)/$(1)/grt.hash: $$($(1)_RESULTS)/4_cts.odb $(wildcard flow/$(1)/*)
$$($(1)_RESULTS)/5_1_grt.odb: $(BUILD)/$(1)/grt.hash
	$$(call ORFS_FINISH,$(1),$$($(1)_WORK)) do-5_1_grt

$(BUILD)/$(1)/route.hash: $$($(1)_RESULTS)/5_1_grt.odb
$$($(1)_RESULTS)/5_route.odb: $(BUILD)/$(1)/route.hash
	$$(call ORFS_FINISH,$(1),$$($(1)_WORK)) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

$(BUILD)/$(1)/final.hash: $$($(1)_RESULTS)/5_route.odb
$$($(1)_RESULTS)/6_final.def: $(BUILD)/$(1)/final.hash
	$$(call ORFS_FINISH,$(1),$$($(1)_WORK)) do-finish

$$($(1)_RESULTS)/6_final.gds: $$($(1)_RESULTS)/6_final.def
	$$(call ORFS_FINISH,$(1),$$($(1)_WORK)) do-gds

$(BUILD)/$(1)/$(1)_routed.png: $$($(1)_RESULTS)/6_final.def flow/layout_image.tcl
	LEVEL=$(1) MACRO_LEFS="$$(wildcard $$(subst /lib/NLDM/,/lef/,$$($(1)_MACRO_LIBS:.lib=.lef)))" \
	  DEF=$$< IMAGE=$$@ FLOW_HOME=$$(FLOW_HOME) QT_QPA_PLATFORM=offscreen openroad -exit -no_init flow/layout_image.tcl > $$(@:.png=.log) 2>&1

# the whole sign-off of the routed partition, one at a time, since each
# takes several GB
$(1)-signoff: $$($(1)_RESULTS)/6_final.gds
	signoff run signoff/$(1).toml -j $$(THREADS) $$(SIGNOFF_RECORD)

.PHONY: $(1)-cts $(1)-grt $(1)-route $(1)-final $(1)-gds $(1)-routed-image $(1)-signoff
$(1)-cts: $$($(1)_RESULTS)/4_cts.odb
$(1)-grt: $$($(1)_RESULTS)/5_1_grt.odb
$(1)-route: $$($(1)_RESULTS)/5_route.odb
$(1)-final: $$($(1)_RESULTS)/6_final.def
$(1)-gds: $$($(1)_RESULTS)/6_final.gds
$(1)-routed-image: $(BUILD)/$(1)/$(1)_routed.png
gds: $(1)-gds
endef
$(foreach level,hn_bank hn_filter,$(eval $(call finish_level,$(level))))
.PHONY: gds

# CI: the main partition through global placement, then equivalence of that
# netlist with the RTL
BANK_RESULTS := $(hn_bank_RESULTS)
REAL_BUILD = $(realpath $(BUILD))

$(BUILD)/hn_bank/gp.hash: $(BANK_RESULTS)/2_floorplan.odb
$(BANK_RESULTS)/3_3_place_gp.odb: $(BUILD)/hn_bank/gp.hash
	$(call ORFS,hn_bank,$(hn_bank_WORK)) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(BUILD)/hn_bank/gp_netlist.v: $(BANK_RESULTS)/3_3_place_gp.odb flow/write_netlist.tcl
	ODB=$< NETLIST=$@ SCAN_OUT_REMOVED=1 $(PNR_RUN) flow/write_netlist.tcl > $(@:.v=.log) 2>&1 || { tail -5 $(@:.v=.log); exit 1; }

.PHONY: hn_bank-gp hn_bank-eqcheck
hn_bank-gp: $(BANK_RESULTS)/3_3_place_gp.odb
hn_bank-eqcheck: $(BUILD)/hn_bank/gp_netlist.v $(BUILD)/hn_bank/hints/hn_bank.v
	$(call run_eqcheck,hn_bank,$<,$(hn_bank_SOURCES),$(REAL_BUILD)/hn_bank/eqcheck,$(BANK_MACRO_LIBS),$(BUILD)/hn_bank/hints/stages)

ci-flow: hn_bank-gp hn_bank-eqcheck

# CI: the flow's checks, each seen to fail on a deliberately bad input made
# from the committed files, in a variant of the bank's run
FAULTS := $(BUILD)/hn_bank/faults
FAULT_RESULTS = $(hn_bank_WORK)/results/asap7/hn_bank/$(1)

# $(1) variant, $(2) results it starts from, $(3) ORFS steps and settings,
# $(4) message that must appear, $(5) constraints that the stage reads instead
define expect_failure
	rm -rf $(call FAULT_RESULTS,$(1)) && mkdir -p $(call FAULT_RESULTS,$(1))
	cp $(addprefix $(BANK_RESULTS)/,$(2)) $(call FAULT_RESULTS,$(1))/
	$(if $(5),cp $(5) $(call FAULT_RESULTS,$(1))/2_floorplan.sdc)
	if $(call ORFS,hn_bank,$(hn_bank_WORK)) FLOW_VARIANT=$(1) $(3) > $(FAULTS)/$(1).log 2>&1; then \
	  echo "$(1): the flow passed a bad input"; exit 1; fi
	grep -m1 "$(4)" $(FAULTS)/$(1).log > $(FAULTS)/$(1).seen || { echo "$(1): failed without '$(4)'"; tail -5 $(FAULTS)/$(1).log; exit 1; }
	echo "$(1): failed as it must: $$(cat $(FAULTS)/$(1).seen)"
endef

.PHONY: fault-unconstrained fault-unmatched fault-macro fault-supply
# The A1 clusters are left out: they find their points by the names of nets
# that placement's repair keeps only under the bank's own constraints.
fault-unconstrained: $(BANK_RESULTS)/3_3_place_gp.odb
	mkdir -p $(FAULTS)
	sed '/^set_output_delay.*\$$filter_outputs$$/d' constraints/hn_bank/func.sdc > $(FAULTS)/unconstrained.sdc
	$(call expect_failure,fault_unconstrained,3_2_place_iop.odb 2_floorplan.sdc,do-3_3_place_gp LEVEL_SDC=$(PROJECT_DIR)/$(FAULTS)/unconstrained.sdc SPARE_CLUSTERS_TCL=/dev/null,check_setup finds faults,$(FAULTS)/unconstrained.sdc)

fault-unmatched: $(BANK_RESULTS)/3_3_place_gp.odb
	mkdir -p $(FAULTS)
	sed 's/ evict_done}/ evict_finished}/' constraints/hn_bank/func.sdc > $(FAULTS)/unmatched.sdc
	$(call expect_failure,fault_unmatched,3_2_place_iop.odb 2_floorplan.sdc,do-3_3_place_gp LEVEL_SDC=$(PROJECT_DIR)/$(FAULTS)/unmatched.sdc,does not read clean,$(FAULTS)/unmatched.sdc)

fault-macro: $(BANK_RESULTS)/2_floorplan.odb
	mkdir -p $(FAULTS)
	sed 's/^  place_macro .*/  $$inst setLocation [expr {int(($$x + 4) * $$dbu)}] [expr {int($$y * $$dbu)}]; $$inst setPlacementStatus FIRM/' flow/hn_bank/macros.tcl > $(FAULTS)/macros.tcl
	$(call expect_failure,fault_macro,2_1_floorplan.odb 2_1_floorplan.sdc,do-2_2_floorplan_macro MACRO_PLACEMENT_TCL=$(PROJECT_DIR)/$(FAULTS)/macros.tcl,illegal macro)

fault-supply: $(BANK_RESULTS)/2_floorplan.odb
	mkdir -p $(FAULTS)
	sed '/-name macros\|-grid macros/d' flow/pdn.tcl > $(FAULTS)/pdn.tcl
	$(call expect_failure,fault_supply,2_3_floorplan_tapcell.odb 2_1_floorplan.sdc,do-2_4_floorplan_pdn PDN_TCL=$(PROJECT_DIR)/$(FAULTS)/pdn.tcl,PSM-0069)

ci-faults: fault-unconstrained fault-unmatched fault-macro fault-supply

# the floorplan and scan check, seen to fail on a bank whose macro is mirrored
fault-check: $(BANK_RESULTS)/3_place.odb
	mkdir -p $(FAULTS)
	echo 'read_db $$::env(ODB); foreach inst [[ord::get_db_block] getInsts] { if {[[$$inst getMaster] isBlock]} { $$inst setPlacementStatus PLACED; $$inst setOrient MY; $$inst setPlacementStatus LOCKED } }; write_db $$::env(BAD)' > $(FAULTS)/mirror.tcl
	ODB=$< BAD=$(FAULTS)/mirrored.odb $(PNR_RUN) $(FAULTS)/mirror.tcl > $(FAULTS)/mirror.log 2>&1
	if LEVEL=hn_bank ODB=$(FAULTS)/mirrored.odb $(PNR_RUN) flow/checks/floorplan_check.tcl > $(FAULTS)/check.log 2>&1; then \
	  echo "fault_check: the check passed a mirrored macro"; exit 1; fi
	grep -m1 "is MY, not R0" $(FAULTS)/check.log > $(FAULTS)/check.seen || { echo "fault_check: failed without the orientation fault"; tail -5 $(FAULTS)/check.log; exit 1; }
	echo "fault_check: failed as it must: $$(cat $(FAULTS)/check.seen)"

ci-faults: fault-check

# partitions' views from their routed databases and extracted parasitics
# (from the placed one while a partition is not yet routed): an abstract,
# and Liberty of each corner written in a session of its own
hn_bank_VIEW_STAGE := 6_final
hn_filter_VIEW_STAGE := 6_final
VIEW_CORNERS := slow typical fast
VIEW_LIB_NAMES := AO_%_nldm_211120.lib.gz INVBUF_%_nldm_220122.lib.gz OA_%_nldm_211120.lib.gz SIMPLE_%_nldm_211120.lib.gz SEQ_%_nldm_220123.lib
corner_libs = $(foreach vt,RVT LVT SLVT,$(foreach name,$(VIEW_LIB_NAMES),$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(subst %,$(vt)_$(1),$(name))))
VIEW_LIBS_slow := $(call corner_libs,SS)
VIEW_LIBS_typical := $(call corner_libs,TT)
VIEW_LIBS_fast := $(call corner_libs,FF)

# one corner's view of a level: level, corner, results folder, stage, and the
# folder under build/ that holds the views
define view_corner
$(BUILD)/$(5)/$(1)/$(1)_$(2).lib: $(3)/$(4).$(if $(filter 6_final,$(4)),def,odb) constraints/$(1)/func.sdc flow/views/partition_views.tcl
	mkdir -p $$(@D)
	LEVEL=$(1) VIEW_CORNER=$(2) VIEW_DIR=$$(@D) ODB=$(3)/$(4).odb LEVEL_SDC=constraints/$(1)/func.sdc SCAN_EN_FREE=1 \
	  $(if $(filter 6_final,$(4)),VIEW_SPEF=$(3)/6_final.spef) \
	  PLATFORM_DIR=$(PLATFORM_DIR) VIEW_LIBS="$$(VIEW_LIBS_$(2)) $$($(1)_MACRO_LIBS)" \
	  $(if $(filter slow,$(2)),VIEW_LEF=$$(@D)/$(1).lef) \
	  $$(PNR_RUN) flow/views/partition_views.tcl > $$(@D)/$(2).log 2>&1 || { tail -20 $$(@D)/$(2).log; exit 1; }
endef

define partition_views
$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_corner,$(1),$(corner),$($(1)_RESULTS),$($(1)_VIEW_STAGE),views)))
$(BUILD)/views/$(1)/$(1).lef: $(BUILD)/views/$(1)/$(1)_slow.lib
	test -f $$@
.PHONY: $(1)-views
$(1)-views: $(BUILD)/views/$(1)/$(1).lef $(foreach corner,$(VIEW_CORNERS),$(BUILD)/views/$(1)/$(1)_$(corner).lib)
views: $(1)-views
endef
$(foreach level,hn_bank hn_filter,$(eval $(call partition_views,$(level))))
.PHONY: views

# the top through detailed placement on the partitions' views, then its
# global route with the channels' usage, and the floorplan and scan check
hn_slice_WORK := $(PROJECT_DIR)/$(BUILD)/hn_slice/orfs
hn_slice_RESULTS := $(BUILD)/hn_slice/orfs/results/asap7/hn_slice/base
hn_slice_FINISH := flow/hn_slice/stages.mk flow/hn_slice/clock_tree_prepare.tcl flow/hn_slice/partition_clock_delay.tcl flow/hn_slice/delay_chains.tcl flow/hn_slice/final_report.tcl
hn_slice_FLOW := $(filter-out flow/hn_slice/bump_sources.py flow/hn_slice/clock_balance.tcl flow/hn_slice/routed_budgets.tcl flow/hn_slice/routed_clock_levels.tcl flow/hn_slice/check.tcl flow/hn_slice/channels.tcl flow/hn_slice/image.tcl flow/hn_slice/timing.tcl $(hn_slice_FINISH),$(wildcard flow/hn_slice/*))
hn_slice_VIEWS := $(foreach level,hn_bank hn_filter,$(BUILD)/views/$(level)/$(level).lef $(BUILD)/views/$(level)/$(level)_slow.lib $(BUILD)/views/$(level)/$(level)_fast.lib)

$(BUILD)/hn_slice/floorplan.hash: $(BUILD)/hn_slice/synth/hn_slice.v constraints/hn_slice/func.sdc $(hn_slice_FLOW) $(FLOW_SCRIPTS) $(hn_slice_VIEWS)
$(BUILD)/hn_slice/floorplan.hash: private HASH_WORDS = $(FLOW_DONT_USE)
$(hn_slice_RESULTS)/2_floorplan.odb: $(BUILD)/hn_slice/floorplan.hash
	$(call ORFS,hn_slice,$(hn_slice_WORK)) do-yosys-canonicalize do-yosys do-1_synth do-floorplan
	ODB=$@ DEF=$(@:.odb=.def) $(PNR_RUN) flow/write_def.tcl

$(BUILD)/hn_slice/place.hash: $(hn_slice_RESULTS)/2_floorplan.odb $(hn_slice_FLOW) $(FLOW_SCRIPTS) $(hn_slice_VIEWS)
$(hn_slice_RESULTS)/3_place.odb: $(BUILD)/hn_slice/place.hash
	$(call ORFS,hn_slice,$(hn_slice_WORK)) do-place
	ODB=$@ DEF=$(@:.odb=.def) $(PNR_RUN) flow/write_def.tcl

$(hn_slice_RESULTS)/4_groute.odb: $(hn_slice_RESULTS)/3_place.odb flow/hn_slice/channels.tcl
	ODB=$< ROUTED=$@ REPORT=$(BUILD)/hn_slice/channels.txt $(PNR_RUN) flow/hn_slice/channels.tcl > $(BUILD)/hn_slice/channels.log 2>&1 \
	  || { tail -20 $(BUILD)/hn_slice/channels.log; exit 1; }
	cat $(BUILD)/hn_slice/channels.txt

$(BUILD)/hn_slice/hn_slice_placed.png: $(hn_slice_RESULTS)/3_place.odb flow/hn_slice/image.tcl
	MACRO_LEFS="$(filter %.lef,$(hn_slice_VIEWS))" DEF=$(hn_slice_RESULTS)/3_place.def IMAGE=$@ FLOW_HOME=$(FLOW_HOME) \
	  QT_QPA_PLATFORM=offscreen openroad -exit -no_init flow/hn_slice/image.tcl > $(@:.png=.log) 2>&1

# placed timing: setup at the slow corner, hold at the fast one
$(BUILD)/hn_slice/timing/setup_slow.txt: $(hn_slice_RESULTS)/3_place.odb flow/hn_slice/timing.tcl
	mkdir -p $(@D)
	ODB=$< LEVEL_SDC=constraints/hn_slice/func.sdc PLATFORM_DIR=$(PLATFORM_DIR) TIMING_CHECK=max TIMING_OUT=$(@D)/setup_slow \
	  TIMING_LIBS="$(VIEW_LIBS_slow) $(filter %_slow.lib,$(hn_slice_VIEWS))" $(PNR_RUN) flow/hn_slice/timing.tcl > $(@D)/setup_slow.log 2>&1 || { tail -20 $(@D)/setup_slow.log; exit 1; }
	ODB=$< LEVEL_SDC=constraints/hn_slice/func.sdc PLATFORM_DIR=$(PLATFORM_DIR) TIMING_CHECK=min TIMING_OUT=$(@D)/hold_fast \
	  TIMING_LIBS="$(VIEW_LIBS_fast) $(filter %_fast.lib,$(hn_slice_VIEWS))" $(PNR_RUN) flow/hn_slice/timing.tcl > $(@D)/hold_fast.log 2>&1 || { tail -20 $(@D)/hold_fast.log; exit 1; }
	cat $(@D)/setup_slow.txt $(@D)/hold_fast.txt

.PHONY: hn_slice-floorplan hn_slice-place hn_slice-groute hn_slice-image hn_slice-check hn_slice-early hn_slice-timing
hn_slice-floorplan: $(hn_slice_RESULTS)/2_floorplan.odb
hn_slice-place: $(hn_slice_RESULTS)/3_place.odb
hn_slice-groute: $(hn_slice_RESULTS)/4_groute.odb
hn_slice-image: $(BUILD)/hn_slice/hn_slice_placed.png
hn_slice-timing: $(BUILD)/hn_slice/timing/setup_slow.txt
hn_slice-check: $(hn_slice_RESULTS)/3_place.odb
	ODB=$< $(PNR_RUN) flow/hn_slice/check.tcl
place: hn_slice-place
checks: hn_slice-check

# the top's floorplan and scan check, seen to fail on a top whose south-row
# bank is not mirrored, and on one whose chain 31 leaves out its last flop
fault-check-hn_slice: $(hn_slice_RESULTS)/3_place.odb
	mkdir -p $(BUILD)/hn_slice/faults
	echo 'read_db $$::env(ODB); set inst [[ord::get_db_block] findInst u_bank1]; $$inst setPlacementStatus PLACED; $$inst setOrient R0; $$inst setPlacementStatus LOCKED; write_db $$::env(BAD)' > $(BUILD)/hn_slice/faults/unmirrored.tcl
	ODB=$< BAD=$(BUILD)/hn_slice/faults/unmirrored.odb $(PNR_RUN) $(BUILD)/hn_slice/faults/unmirrored.tcl > $(BUILD)/hn_slice/faults/unmirrored.log 2>&1
	if ODB=$(BUILD)/hn_slice/faults/unmirrored.odb $(PNR_RUN) flow/hn_slice/check.tcl > $(BUILD)/hn_slice/faults/check.log 2>&1; then \
	  echo "fault_check: the check passed an unmirrored south-row bank"; exit 1; fi
	grep -m1 "u_bank1 is R0, not MX" $(BUILD)/hn_slice/faults/check.log > $(BUILD)/hn_slice/faults/check.seen || { echo "fault_check: failed without the orientation fault"; tail -5 $(BUILD)/hn_slice/faults/check.log; exit 1; }
	echo "fault_check: failed as it must: $$(cat $(BUILD)/hn_slice/faults/check.seen)"
	{ echo 'read_db $$::env(ODB); set block [ord::get_db_block]; set net [[$$block findBTerm {scan_out[31]}] getNet]'; \
	  echo 'while 1 { foreach it [$$net getITerms] { if {[$$it isOutputSignal]} { set last [$$it getInst] } }; if {[string match SDFH* [[$$last getMaster] getName]]} break; set net [[$$last findITerm A] getNet] }'; \
	  echo 'set before [[$$last findITerm SI] getNet]; set after [[$$last findITerm QN] getNet]'; \
	  echo 'foreach it [$$after getITerms] { if {[$$it getInst] ne $$last} { $$it connect $$before } }'; \
	  echo 'foreach bt [$$after getBTerms] { $$bt disconnect; $$bt connect $$before }'; \
	  echo 'write_db $$::env(BAD)'; } > $(BUILD)/hn_slice/faults/short_chain.tcl
	ODB=$< BAD=$(BUILD)/hn_slice/faults/short_chain.odb $(PNR_RUN) $(BUILD)/hn_slice/faults/short_chain.tcl > $(BUILD)/hn_slice/faults/short_chain.log 2>&1
	if ODB=$(BUILD)/hn_slice/faults/short_chain.odb $(PNR_RUN) flow/hn_slice/check.tcl > $(BUILD)/hn_slice/faults/chain.log 2>&1; then \
	  echo "fault_check: the check passed a chain that leaves out its last flop"; exit 1; fi
	grep -m1 "scan flops are in no chain" $(BUILD)/hn_slice/faults/chain.log > $(BUILD)/hn_slice/faults/chain.seen || { echo "fault_check: failed without the chain fault"; tail -5 $(BUILD)/hn_slice/faults/chain.log; exit 1; }
	echo "fault_check: failed as it must: $$(cat $(BUILD)/hn_slice/faults/chain.seen)"
.PHONY: fault-check-hn_slice

# the top from detailed placement to GDS, on the partitions' views, with the
# partitions' stages and the top's own tree preparation; the partitions' routed
# GDS are merged into the top's
# The egress FIFO entries each have a clock gate whose flops spread along the
# spine, so their trees run side by side there; they are built without the
# tree's wider spacing rule.
TOP_CLOCK_TREE_ARGS = $(CLOCK_TREE_ARGS) -apply_ndr none
ORFS_TOP_FINISH = $(call ORFS_FINISH,hn_slice,$(hn_slice_WORK)) DESIGN_CONFIG=$(PROJECT_DIR)/flow/hn_slice/stages.mk PARTITION_GDS=$(PROJECT_DIR)/$(BUILD) \
	CTS_ARGS="$(TOP_CLOCK_TREE_ARGS)" POST_DETAIL_ROUTE_TCL=$(PROJECT_DIR)/flow/hn_slice/routed_budgets.tcl

$(BUILD)/hn_slice/cts.hash: $(hn_slice_RESULTS)/3_place.odb $(FINISH_SCRIPTS) $(hn_slice_FINISH)
$(BUILD)/hn_slice/cts.hash: private HASH_WORDS = $(FLOW_DONT_USE) $(TOP_CLOCK_TREE_ARGS)
$(hn_slice_RESULTS)/4_cts.odb: $(BUILD)/hn_slice/cts.hash
	$(ORFS_TOP_FINISH) do-cts

$(BUILD)/hn_slice/grt.hash: $(hn_slice_RESULTS)/4_cts.odb flow/hn_slice/clock_balance.tcl flow/hn_slice/delay_chains.tcl
$(hn_slice_RESULTS)/5_1_grt.odb: $(BUILD)/hn_slice/grt.hash
	$(ORFS_TOP_FINISH) do-5_1_grt

$(BUILD)/hn_slice/route.hash: $(hn_slice_RESULTS)/5_1_grt.odb flow/hn_slice/routed_budgets.tcl flow/hn_slice/routed_clock_levels.tcl flow/hn_slice/delay_chains.tcl
$(hn_slice_RESULTS)/5_route.odb: $(BUILD)/hn_slice/route.hash
	$(ORFS_TOP_FINISH) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

$(BUILD)/hn_slice/final.hash: $(hn_slice_RESULTS)/5_route.odb
$(hn_slice_RESULTS)/6_final.def: $(BUILD)/hn_slice/final.hash
	$(ORFS_TOP_FINISH) do-finish

# the partitions' GDS as the top's merge reads them: the vias and fill that
# each partition's DEF made carry its name, and its library cells are left
# to the library files that the top's merge reads, the cells' files of the
# three Vt flavours
MERGE_LIBRARY := $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
# $(1) the top's flow variant, $(2) partition, $(3) its results
define merge_input
$(BUILD)/hn_slice/merge/$(1)/$(2).gds: $(3)/6_final.gds flow/merge_input.py
	@mkdir -p $$(@D)
	$$(PYTHON_EXE) flow/merge_input.py $$< $(2) $$@ --library $$(MERGE_LIBRARY) --allow-empty fake > $$(@:.gds=.log) 2>&1 \
	  || { cat $$(@:.gds=.log); rm -f $$@; exit 1; }
	@cat $$(@:.gds=.log)
endef
$(foreach level,hn_bank hn_filter,$(eval $(call merge_input,base,$(level),$($(level)_RESULTS))))

$(hn_slice_RESULTS)/6_final.gds: $(hn_slice_RESULTS)/6_final.def $(foreach level,hn_bank hn_filter,$(BUILD)/hn_slice/merge/base/$(level).gds)
	$(ORFS_TOP_FINISH) do-gds

$(BUILD)/hn_slice/hn_slice_routed.png: $(hn_slice_RESULTS)/6_final.def flow/hn_slice/image.tcl
	MACRO_LEFS="$(filter %.lef,$(hn_slice_VIEWS))" DEF=$< IMAGE=$@ FLOW_HOME=$(FLOW_HOME) \
	  QT_QPA_PLATFORM=offscreen openroad -exit -no_init flow/hn_slice/image.tcl > $(@:.png=.log) 2>&1

# the top's bumps as sign-off's power sources, from the floorplan's list
hn_slice-bumps: $(hn_slice_RESULTS)/2_floorplan.odb flow/hn_slice/bump_sources.py
	python3 flow/hn_slice/bump_sources.py $(hn_slice_WORK)/reports/asap7/hn_slice/base/bumps.txt signoff/hn_slice.bumps.toml
.PHONY: hn_slice-bumps

# the whole sign-off of the routed top, after the partitions' own. Sign-off
# reads the partitions' typical views too, which the layout does not.
hn_slice-signoff: $(hn_slice_RESULTS)/6_final.gds $(foreach level,hn_bank hn_filter,$(BUILD)/views/$(level)/$(level)_typical.lib)
	signoff run signoff/hn_slice.toml -j $(THREADS) $(SIGNOFF_RECORD)

.PHONY: hn_slice-cts hn_slice-grt hn_slice-route hn_slice-final hn_slice-gds hn_slice-routed-image hn_slice-signoff
hn_slice-cts: $(hn_slice_RESULTS)/4_cts.odb
hn_slice-grt: $(hn_slice_RESULTS)/5_1_grt.odb
hn_slice-route: $(hn_slice_RESULTS)/5_route.odb
hn_slice-final: $(hn_slice_RESULTS)/6_final.def
hn_slice-gds: $(hn_slice_RESULTS)/6_final.gds
hn_slice-routed-image: $(BUILD)/hn_slice/hn_slice_routed.png
gds: hn_slice-gds

# constraints and taps of the placed top, on the partitions' views
hn_slice-early: $(hn_slice_RESULTS)/3_place.odb
	signoff run signoff/hn_slice.toml -j $(THREADS) --early $(hn_slice_RESULTS)/3_place.def --out $(BUILD)/signoff/early-hn_slice

# the whole sign-off from a clean checkout: every level to GDS and through
# the command, partitions first, then the own checks and simulations, then
# the A1 layouts and the XOR of their base layers with A0's. It
# goes on after a failure and fails at the end. Each level's main figures are
# written to runs/signoff.csv, to be committed; SIGNOFF_RECORD= judges them
# against the file instead.
SIGNOFF_RECORD ?= --record
.PHONY: signoff
signoff:
	status=0; \
	for target in hn_bank-signoff hn_filter-signoff hn_slice-signoff own-checks own-sims \
	  hn_bank-a1-signoff hn_filter-a1-signoff hn_slice-a1-signoff own-checks-a1 xor; do \
	  $(MAKE) $$target || status=1; \
	done; \
	exit $$status

# release: every level of both steppings with the release bars, under which
# nothing may stand open and the figures are judged against runs/signoff.csv,
# then the own checks and simulations and the XOR. Run it from a clean
# checkout with an empty build folder.
.PHONY: release
release:
	status=0; \
	for target in hn_bank-signoff hn_filter-signoff hn_slice-signoff \
	  hn_bank-a1-signoff hn_filter-a1-signoff hn_slice-a1-signoff own-checks own-checks-a1 own-sims xor; do \
	  $(MAKE) $$target SIGNOFF_RECORD=--release || status=1; \
	done; \
	exit $$status

include flow/checks/checks.mk
include tb/checks.mk
include tests/ci.mk
include eco/eco.mk
include tests/proofs.mk
include flow/handoff.mk

.PHONY: clean
clean:
	rm -rf $(addprefix $(BUILD)/,hn_bank hn_filter hn_slice)
