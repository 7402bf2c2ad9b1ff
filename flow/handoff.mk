# The routed databases are read here but are no prerequisites, so that no
# target below can start a stage upstream. A missing one stops the target
# with its name.
PYTHON_EXE ?= python3
LAYOUT_THREADS ?= 4
HANDOFF_LEVELS := hn_bank hn_filter hn_slice
stepping_results = $(BUILD)/$(2)/orfs/results/asap7/$(2)/$(if $(filter a0,$(1)),base,a1)
missing_files = $(filter-out $(wildcard $(1)),$(1))

# $(1) target, $(2) files it reads, $(3) what makes them
define require_files
	$(if $(call missing_files,$(2)),@echo "$(1): missing $(call missing_files,$(2)); $(3) makes it"; exit 1)
endef

# base layers: every layer below M1 of the A1 GDS equal to A0's
XOR := $(BUILD)/xor
XOR_SCRIPT := flow/checks/xor_base_layers.py
XOR_ARGS = --lyp $(PLATFORM_DIR)/KLayout/asap7.lyp --threads $(LAYOUT_THREADS)

# $(1) first GDS, $(2) second GDS, $(3) top cell, $(4) report
define xor_run
	@mkdir -p $(dir $(4))
	@$(PYTHON_EXE) $(XOR_SCRIPT) $(1) $(2) $(3) $(XOR_ARGS) > $(4) 2>&1; status=$$?; cat $(4); exit $$status
endef

define xor_level
.PHONY: xor-$(1)
xor-$(1):
	$$(call require_files,xor-$(1),$(call stepping_results,a0,$(1))/6_final.gds $(call stepping_results,a1,$(1))/6_final.gds,make $(1)-a1)
	$$(call xor_run,$(call stepping_results,a0,$(1))/6_final.gds,$(call stepping_results,a1,$(1))/6_final.gds,$(1),$(XOR)/$(1)/xor.txt)
xor: xor-$(1)
endef
$(foreach level,$(HANDOFF_LEVELS),$(eval $(call xor_level,$(level))))
.PHONY: xor

# the XOR seen to fail on a copy of the A0 bank with one flip-flop moved by
# one site
XOR_FAULT := $(XOR)/fault
BANK_SITE = $(shell awk '/^SITE asap7sc7p5t/ {site = 1} site && /SIZE/ {print $$2; exit}' $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef)

.PHONY: fault-xor
fault-xor:
	$(call require_files,fault-xor,$(hn_bank_RESULTS)/6_final.gds,make hn_bank-gds)
	mkdir -p $(XOR_FAULT)
	{ echo 'import sys, klayout.db as db'; \
	  echo 'layout = db.Layout(); layout.read(sys.argv[1])'; \
	  echo 'inst = next(inst for inst in layout.cell("hn_bank").each_inst() if inst.cell.name.startswith("SDFH"))'; \
	  echo 'print(f"moved {inst.cell.name} at {inst.dcplx_trans.disp} by {sys.argv[2]} um")'; \
	  echo 'inst.transform(db.DTrans(float(sys.argv[2]), 0.0))'; \
	  echo 'layout.write(sys.argv[3])'; } > $(XOR_FAULT)/move.py
	$(PYTHON_EXE) $(XOR_FAULT)/move.py $(hn_bank_RESULTS)/6_final.gds $(BANK_SITE) $(XOR_FAULT)/moved.gds
	if $(PYTHON_EXE) $(XOR_SCRIPT) $(hn_bank_RESULTS)/6_final.gds $(XOR_FAULT)/moved.gds hn_bank $(XOR_ARGS) > $(XOR_FAULT)/xor.txt 2>&1; then \
	  echo "fault_xor: the XOR passed a moved flip-flop"; exit 1; fi
	grep -m1 "base layers differ" $(XOR_FAULT)/xor.txt > $(XOR_FAULT)/xor.seen || { echo "fault_xor: failed without a difference"; tail -5 $(XOR_FAULT)/xor.txt; exit 1; }
	echo "fault_xor: failed as it must: $$(cat $(XOR_FAULT)/xor.seen)"

# hand-off of each stepping, with each corner's views in a session of its
# own. A1 keeps the top's database, so the A1 top is timed on A0's with A1's
# parasitics and partition views.
HANDOFF := $(BUILD)/handoff
handoff_odb = $(if $(filter a1-hn_slice,$(1)-$(2)),$(call stepping_results,a0,$(2)),$(call stepping_results,$(1),$(2)))/6_final.odb
handoff_inputs = $(addprefix $(call stepping_results,$(1),$(2))/6_final.,gds v spef) $(call handoff_odb,$(1),$(2))
handoff_partition_libs = $(if $(filter hn_slice,$(2)),$(foreach level,hn_bank hn_filter,$(HANDOFF)/$(1)/$(level)/$(level)_$(3).lib))
handoff_files = $(2).gds $(2).lef $(foreach corner,$(VIEW_CORNERS),$(2)_$(corner).lib) $(2).v $(2).spef $(2)_func.sdc $(2)_shift.sdc

