# own checks on the final layouts
CHECKS := $(BUILD)/checks
OWN_STAGE ?= 6_final

# Each check writes one line, 'KEY pass: ...' or 'KEY fail: ...', to
# $(CHECKS)/KEY.txt, and fails unless it passes. A check that ends without
# its line, or with an error after it, fails with the last line of its log.
# $(1) key, $(2) command of the check
define own_check
	@mkdir -p $(CHECKS)
	@rm -f $(CHECKS)/$(1).txt
	@{ $(2); } > $(CHECKS)/$(1).log 2>&1; status=$$?; \
	  line=$$(grep -E '^$(1) (pass|fail): ' $(CHECKS)/$(1).log | tail -1); \
	  [ -n "$$line" ] || line="$(1) fail: no result (exit $$status): $$(tail -1 $(CHECKS)/$(1).log)"; \
	  [ $$status -eq 0 ] || [ "$${line#$(1) pass: }" = "$$line" ] || line="$(1) fail: exit $$status after its pass line"; \
	  echo "$$line" | tee $(CHECKS)/$(1).txt; \
	  [ $$status -eq 0 ] && [ "$${line#$(1) pass: }" != "$$line" ]
endef

# $(1) fault, $(2) command of the check on the bad input, $(3) message that must appear
define own_fault
	@if $(2) > $(CHECKS)/faults/$(1).log 2>&1; then echo "fault_check: $(1) passed a bad input"; exit 1; fi
	@grep -m1 -E '$(3)' $(CHECKS)/faults/$(1).log > $(CHECKS)/faults/$(1).seen \
	  || { echo "fault_check: $(1) failed without the fault"; tail -5 $(CHECKS)/faults/$(1).log; exit 1; }
	@echo "fault_check: failed as it must: $$(cat $(CHECKS)/faults/$(1).seen)"
endef

# flat timing: the top's final netlist and parasitics with each partition's
# in its instances, in one session for each corner
OWN_TOP_NETLIST ?= $(hn_slice_RESULTS)/6_final.v
OWN_TOP_SPEF ?= $(hn_slice_RESULTS)/6_final.spef
OWN_NETLISTS = $(hn_bank_RESULTS)/6_final.v $(hn_filter_RESULTS)/6_final.v $(OWN_TOP_NETLIST)
OWN_PARTITION_SPEFS = $(foreach bank,0 1 2 3,u_bank$(bank) $(hn_bank_RESULTS)/6_final.spef) u_filter $(hn_filter_RESULTS)/6_final.spef

# $(1) corner, $(2) output stem, $(3) the top's parasitics
define flat_session
	TIMING_CORNER=$(1) TIMING_OUT=$(2) TIMING_LIBS="$(VIEW_LIBS_$(1)) $(BANK_MACRO_LIBS) $(FILTER_MACRO_LIBS)" \
	  TIMING_NETLISTS="$(OWN_NETLISTS)" TIMING_TOP_SPEF="$(3)" TIMING_PARTITION_SPEFS="$(OWN_PARTITION_SPEFS)" \
	  LEVEL_SDC=constraints/hn_slice/func.sdc $(PNR_RUN) flow/checks/final_timing.tcl > $(2).log 2>&1 \
	  || { rm -f $(2).txt; tail -5 $(2).log; exit 1; }
endef

$(CHECKS)/timing/%.txt: $(OWN_NETLISTS) $(OWN_TOP_SPEF) $(hn_bank_RESULTS)/6_final.spef $(hn_filter_RESULTS)/6_final.spef \
    constraints/hn_slice/func.sdc flow/checks/final_timing.tcl
	@mkdir -p $(@D)
	$(call flat_session,$*,$(@:.txt=),$(OWN_TOP_SPEF))

.PHONY: check-flat_timing check-clock_levels
check-flat_timing:
	$(call own_check,flat_timing,$(MAKE) --no-print-directory $(CHECKS)/timing/slow.txt $(CHECKS)/timing/fast.txt \
	  && python3 flow/checks/final_timing.py flat_timing $(CHECKS)/timing)
check-clock_levels:
	$(call own_check,clock_levels,$(MAKE) --no-print-directory $(CHECKS)/timing/slow.txt $(CHECKS)/timing/fast.txt \
	  && python3 flow/checks/final_timing.py clock_levels $(CHECKS)/timing)

