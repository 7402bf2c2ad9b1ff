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
