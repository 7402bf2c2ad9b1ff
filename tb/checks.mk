# own simulations beside the bench
OWN_SIMS := $(BUILD)/own_sims
OWN_SIM_KEYS := scan_shift.hn_bank scan_shift.hn_filter scan_shift.hn_slice reset_x.rtl reset_x.netlist latency
OWN_SIMS_STAGE ?= 6_final
SIM_CELLS := $(OWN_SIMS)/cells.v
SIM_MACROS := tb/macros/fakeram_256x128.v tb/macros/fakeregfile_64x64.v
LATENCY_LIMIT := 16
OWN_SIMS_PENDING ?= signoff/pending
hn_slice_PARTITIONS := hn_bank hn_filter

design_field = $(shell python3 -c 'import functools, json, sys; value = functools.reduce(lambda value, key: value[int(key)] if isinstance(value, list) else value[key], sys.argv[2:], json.load(open(sys.argv[1]))); print(" ".join(value) if isinstance(value, list) else value)' designs/$(1).json $(2))
stitch_report = $(BUILD)/$(1)/orfs/reports/asap7/$(1)/base/scan_chains.txt

# netlists at OWN_SIMS_STAGE: the final one as the flow wrote it, an earlier
# one written from its database. Neither is a prerequisite, so that a check
# never starts the flow.
sim_netlist = $(if $(filter 6_final,$(OWN_SIMS_STAGE)),$($(1)_RESULTS)/6_final.v,$(OWN_SIMS)/netlists/$(1)_$(OWN_SIMS_STAGE).v)
netlist_ready = $(if $(filter 6_final,$(OWN_SIMS_STAGE)),\
  test -f $(call sim_netlist,$(1)) || { echo "$(1): no final netlist $(call sim_netlist,$(1))"; exit 1; },\
  ODB=$($(1)_RESULTS)/$(OWN_SIMS_STAGE).odb NETLIST=$(call sim_netlist,$(1)) $(PNR_RUN) flow/write_netlist.tcl > $(basename $(call sim_netlist,$(1))).log 2>&1 \
  || { echo "$(1): no netlist from $($(1)_RESULTS)/$(OWN_SIMS_STAGE).odb"; tail -3 $(basename $(call sim_netlist,$(1))).log; exit 1; })

define sim_netlists
	@mkdir -p $(OWN_SIMS)/netlists
	@$(foreach level,$(1),$(call netlist_ready,$(level));) true
endef

# --netlist and --report options of the chain script, the level first
chain_options = $(foreach level,$(1) $($(1)_PARTITIONS),--report=$(level)=$(call stitch_report,$(level))) \
  $(join $(foreach level,$(1) $($(1)_PARTITIONS),--netlist=$(level)=),$(2))

# kit models for every Vt, flops with a 10 ps clock-to-output delay
$(SIM_CELLS): tb/scan/cell_models.py
	@mkdir -p $(@D)
	python3 tb/scan/cell_models.py --kit $(PLATFORM_DIR)/verilog/stdcell --clock-to-q-ps 10 $@

# scan shift of level $(1) on the netlists $(2), the level's first, into $(3)
define scan_shift
	@mkdir -p $(3)
	python3 tb/scan/chains.py $(call chain_options,$(1),$(2)) $(3)/chains.txt
	@status=0; $(call run_sim,$(1)_scan_tb,$(SIM_CELLS) rtl/hn_pkg.sv $(2) $(SIM_MACROS) tb/scan/scan_shift.sv tb/scan/$(1)_scan_tb.sv,+chains=$(3)/chains.txt,$(3)/sim.log) || status=$$?; \
	  grep -E '^scan chain|SCAN (PASS|FAIL)' $(3)/sim.log || tail -5 $(3)/sim.log; \
	  [ $$status -eq 0 ] && grep -q '^SCAN PASS' $(3)/sim.log
endef

define scan_check
.PHONY: check-scan_shift.$(1)
check-scan_shift.$(1): $(SIM_CELLS)
	$$(call sim_netlists,$(1) $$($(1)_PARTITIONS))
	$$(call scan_shift,$(1),$$(foreach level,$(1) $$($(1)_PARTITIONS),$$(call sim_netlist,$$(level))),$(OWN_SIMS)/scan/$(1))
endef
$(foreach level,hn_bank hn_filter hn_slice,$(eval $(call scan_check,$(level))))

