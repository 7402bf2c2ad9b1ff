# A1 stepping: a copy of the sources with both changes, synthesized like A0
A1_PATCHES := eco/bank_reserved_entries.patch eco/filter_update_priority.patch
A1 := $(BUILD)/a1

# the copy is made again only when the content of the sources or the
# patches changes
$(A1)/rtl.hash: $(sort $(wildcard rtl/*.sv)) $(A1_PATCHES)
$(A1)/rtl.sums: $(A1)/rtl.hash
	rm -rf $(A1)/rtl && mkdir -p $(A1)
	cp -r rtl $(A1)/rtl
	for patch in $(A1_PATCHES); do \
	  patch -d $(A1) -p1 --batch --forward --no-backup-if-mismatch --quiet < $$patch || exit 1; \
	done
	cd $(A1) && sha256sum rtl/*.sv > rtl.sums

A1_RTL := $(addprefix $(A1)/,$(sort $(wildcard rtl/*.sv)))
$(A1_RTL): $(A1)/rtl.sums ;

.PHONY: a1-rtl
a1-rtl: $(A1)/rtl.sums

a1_sources = $(patsubst rtl/%,$(A1)/rtl/%,$($(1)_SOURCES))

define a1_synth_level
$(A1)/$(1)/fresh.hash: $(A1_RTL) $(BUILD)/$(1)/synth/$(1).v designs/$(1).json constraints/$(1)/func.sdc tools/synth.tcl tools/synthesis.mk
$(A1)/$(1)/fresh.hash: private HASH_WORDS = $$(SLOW_LIBS) $$($(1)_MACRO_LIBS) $$($(1)_BLACKBOXES) $$(SYNTH_DONT_USE)
$(A1)/$(1)/fresh/$(1).v: $(A1)/$(1)/fresh.hash
	rm -rf $(A1)/$(1)/fresh && mkdir -p $(A1)/$(1)/fresh
	$$(call run_synthesis,$(1),$(A1)/$(1)/fresh,$$(call a1_sources,$(1)),$$($(1)_BLACKBOXES),$$($(1)_MACRO_LIBS),$(BUILD)/$(1)/synth/choices.txt)

# The A1 netlist keeps A0's cells for every point whose logic the changes
# leave alone, so that sign-off compares the A1 layout's A0 cells with
# themselves. A new synthesis of the same logic can take another form,
# which the equivalence check may fail to decide.
$(A1)/$(1)/synth.hash: $(A1)/$(1)/fresh/$(1).v $(BUILD)/$(1)/synth/$(1).v $$($(1)_SOURCES) $(A1_RTL) tools/keep_unchanged.py tools/synthesis.mk
$(A1)/$(1)/synth.hash: private HASH_WORDS = $$(SLOW_LIBS) $$($(1)_MACRO_LIBS)
$(A1)/$(1)/synth/$(1).v: $(A1)/$(1)/synth.hash
	rm -rf $(A1)/$(1)/synth && mkdir -p $(A1)/$(1)/synth
	$$(call run_keep_unchanged,$(1),$(BUILD)/$(1)/synth,$$($(1)_SOURCES),$(A1)/$(1)/fresh,$$(call a1_sources,$(1)),$(A1)/$(1)/synth,$$($(1)_MACRO_LIBS),$$(REAL_BUILD)/a1/$(1)/synth/proof)
.PHONY: a1-$(1)-synth
a1-$(1)-synth: $(A1)/$(1)/synth/$(1).v
a1-synth: a1-$(1)-synth
endef
$(foreach level,hn_bank hn_filter,$(eval $(call a1_synth_level,$(level))))
.PHONY: a1-synth

# A1 layouts: each change is a patch on the routed A0 database of its level,
# mapped onto the spare kit, then the ordinary finish of a FLOW_VARIANT a1
PATCH_CELLS := $(foreach cell,NAND2x1 NOR2x1 INVx2 AOI22x1 XOR2x2 BUFx2,$(cell)_ASAP7_75t_R)
PATCH_SOURCES := rtl/hn_pkg.sv
# The filter's patch takes x2 gates from the clusters laid at its points.
# Each group's settings give its count of want roots and the polarity in
# which the routed A0 group holds the roots and the update wants, as
# eco/filter_update_priority.tcl finds them by query (and checks).
FILTER_PATCH_CELLS := $(foreach cell,NAND2x2 NOR2x2 INVx2 AND2x2 OR2x2 BUFx2,$(cell)_ASAP7_75t_SL)
u_group0_PATCH := ROOTS=4 WANT_LOW=15 UPDATE_LOW=10
u_group1_PATCH := ROOTS=4 WANT_LOW=4 UPDATE_LOW=0
u_group2_PATCH := ROOTS=4 WANT_LOW=10 UPDATE_LOW=2
u_group3_PATCH := ROOTS=5 WANT_LOW=23 UPDATE_LOW=15

# the bank's patch also takes the stronger gates, AOI21 and AOI221 of its clusters
$(A1)/patch/kept.v: PATCH_CELLS += $(foreach cell,NAND2x2 NOR2x2 INVx3 INVx4 AOI21x1 AOI221x1,$(cell)_ASAP7_75t_R)
$(A1)/patch/kept.v: $(PATCH_SOURCES) eco/bank_reserved_entries_delta.sv eco/bank_reserved_entries.sdc tools/patch_synth.tcl tools/synthesis.mk eco/eco.mk
	mkdir -p $(@D)
	$(call run_patch_synthesis,bank_reserved_entries_eco,$(PATCH_SOURCES) eco/bank_reserved_entries_delta.sv,$@,eco/bank_reserved_entries.sdc)

$(A1)/patch/u_group%.v: PATCH_CELLS = $(FILTER_PATCH_CELLS)
$(A1)/patch/u_group%.v: $(PATCH_SOURCES) eco/filter_update_priority_delta.sv eco/filter_update_priority.sdc tools/patch_synth.tcl tools/synthesis.mk eco/eco.mk
	mkdir -p $(@D)
	$(call run_patch_synthesis,filter_update_priority_eco,$(PATCH_SOURCES) eco/filter_update_priority_delta.sv,$@,eco/filter_update_priority.sdc,$(u_group$*_PATCH))
	echo '$(u_group$*_PATCH)' > $(@:.v=.params)

hn_bank_PATCH_NETLISTS := $(A1)/patch/kept.v
hn_filter_PATCH_NETLISTS := $(foreach group,0 1 2 3,$(A1)/patch/u_group$(group).v)
hn_bank_PATCH_SCRIPT := eco/bank_reserved_entries.tcl
hn_filter_PATCH_SCRIPT := eco/filter_update_priority.tcl

define a1_level
$(1)_A1_RESULTS := $$($(1)_WORK)/results/asap7/$(1)/a1
$(BUILD)/$(1)/a1_patch.hash: $$($(1)_RESULTS)/5_route.odb $$($(1)_PATCH_NETLISTS) $$($(1)_PATCH_SCRIPT) eco/patch.tcl
$$($(1)_A1_RESULTS)/5_route.odb: $(BUILD)/$(1)/a1_patch.hash
	mkdir -p $$(@D)
	$$(call ORFS_FINISH,$(1),$$($(1)_WORK)) FLOW_VARIANT=a1 run RUN_LOG_NAME_STEM=5_4_patch \
	  RUN_SCRIPT=$(PROJECT_DIR)/$$($(1)_PATCH_SCRIPT) PATCH_DIR=$(PROJECT_DIR)/$(A1)/patch \
	  PATCH_ROUTE_ARGS="-droute_end_iter 64 -verbose 1 -output_drc $$($(1)_WORK)/reports/asap7/$(1)/a1/5_route_drc.rpt" \
	  > $(BUILD)/$(1)/a1_patch.log 2>&1 || { tail -30 $(BUILD)/$(1)/a1_patch.log; exit 1; }
	grep '^patch:' $(BUILD)/$(1)/a1_patch.log
	test -f $$@

$$($(1)_A1_RESULTS)/6_final.def: $$($(1)_A1_RESULTS)/5_route.odb
	$$(call ORFS_FINISH,$(1),$$($(1)_WORK)) FLOW_VARIANT=a1 do-finish

$$($(1)_A1_RESULTS)/6_final.gds: $$($(1)_A1_RESULTS)/6_final.def
	$$(call ORFS_FINISH,$(1),$$($(1)_WORK)) FLOW_VARIANT=a1 do-gds

.PHONY: $(1)-a1
$(1)-a1: $$($(1)_A1_RESULTS)/6_final.gds
a1: $(1)-a1
endef
$(foreach level,hn_bank hn_filter,$(eval $(call a1_level,$(level))))
.PHONY: a1

# The A1 layouts' netlists proved equal to the A1 sources, scan_en held low,
# from a state after reset, in which the checker pairs the spare flip-flops
# that hold the A1 registers with the sources' registers.
define a1_equivalence
$(BUILD)/$(1)/a1_netlist.v: $$($(1)_A1_RESULTS)/6_final.def flow/write_netlist.tcl
	ODB=$$($(1)_A1_RESULTS)/6_final.odb NETLIST=$$@ SCAN_OUT_REMOVED=1 $$(PNR_RUN) flow/write_netlist.tcl > $$(@:.v=.log) 2>&1 || { tail -5 $$(@:.v=.log); exit 1; }

.PHONY: $(1)-a1-eqcheck
$(1)-a1-eqcheck: $(BUILD)/$(1)/a1_netlist.v $(A1)/$(1)/synth/$(1).v
	$$(call run_eqcheck,$(1),$$<,$$(call a1_sources,$(1)),$$(REAL_BUILD)/$(1)/a1_eqcheck,$$($(1)_MACRO_LIBS),$(A1)/$(1)/synth/stages,rst_n)
a1-eqcheck: $(1)-a1-eqcheck
endef
$(foreach level,hn_bank hn_filter,$(eval $(call a1_equivalence,$(level))))
.PHONY: a1-eqcheck

# the whole sign-off of each A1 layout, against the same limits as A0
define a1_signoff
.PHONY: $(1)-a1-signoff
$(1)-a1-signoff: $$($(1)_A1_RESULTS)/6_final.gds $(A1)/$(1)/synth/$(1).v
	signoff run signoff/$(1).toml -D stepping=a1 -j $$(THREADS) $$(SIGNOFF_RECORD)
endef
$(foreach level,hn_bank hn_filter,$(eval $(call a1_signoff,$(level))))

# the A1 partitions' views, as A0's are written
$(foreach level,hn_bank hn_filter,$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_corner,$(level),$(corner),$($(level)_A1_RESULTS),6_final,views-a1))))
A1_VIEWS := $(foreach level,hn_bank hn_filter,$(foreach corner,$(VIEW_CORNERS),$(BUILD)/views-a1/$(level)/$(level)_$(corner).lib))

# The A1 top is the A0 top's layout with the A1 partitions merged into its
# GDS: the top has no change of its own.
hn_slice_A1_RESULTS := $(hn_slice_WORK)/results/asap7/hn_slice/a1
$(hn_slice_A1_RESULTS)/6_final.def: $(hn_slice_RESULTS)/6_final.def
	mkdir -p $(@D)
	for file in 6_final.def 6_final.odb 6_final.v 6_final.spef 6_final.sdc; do cp $(hn_slice_RESULTS)/$$file $(@D)/$$file; done

$(foreach level,hn_bank hn_filter,$(eval $(call merge_input,a1,$(level),$($(level)_A1_RESULTS))))
$(hn_slice_A1_RESULTS)/6_final.gds: $(hn_slice_A1_RESULTS)/6_final.def $(foreach level,hn_bank hn_filter,$(BUILD)/hn_slice/merge/a1/$(level).gds)
	mkdir -p $(hn_slice_WORK)/logs/asap7/hn_slice/a1
	$(ORFS_TOP_FINISH) FLOW_VARIANT=a1 ADDITIONAL_GDS="$(foreach level,hn_bank hn_filter,$(PROJECT_DIR)/$(BUILD)/hn_slice/merge/a1/$(level).gds)" do-gds

.PHONY: hn_slice-a1 hn_slice-a1-signoff
hn_slice-a1: $(hn_slice_A1_RESULTS)/6_final.gds $(A1_VIEWS)
a1: hn_slice-a1
hn_slice-a1-signoff: hn_slice-a1
	signoff run signoff/hn_slice.toml -D stepping=a1 -D views=a1 -j $(THREADS) $(SIGNOFF_RECORD)
