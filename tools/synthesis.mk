# synthesis of level $(1) into $(2), from $(3) sources, black boxes $(4), macro Liberty $(5)
define run_synthesis
	SYNTH_THREADS=$(THREADS) SYNTH_LIBS="$(SLOW_LIBS)" SYNTH_MACRO_LIBS="$(5)" \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_BLACKBOXES="$(4)" SYNTH_SOURCES="$(3)" \
	SYNTH_SDC=constraints/$(1)/func.sdc \
	$(SYNTH_EXE) --run-record $(2)/run.json tools/synth.tcl $(1) $(2) > $(2)/synth.log 2>&1 \
	  || { tail -30 $(2)/synth.log; exit 1; }
	grep -E 'FLOW-040|PROOF-001' $(2)/synth.log
endef