# the slice from X: both resets held with idle inputs and running clocks, on
# the files $(1) into $(2); a second run with the clock gate model $(3), which
# keeps a clock off while its gate's enable is not 1, stands for every
# functional enable low in reset
define reset_x
	@mkdir -p $(2); failed=0; \
	for run in kit_gates $(if $(3),gates_off); do \
	  status=0; \
	  $(call run_sim,hn_slice_reset_tb,$$([ $$run = kit_gates ] && echo $(SIM_CELLS) || echo $(3)) $(1) $(SIM_MACROS) tb/reset/hn_slice_reset_tb.sv,,$(2)/$$run.log) || status=$$?; \
	  echo "$$run:"; grep -E '^reset|RESET (PASS|FAIL)' $(2)/$$run.log || tail -5 $(2)/$$run.log; \
	  [ $$status -eq 0 ] && grep -q '^RESET PASS' $(2)/$$run.log || failed=1; \
	done; \
	[ $$failed -eq 0 ]
endef

.PHONY: check-reset_x.rtl check-reset_x.netlist
check-reset_x.rtl: $(SIM_CELLS)
	$(call reset_x,$(hn_slice_SOURCES),$(OWN_SIMS)/reset/rtl,tb/reset/clock_gate_off.v)

check-reset_x.netlist: $(SIM_CELLS)
	$(call sim_netlists,hn_slice hn_bank hn_filter)
	$(call reset_x,rtl/hn_pkg.sv $(foreach level,hn_slice hn_bank hn_filter,$(call sim_netlist,$(level))),$(OWN_SIMS)/reset/netlist)

# the bench's latency run on the RTL, judged by its figure against the
# specification's bound
judge_latency = awk '/^FIGURE latency_cycles_max / { count++; value = $$3 } \
  END { if (count != 1 || value !~ /^[0-9]+$$/) { print "latency: no single figure latency_cycles_max in $(1)"; exit 1 } \
        print "latency: " value " cycles from capture to the first snoop or memory read, limit $(LATENCY_LIMIT)"; \
        if (value + 0 > $(LATENCY_LIMIT)) exit 1 }' $(1)

.PHONY: check-latency
check-latency: $(SIM_CELLS)
	@mkdir -p $(OWN_SIMS)/latency
	@status=0; $(call run_sim,$(call design_field,hn_slice,bench top),$(SIM_CELLS) $(hn_slice_SOURCES) $(SIM_MACROS) $(call design_field,hn_slice,bench files),\
	  +test=latency +period_ns=$(call design_field,hn_slice,clocks 0 period_ns),$(OWN_SIMS)/latency/bench.log) || status=$$?; \
	  grep -E '^bench: bank|BENCH (PASS|FAIL)' $(OWN_SIMS)/latency/bench.log; \
	  $(call judge_latency,$(OWN_SIMS)/latency/bench.log) && [ $$status -eq 0 ] && grep -q '^BENCH PASS' $(OWN_SIMS)/latency/bench.log

# every check above, each to the end whatever the others gave. A failing
# check that signoff/pending lists is a listed miss; a passing one that it
# still lists is a stale row, and fails.
.PHONY: own-sims
own-sims: $(SIM_CELLS)
	@mkdir -p $(OWN_SIMS)/logs
	@passed=0; failed=0; listed=0; \
	for key in $(OWN_SIM_KEYS); do \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory check-$$key > $(OWN_SIMS)/logs/$$key.log 2>&1; then verdict=pass; else verdict=fail; fi; \
	  seconds=$$(( $$(date +%s) - start )); \
	  reason=$$(awk -v key=$$key '$$1 == key { $$1 = ""; sub(/^ +/, ""); print }' $(OWN_SIMS_PENDING)); \
	  if [ $$verdict = pass ] && [ -z "$$reason" ]; then \
	    passed=$$((passed + 1)); echo "PASS   $$key ($$seconds s)"; \
	  elif [ $$verdict = pass ]; then \
	    failed=$$((failed + 1)); echo "STALE  $$key ($$seconds s) passes, but $(OWN_SIMS_PENDING) still lists it"; \
	  elif [ -n "$$reason" ]; then \
	    listed=$$((listed + 1)); echo "MISS   $$key ($$seconds s), listed: $$reason"; \
	  else \
	    failed=$$((failed + 1)); echo "FAIL   $$key ($$seconds s), log $(OWN_SIMS)/logs/$$key.log"; \
	    tail -n 12 $(OWN_SIMS)/logs/$$key.log | sed 's/^/       /'; \
	  fi; \
	done; \
	echo "own sims: $$passed passed, $$failed failed, $$listed listed misses"; \
	[ $$failed -eq 0 ]

# each check on a bad input, which it must fail; the run goes through a
# make of its own, whose failure is the expected outcome
FAULT_SIMS := $(OWN_SIMS)/faults