# layout checks on each level's final database
define layout_check
.PHONY: check-$(1)-$(2)
check-$(1)-$(2):
	$$(call own_check,$(1).$(2),LEVEL=$(2) ODB=$$($(2)_RESULTS)/$$(OWN_STAGE).odb $$(PNR_RUN) flow/checks/final_$(1).tcl)
OWN_CHECKS += $(1).$(2)
endef
OWN_CHECKS := flat_timing clock_levels
$(foreach level,hn_bank hn_filter,$(eval $(call layout_check,utilization,$(level))))
$(eval $(call layout_check,channels,hn_slice))
$(foreach check,slvt spares,$(foreach level,hn_bank hn_filter hn_slice,$(eval $(call layout_check,$(check),$(level)))))

# M1-M3 spacing of each level's final GDS, on the whole die: no two edges
# closer than 18 nm (metal_gaps), and the tip spacings S.2-S.5 (tip_gaps)
OWN_GDS_hn_bank ?= $(hn_bank_RESULTS)/6_final.gds
OWN_GDS_hn_filter ?= $(hn_filter_RESULTS)/6_final.gds
OWN_GDS_hn_slice ?= $(hn_slice_RESULTS)/6_final.gds
# $(1) check, $(2) its rules, $(3) level
define gap_check
.PHONY: check-$(1)-$(3)
check-$(1)-$(3):
	$$(call own_check,$(1).$(3),$$(PYTHON_EXE) flow/checks/metal_gaps.py $$(OWN_GDS_$(3)) $(3) $(1).$(3) --rules $(2) \
	  --threads $$(THREADS) --places $$(CHECKS)/$(1).$(3).places)
OWN_GDS_CHECKS += $(1).$(3)
endef
OWN_GDS_CHECKS :=
$(foreach level,hn_bank hn_filter hn_slice,$(eval $(call gap_check,metal_gaps,floor,$(level))))
$(foreach level,hn_bank hn_filter hn_slice,$(eval $(call gap_check,tip_gaps,tips,$(level))))
OWN_CHECKS += $(OWN_GDS_CHECKS)

# the static drop of the top and of its worst partition on each rail, from
# each level's whole sign-off run
OWN_SIGNOFF_TOP ?= $(BUILD)/signoff/hn_slice-a0
OWN_SIGNOFF_PARTITIONS ?= $(BUILD)/signoff/hn_bank-a0 $(BUILD)/signoff/hn_filter-a0

.PHONY: check-ir_split
check-ir_split:
	$(call own_check,ir_split,python3 flow/checks/final_ir_split.py $(OWN_SIGNOFF_TOP) $(OWN_SIGNOFF_PARTITIONS))
OWN_CHECKS += ir_split

# all checks, past any failure; a failing check whose key is a row without
# a colon in signoff/pending is a listed miss, and a passing one is a stale row
.PHONY: own-checks
own-checks:
	@rm -f $(foreach key,$(OWN_CHECKS),$(CHECKS)/$(key).txt)
	-@$(MAKE) --no-print-directory -k $(foreach key,$(OWN_CHECKS),check-$(subst .,-,$(key)))
	@python3 flow/checks/final_summary.py $(CHECKS) signoff/pending $(OWN_CHECKS)

# each check seen to fail once on a bad input made from the real one
.PHONY: fault-flat_timing fault-clock_levels fault-utilization fault-channels fault-slvt fault-spares fault-ir_split fault-metal_gaps

# the top's wires at twice their capacitance, at the slow corner
fault-flat_timing: $(CHECKS)/timing/fast.txt
	@mkdir -p $(CHECKS)/faults/heavy
	python3 flow/checks/final_faults.py scale $(OWN_TOP_SPEF) $(CHECKS)/faults/heavy/hn_slice.spef 2
	$(call flat_session,slow,$(CHECKS)/faults/heavy/slow,$(CHECKS)/faults/heavy/hn_slice.spef)
	cp $< $(<:.txt=_crossing.tsv) $(CHECKS)/faults/heavy/
	$(call own_fault,flat_timing,python3 flow/checks/final_timing.py flat_timing $(CHECKS)/faults/heavy,flat_timing fail: setup -)

