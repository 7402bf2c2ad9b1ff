# A1 stepping: a copy of the sources with both changes, synthesized as A0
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
$(A1)/$(1)/synth.hash: $(A1_RTL) designs/$(1).json constraints/$(1)/func.sdc tools/synth.tcl tools/synthesis.mk
$(A1)/$(1)/synth.hash: private HASH_WORDS = $$(SLOW_LIBS) $$($(1)_MACRO_LIBS) $$($(1)_BLACKBOXES) $$(SYNTH_DONT_USE)
$(A1)/$(1)/synth/$(1).v: $(A1)/$(1)/synth.hash
	rm -rf $(A1)/$(1)/synth && mkdir -p $(A1)/$(1)/synth
	$$(call run_synthesis,$(1),$(A1)/$(1)/synth,$$(call a1_sources,$(1)),$$($(1)_BLACKBOXES),$$($(1)_MACRO_LIBS))
.PHONY: a1-$(1)-synth
a1-$(1)-synth: $(A1)/$(1)/synth/$(1).v
a1-synth: a1-$(1)-synth
endef
$(foreach level,hn_bank hn_filter,$(eval $(call a1_synth_level,$(level))))
.PHONY: a1-synth