# $(1) fault, $(2) make target, $(3) message that must appear in its log
define expect_sim_failure
	if $(MAKE) --no-print-directory $(2) > $(FAULT_SIMS)/$(1).log 2>&1; then echo "$(1): passed a bad input"; exit 1; fi
	grep -m1 "$(3)" $(FAULT_SIMS)/$(1).log > $(FAULT_SIMS)/$(1).seen || { echo "$(1): failed without '$(3)'"; tail -5 $(FAULT_SIMS)/$(1).log; exit 1; }
	echo "$(1): failed as it must: $$(cat $(FAULT_SIMS)/$(1).seen)"
endef

.PHONY: own-sim-faults fault-scan_shift fault-reset_x.rtl fault-reset_x.netlist fault-latency
.PHONY: fault-scan_shift-run fault-reset_x.rtl-run fault-reset_x.netlist-run fault-latency-judge
own-sim-faults: fault-scan_shift fault-reset_x.rtl fault-reset_x.netlist fault-latency

# a bank netlist whose chain leaves out one flop
fault-scan_shift: $(SIM_CELLS)
	$(call sim_netlists,hn_bank)
	@rm -rf $(FAULT_SIMS)/scan_shift && mkdir -p $(FAULT_SIMS)/scan_shift
	python3 tb/scan/skip_flop.py $(call sim_netlist,hn_bank) $(FAULT_SIMS)/scan_shift/hn_bank.v
	$(call expect_sim_failure,fault_scan_shift,fault-scan_shift-run,flops expected)

fault-scan_shift-run:
	$(call scan_shift,hn_bank,$(FAULT_SIMS)/scan_shift/hn_bank.v,$(FAULT_SIMS)/scan_shift)

# the RTL with the reset of reg_err removed, and the RTL with the reset term
# taken out of the enable of the bank entry groups' clock gates
define fault_rtl
	@rm -rf $(FAULT_SIMS)/$(1) && mkdir -p $(FAULT_SIMS)/$(1)/rtl
	cp $(hn_slice_SOURCES) $(FAULT_SIMS)/$(1)/rtl/
	sed -i "$(3)" $(FAULT_SIMS)/$(1)/rtl/$(2)
	cmp -s rtl/$(2) $(FAULT_SIMS)/$(1)/rtl/$(2) && { echo "$(1): $(2) unchanged"; exit 1; } || true
endef

fault-reset_x.rtl: $(SIM_CELLS)
	$(call fault_rtl,output_reset,hn_regs_port.sv,0$(comma)/reg_err <= 1'b0;/{//d})
	$(call expect_sim_failure,fault_reset_x.rtl,fault-reset_x.rtl-run FAULT_RTL=output_reset,reg_err unknown)
	$(call fault_rtl,gate_reset,hn_bank.sv,s/ || !rst_n_q//)
	$(call expect_sim_failure,fault_reset_x.rtl_gate,fault-reset_x.rtl-run FAULT_RTL=gate_reset,FAIL ERROR reads)

fault-reset_x.rtl-run:
	$(call reset_x,$(addprefix $(FAULT_SIMS)/$(FAULT_RTL)/,$(hn_slice_SOURCES)),$(FAULT_SIMS)/$(FAULT_RTL)/run,tb/reset/clock_gate_off.v)

# a top netlist whose NODE_CONFIG clock gate is held off, as a gate without
# the reset term in its enable is while the register is idle
fault-reset_x.netlist: $(SIM_CELLS)
	$(call sim_netlists,hn_slice hn_bank hn_filter)
	@rm -rf $(FAULT_SIMS)/reset_netlist && mkdir -p $(FAULT_SIMS)/reset_netlist
	python3 tb/reset/hold_gate.py $(call sim_netlist,hn_slice) u_regs.u_config_gate.u_icg $(FAULT_SIMS)/reset_netlist/hn_slice.v
	$(call expect_sim_failure,fault_reset_x.netlist,fault-reset_x.netlist-run,NODE_CONFIG reads)

fault-reset_x.netlist-run:
	$(call reset_x,rtl/hn_pkg.sv $(FAULT_SIMS)/reset_netlist/hn_slice.v $(call sim_netlist,hn_bank) $(call sim_netlist,hn_filter),$(FAULT_SIMS)/reset_netlist/run)

# a copy of the latency run's log that reports 17 cycles
fault-latency:
	test -f $(OWN_SIMS)/latency/bench.log || $(MAKE) --no-print-directory check-latency
	@mkdir -p $(FAULT_SIMS)
	sed 's/^FIGURE latency_cycles_max .*/FIGURE latency_cycles_max 17/' $(OWN_SIMS)/latency/bench.log > $(FAULT_SIMS)/latency_bench.log
	$(call expect_sim_failure,fault_latency,fault-latency-judge,limit $(LATENCY_LIMIT))

fault-latency-judge:
	@$(call judge_latency,$(FAULT_SIMS)/latency_bench.log)
