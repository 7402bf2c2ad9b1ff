# synthesis of level $(1) into $(2), from $(3) sources, black boxes $(4), macro
# Liberty $(5), built like the run that wrote the choices $(6) where given
define run_synthesis
	SYNTH_THREADS=$(THREADS) SYNTH_LIBS="$(SLOW_LIBS)" SYNTH_MACRO_LIBS="$(5)" \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_BLACKBOXES="$(4)" SYNTH_SOURCES="$(3)" \
	SYNTH_SDC=constraints/$(1)/func.sdc $(if $(6),SYNTH_LIKE=$(6)) \
	$(SYNTH_EXE) --run-record $(2)/run.json tools/synth.tcl $(1) $(2) > $(2)/synth.log 2>&1 \
	  || { tail -30 $(2)/synth.log; exit 1; }
	grep -E 'FLOW-040|PROOF-001' $(2)/synth.log
endef

# a metal-only patch, module $(1) with constraints $(4) and parameters $(5),
# from sources $(2), mapped onto the spare kit into netlist $(3)
define run_patch_synthesis
	SYNTH_LIBS="$(SLOW_LIBS)" SYNTH_SOURCES="$(2)" PATCH_CELLS="$(PATCH_CELLS)" \
	$(SYNTH_EXE) tools/patch_synth.tcl $(1) $(3) $(4) $(5) > $(3:.v=.log) 2>&1 || { tail -30 $(3:.v=.log); exit 1; }
	grep -E 'FLOW-040|PROOF-001' $(3:.v=.log)
endef

# the A1 netlist of level $(1) into $(6), macro Liberty $(7): A0's netlist in
# folder $(2), from sources $(3), wherever a point's cone in the sources is
# the same in the A1 sources $(5), and the new synthesis in folder $(4)
# elsewhere. It is proved equal to the A1 sources in the real folder $(8)
# before it takes its place.
define run_keep_unchanged
	rm -rf $(8) && mkdir -p $(8)/ref $(8)/net
	$(SYNTH_EXE) ref --top $(1) $(foreach lib,$(SLOW_LIBS) $(7),--lib $(lib)) \
	  -o $(6)/frozen_sources.v --json $(6)/frozen_sources.json $(3) > $(6)/frozen_sources.log 2>&1 || { tail -20 $(6)/frozen_sources.log; exit 1; }
	$(SYNTH_EXE) ref --top $(1) $(foreach lib,$(SLOW_LIBS) $(7),--lib $(lib)) --findings $(8)/ref/findings.txt \
	  -o $(8)/ref/ref.v --json $(6)/sources.json $(5) > $(6)/sources.log 2>&1 || { tail -20 $(6)/sources.log; exit 1; }
	$(SYNTH_EXE) json $(foreach lib,$(SLOW_LIBS),--lib $(lib)) $(foreach lib,$(7),--macro-lib $(lib)) --top $(1) \
	  -o $(6)/frozen_netlist.json $(2)/$(1).v > $(6)/frozen_netlist.log 2>&1 || { tail -20 $(6)/frozen_netlist.log; exit 1; }
	$(SYNTH_EXE) json $(foreach lib,$(SLOW_LIBS),--lib $(lib)) $(foreach lib,$(7),--macro-lib $(lib)) --top $(1) \
	  -o $(6)/netlist.json $(4)/$(1).v > $(6)/netlist.log 2>&1 || { tail -20 $(6)/netlist.log; exit 1; }
	python3 tools/keep_unchanged.py --top $(1) --frozen-netlist $(6)/frozen_netlist.json --frozen-record $(2)/registers.tsv \
	  --frozen-sources $(6)/frozen_sources.json --netlist $(6)/netlist.json --record $(4)/registers.tsv \
	  --sources $(6)/sources.json --report $(6)/kept.txt $(8)/net/$(1).v
	cp -r $(4)/stages $(8)/ref/stages
	{ echo "input_paths:"; \
	  echo "  - ['ref/ref.v', 'ref/ref.v.boxes']"; \
	  echo "  - ['net/$(1).v', 'ref/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(1)'"; \
	  echo "verilog_design2_top: '$(1)'"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(SLOW_LIBS) $(7),'$(lib)'))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk']"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['ref/stages']"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: 1500"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'eqcheck.log'"; } > $(8)/job.yaml
	cd $(8) && $(EQCHECK_EXE) --config job.yaml > run.log 2>&1 || { tail -5 run.log; exit 1; }
	tail -1 $(8)/run.log
	cp -r $(4)/stages $(6)/stages
	cp $(8)/net/$(1).v $(6)/$(1).v
endef

# proof that the netlist $(2) of level $(1) equals the sources $(3), in the
# real folder $(4), with macro Liberty $(5) and the synthesis hints in $(6)
define run_netlist_proof
	rm -rf $(4) && mkdir -p $(4)/ref $(4)/net
	$(SYNTH_EXE) ref --top $(1) $(foreach lib,$(SLOW_LIBS) $(5),--lib $(lib)) --findings $(4)/ref/findings.txt \
	  -o $(4)/ref/ref.v $(3) > $(4)/ref.log 2>&1 || { tail -20 $(4)/ref.log; exit 1; }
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
	  echo "hints: ['ref/stages']"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: 1500"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'eqcheck.log'"; } > $(4)/job.yaml
	cd $(4) && $(EQCHECK_EXE) --config job.yaml > run.log 2>&1 || { tail -5 run.log; exit 1; }
	tail -1 $(4)/run.log
endef
