# formal proofs for surviving mutants, each beside a run on a control mutant
# that must fail
PROOFS := $(BUILD)/proofs
PROOF_TIME_LIMIT ?= 300

# age bit of a bank's two lookup slots: the mutant with the busy term of its
# update inverted is equivalent at the slots' outputs, and the control with
# the bit itself inverted is not
SLOT_AGE_CASE := tests/cases/filter_slot_age
SLOT_AGE_RTL := rtl/hn_filter_lookup_slots.sv
SLOT_AGE_FILES := $(SLOT_AGE_CASE)/slot_age.sby $(SLOT_AGE_CASE)/slot_age_miter.sv $(SLOT_AGE_CASE)/clock_gate_cell.sv rtl/hn_clock_gate.sv $(SLOT_AGE_RTL)
SLOT_AGE_MUTANT := s/!(busy\[!free_slot\] && sent)/!(!busy[!free_slot] \&\& sent)/
SLOT_AGE_CONTROL := /assign head_slot = /s/older/(!older)/g

# $(1) run folder, $(2) sed script of the mutation; the copy must differ from
# the RTL in its module name and one line more
define slot_age_prepare
	@rm -rf $(1) && mkdir -p $(1)
	cp $(SLOT_AGE_FILES) $(1)/
	sed -e 's/^module hn_filter_lookup_slots /module hn_filter_lookup_slots_mutated /' -e '$(2)' $(SLOT_AGE_RTL) > $(1)/slots_mutated.sv
	@changed=$$(diff $(SLOT_AGE_RTL) $(1)/slots_mutated.sv | grep -c '^>'); \
	  [ $$changed -eq 2 ] || { echo "$(1): the mutation changed $$changed lines of $(SLOT_AGE_RTL), expected 2"; exit 1; }
endef

# $(1) run folder; leaves the prover's exit status in $(1)/status. ABC can
# hang without a terminal when TMPDIR is long, so it gets /tmp.
define slot_age_prove
	@start=$$(date +%s); status=0; \
	  (cd $(1) && TMPDIR=/tmp timeout $(PROOF_TIME_LIMIT) sby -f slot_age.sby > sby.log 2>&1) || status=$$?; \
	  echo $$status > $(1)/status; \
	  grep -E 'summary: (engine|  failed)|DONE' $(1)/sby.log | sed 's/^SBY [0-9:]* //'; \
	  echo "$(1): $$(( $$(date +%s) - start )) s"
endef

.PHONY: mutant-proofs fault-mutant-proofs
mutant-proofs:
	$(call slot_age_prepare,$(PROOFS)/filter_slot_age/mutant,$(SLOT_AGE_MUTANT))
	$(call slot_age_prove,$(PROOFS)/filter_slot_age/mutant)
	@[ "$$(cat $(PROOFS)/filter_slot_age/mutant/status)" = 0 ] && grep -q 'DONE (PASS' $(PROOFS)/filter_slot_age/mutant/sby.log \
	  || { echo "filter_slot_age: the proof did not pass"; tail -n 20 $(PROOFS)/filter_slot_age/mutant/sby.log; exit 1; }
	@echo "filter_slot_age: the mutant is equivalent at the slots' outputs"

# the control must fail on the harness's own compare, not on an error
fault-mutant-proofs:
	$(call slot_age_prepare,$(PROOFS)/filter_slot_age/control,$(SLOT_AGE_CONTROL))
	$(call slot_age_prove,$(PROOFS)/filter_slot_age/control)
	@[ "$$(cat $(PROOFS)/filter_slot_age/control/status)" != 0 ] && grep -q 'DONE (FAIL' $(PROOFS)/filter_slot_age/control/sby.log \
	  && grep -q 'failed assertion slot_age_miter\.' $(PROOFS)/filter_slot_age/control/sby.log \
	  || { echo "filter_slot_age: the control mutant was not refuted"; tail -n 20 $(PROOFS)/filter_slot_age/control/sby.log; exit 1; }
	@echo "filter_slot_age: the control mutant fails as it must"
