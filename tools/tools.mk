SYNTH_EXE ?= gatesyn
PNR_EXE ?= /usr/local/bin/laypnr
EQCHECK_EXE ?= eqcheck
SIM_EXE ?= poppy

include $(PROJECT_DIR)/tools/synthesis.mk

# ORFS on the layout tool, for level $(1), work folder $(2)
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(PROJECT_DIR)/flow/$(1)/config.mk WORK_HOME=$(2) \
	OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(THREADS) DONT_USE_CELLS="$(FLOW_DONT_USE)"

# a script on a saved layout
PNR_RUN = $(PNR_EXE) -exit -no_init

# equivalence of the netlist $(2) of level $(1) with its RTL $(3), scan_en
# held low and the scan outputs off both, in the real folder $(4): the
# checker refuses paths through links and inputs in its own folder. $(7)
# names a reset, for a netlist whose registers the checker cannot pair
# with the RTL's from power-up alone.
define run_eqcheck
	rm -rf $(4) && mkdir -p $(4)/ref $(4)/net
	$(SYNTH_EXE) ref --top $(1) $(foreach lib,$(SLOW_LIBS) $(5),--lib $(lib)) --remove-port scan_out \
	  --findings $(4)/ref/findings.txt -o $(4)/ref/ref.v $(3) > $(4)/ref.log 2>&1 || { tail -20 $(4)/ref.log; exit 1; }
	cp $(2) $(4)/net/$(1).v
	cp -r $(6) $(4)/ref/stages
	{ echo "input_paths:"; \
	  echo "  - ['ref/ref.v', 'ref/ref.v.boxes']"; \
	  echo "  - ['net/$(1).v', 'ref/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(1)'"; \
	  echo "verilog_design2_top: '$(1)'"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(SLOW_LIBS) $(5),'$(lib)'))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk']"; \
	  echo "constants: {scan_en: 0}"; \
	  $(if $(7),echo "reset: {$(7): 0}"; echo "reset_cycles: 3";) \
	  echo "hints: ['ref/stages']"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: 1500"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'eqcheck.log'"; } > $(4)/job.yaml
	cd $(4) && $(EQCHECK_EXE) --config job.yaml > run.log 2>&1; status=$$?; tail -5 run.log; exit $$status
endef

# four-state simulation with top $(1) of the files $(2) and plusargs $(3),
# its log in $(4). The kit's cell models run without their specify blocks,
# which hold only zero delays and make a netlist run some thirty times slower.
SIM_THREADS ?= 4
run_sim = $(SIM_EXE) sim --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) -nospecify --top $(1) $(2) $(3) > $(4) 2>&1
