# continuous integration: run_ci.sh runs each check below, keeps going after
# a failure, and ends with one line of counts
CI_SIGNOFF_ONLY ?= lock,design,bench,mutants,coverage

.PHONY: ci ci-signoff-% ci-early-% ci-a1-bench
ci:
	@bash tests/run_ci.sh

# the top is judged before its partitions have layouts, on their RTL
CI_VARS_hn_slice := -D views=none

ci-signoff-%:
	signoff run signoff/$*.toml $(CI_VARS_$*) --only $(CI_SIGNOFF_ONLY) --out $(BUILD)/signoff/ci-$*

# the testbench on the A1 sources
ci-a1-bench: a1-rtl
	signoff run signoff/hn_slice.toml -D stepping=a1 -D views=none --only lock,design,bench --out $(BUILD)/signoff/ci-a1-hn_slice

# constraints and taps on the placed partitions, and on the top's netlist
ci-early-hn_bank: $(hn_bank_RESULTS)/3_place.odb
	signoff run signoff/hn_bank.toml --early $(hn_bank_RESULTS)/3_place.def --out $(BUILD)/signoff/early-hn_bank

ci-early-hn_filter: $(hn_filter_RESULTS)/3_place.odb
	signoff run signoff/hn_filter.toml --early $(hn_filter_RESULTS)/3_place.def --out $(BUILD)/signoff/early-hn_filter

ci-early-hn_slice: $(BUILD)/hn_slice/synth/hn_slice.v
	signoff run signoff/hn_slice.toml -D views=none --early $(BUILD)/hn_slice/synth/hn_slice.v --out $(BUILD)/signoff/early-hn_slice