# the top's clock net into the filter at three hundred times its capacitance
fault-clock_levels: $(CHECKS)/timing/fast.txt
	@mkdir -p $(CHECKS)/faults/late_filter
	python3 flow/checks/final_faults.py scale_clock $(OWN_TOP_NETLIST) u_filter $(OWN_TOP_SPEF) $(CHECKS)/faults/late_filter/hn_slice.spef 300
	$(call flat_session,slow,$(CHECKS)/faults/late_filter/slow,$(CHECKS)/faults/late_filter/hn_slice.spef)
	cp $< $(<:.txt=_crossing.tsv) $(CHECKS)/faults/late_filter/
	$(call own_fault,clock_levels,python3 flow/checks/final_timing.py clock_levels $(CHECKS)/faults/late_filter,insertion of .*u_filter)

# $(1) fault, $(2) level, $(3) message
define odb_fault
fault-$(1):
	@mkdir -p $(CHECKS)/faults
	FAULT=$(1) ODB=$$($(2)_RESULTS)/$$(OWN_STAGE).odb BAD=$(CHECKS)/faults/$(1)_$(2).odb \
	  $$(PNR_RUN) flow/checks/final_faults.tcl > $(CHECKS)/faults/$(1)_$(2).log 2>&1 || { tail -5 $(CHECKS)/faults/$(1)_$(2).log; exit 1; }
	$$(call own_fault,$(1),LEVEL=$(2) ODB=$(CHECKS)/faults/$(1)_$(2).odb $$(PNR_RUN) flow/checks/final_$(1).tcl,$(3))
endef
$(eval $(call odb_fault,utilization,hn_filter,utilization.hn_filter fail: ))
$(eval $(call odb_fault,channels,hn_slice,u_bank0 to u_bank2 is 14\.[0-9]+ um))
$(eval $(call odb_fault,slvt,hn_bank,slvt.hn_bank fail: ))
$(eval $(call odb_fault,spares,hn_bank,cells over 20 um from a spare flop))

# the top's drop on VDD three points higher, in a copy of its run's report
fault-ir_split:
	python3 flow/checks/final_faults.py drop $(OWN_SIGNOFF_TOP) $(CHECKS)/faults/ir_top VDD 3
	$(call own_fault,ir_split,python3 flow/checks/final_ir_split.py $(CHECKS)/faults/ir_top $(OWN_SIGNOFF_PARTITIONS),ir_split fail: VDD drop)

# the filter's GDS with the M3 of its VIA23_1_2_36_36 vias 90 nm wide, as
# the top's vias of that name draw it
fault-metal_gaps:
	@mkdir -p $(CHECKS)/faults
	$(PYTHON_EXE) flow/checks/final_faults.py widen $(OWN_GDS_hn_filter) $(CHECKS)/faults/metal_gaps_hn_filter.gds \
	  VIA_VIA23_1_2_36_36 30 0.018
	$(call own_fault,metal_gaps,$(PYTHON_EXE) flow/checks/metal_gaps.py $(CHECKS)/faults/metal_gaps_hn_filter.gds hn_filter \
	  metal_gaps.hn_filter --rules floor --threads $(THREADS),metal_gaps.hn_filter fail: [0-9]+ gaps .*M3 [0-9]+ \(narrowest 3\.0 nm\))

# A1: the flat timing on the A1 partitions' netlists and parasitics, the
# drop split from the whole A1 runs, and the spacing of the A1 GDS of every
# level. The top's own layout is A0's, so its database checks above hold for
# both steppings.
OWN_A1_CHECKS := flat_timing clock_levels ir_split $(OWN_GDS_CHECKS)

.PHONY: own-checks-a1
own-checks-a1:
	@$(MAKE) --no-print-directory own-checks CHECKS=$(BUILD)/checks-a1 OWN_CHECKS="$(OWN_A1_CHECKS)" \
	  OWN_NETLISTS="$(hn_bank_A1_RESULTS)/6_final.v $(hn_filter_A1_RESULTS)/6_final.v $(OWN_TOP_NETLIST)" \
	  OWN_PARTITION_SPEFS="$(foreach bank,0 1 2 3,u_bank$(bank) $(hn_bank_A1_RESULTS)/6_final.spef) u_filter $(hn_filter_A1_RESULTS)/6_final.spef" \
	  OWN_SIGNOFF_TOP=$(BUILD)/signoff/hn_slice-a1 OWN_SIGNOFF_PARTITIONS="$(BUILD)/signoff/hn_bank-a1 $(BUILD)/signoff/hn_filter-a1" \
	  $(foreach level,hn_bank hn_filter hn_slice,OWN_GDS_$(level)=$($(level)_A1_RESULTS)/6_final.gds)