# $(1) stepping, $(2) level, $(3) corner
define handoff_corner
.PHONY: handoff-$(1)-$(2)-$(3)
handoff-$(1)-$(2)-$(3): $(if $(filter hn_slice,$(2)),handoff-$(1)-hn_bank handoff-$(1)-hn_filter)
	$$(call require_files,handoff-$(1)-$(2),$(call handoff_inputs,$(1),$(2)),make $(2)-$(if $(filter a0,$(1)),gds,a1))
	mkdir -p $(HANDOFF)/work/$(1)/$(2)
	LEVEL=$(2) VIEW_CORNER=$(3) VIEW_DIR=$(HANDOFF)/work/$(1)/$(2) ODB=$(call handoff_odb,$(1),$(2)) LEVEL_SDC=constraints/$(2)/func.sdc \
	  $(if $(filter hn_slice,$(2)),,SCAN_EN_FREE=1) VIEW_SPEF=$(call stepping_results,$(1),$(2))/6_final.spef PLATFORM_DIR=$(PLATFORM_DIR) \
	  VIEW_LIBS="$$(VIEW_LIBS_$(3)) $$($(2)_MACRO_LIBS) $(call handoff_partition_libs,$(1),$(2),$(3))" \
	  $(if $(filter slow,$(3)),VIEW_LEF=$(HANDOFF)/work/$(1)/$(2)/$(2).lef) \
	  $$(PNR_RUN) -threads $$(LAYOUT_THREADS) flow/views/partition_views.tcl > $(HANDOFF)/work/$(1)/$(2)/$(3).log 2>&1 \
	  || { tail -20 $(HANDOFF)/work/$(1)/$(2)/$(3).log; exit 1; }
endef

# $(1) stepping, $(2) level
define handoff_level
$(foreach corner,$(VIEW_CORNERS),$(eval $(call handoff_corner,$(1),$(2),$(corner))))
.PHONY: handoff-$(1)-$(2)
handoff-$(1)-$(2): $(foreach corner,$(VIEW_CORNERS),handoff-$(1)-$(2)-$(corner))
	rm -rf $(HANDOFF)/$(1)/$(2) && mkdir -p $(HANDOFF)/$(1)/$(2)
	cp $(call stepping_results,$(1),$(2))/6_final.gds $(HANDOFF)/$(1)/$(2)/$(2).gds
	cp $(call stepping_results,$(1),$(2))/6_final.v $(HANDOFF)/$(1)/$(2)/$(2).v
	cp $(call stepping_results,$(1),$(2))/6_final.spef $(HANDOFF)/$(1)/$(2)/$(2).spef
	cp $(HANDOFF)/work/$(1)/$(2)/$(2).lef $(foreach corner,$(VIEW_CORNERS),$(HANDOFF)/work/$(1)/$(2)/$(2)_$(corner).lib) $(HANDOFF)/$(1)/$(2)/
	cp constraints/$(2)/func.sdc $(HANDOFF)/$(1)/$(2)/$(2)_func.sdc
	cp constraints/$(2)/shift.sdc $(HANDOFF)/$(1)/$(2)/$(2)_shift.sdc
	cd $(HANDOFF)/$(1)/$(2) && sha256sum $(call handoff_files,$(1),$(2)) > manifest.txt
handoff-$(1): handoff-$(1)-$(2)
endef
$(foreach stepping,a0 a1,$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_level,$(stepping),$(level)))))

# the A1 changes as patches to the frozen sources, and the scripts that
# apply them to the routed databases
HANDOFF_ECO_FILES = $(A1_PATCHES) $(wildcard eco/*.tcl eco/*.sv eco/*.sdc)
.PHONY: handoff-a1-eco
handoff-a1-eco:
	rm -rf $(HANDOFF)/a1/eco && mkdir -p $(HANDOFF)/a1/eco
	cp $(HANDOFF_ECO_FILES) $(HANDOFF)/a1/eco/
	cd $(HANDOFF)/a1/eco && sha256sum $(notdir $(HANDOFF_ECO_FILES)) > manifest.txt
handoff-a1: handoff-a1-eco

.PHONY: handoff handoff-a0 handoff-a1
handoff: handoff-a0 handoff-a1
