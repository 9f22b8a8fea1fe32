# functional ECO of the slice, from release 1.2's routed database to the patched RTL
ECO_PATCHES ?= $(sort $(wildcard eco/*.patch))
ECO_SRC := $(BUILD)/eco/src
ECO_TREES := rtl tb tests/unit model views
ECO_BASE := $(BUILD)/pcr_slice
ECO_DIR := $(BUILD)/pcr_slice_eco

# sources of the copy, and RTL files that a patch adds or deletes
ECO_SOURCES := $(sort $(shell find $(ECO_TREES) -type f -not -path '*/__pycache__/*' 2>/dev/null))
eco_patched_files = $(if $(ECO_PATCHES),$(shell sed -n 's|^$(1) [ab]/\([^[:space:]]*\).*|\1|p' $(ECO_PATCHES)))
ECO_ADDED_RTL := $(filter rtl/lib/%.sv rtl/slice/%.sv,$(call eco_patched_files,+++))
ECO_DELETED_RTL := $(if $(ECO_PATCHES),$(shell awk '/^--- a\// {old = substr($$2, 3)} /^\+\+\+ \/dev\/null/ {print old}' $(ECO_PATCHES)))
ECO_RTL := $(addprefix $(ECO_SRC)/,$(filter-out $(ECO_DELETED_RTL),$(sort $(RTL_pcr_slice) $(ECO_ADDED_RTL))))

# the copy is made again only when a patch or a source changed; patches go in by file name
$(ECO_SRC)/patches.txt: $(ECO_PATCHES) $(ECO_SOURCES)
	$(call stage_unchanged,$@,ECO_PATCHES="$(ECO_PATCHES)",) || { \
	rm -rf $(ECO_SRC).new && mkdir -p $(ECO_SRC).new && \
	cp --parents $(ECO_SOURCES) $(ECO_SRC).new && \
	for patch in $(ECO_PATCHES); do \
		echo "$$(sha256sum $$patch)" >> $(ECO_SRC).new/patches.txt; \
		patch -p1 --batch --forward --no-backup-if-mismatch -d $(ECO_SRC).new < $$patch || exit 1; \
	done && touch $(ECO_SRC).new/patches.txt && \
	rm -rf $(ECO_SRC) && mv $(ECO_SRC).new $(ECO_SRC) && \
	mkdir -p $(ECO_SRC)/stamps && $(call stage_done,$@,ECO_PATCHES="$(ECO_PATCHES)"); }

$(ECO_RTL): $(ECO_SRC)/patches.txt ;

# both netlists with registers and macros cut out, for the equivalence checker to list the points that differ
eco_diff_inputs = --old $(ECO_BASE)/synth/synth.v --new $(ECO_DIR)/synth/synth.v \
	--old-registers $(ECO_BASE)/synth/registers.tsv --new-registers $(ECO_DIR)/synth/registers.tsv \
	$(foreach lef,$(SC_LEFS) $(MACRO_LEFS_pcr_slice),--lef $(lef))

$(ECO_DIR)/eco_points/in/new.v: $(ECO_BASE)/synth/synth.v $(ECO_DIR)/synth/synth.v flow/eco_diff.py
	mkdir -p $(@D)
	$(PYTHON) flow/eco_diff.py $(eco_diff_inputs) --cut $(@D)

$(ECO_DIR)/eco_points/in/old.v: $(ECO_DIR)/eco_points/in/new.v ;

# the changed endpoints and their new cones, with the old gates whose nets in the layout they may take
$(ECO_DIR)/eco_changes.tcl: $(ECO_DIR)/eco_points/points.txt $(ECO_BASE)/final.v flow/eco_diff.py $(STD_LIBS_ss)
	mkdir -p $(ECO_DIR)/reports $(ECO_DIR)/logs
	$(PYTHON) flow/eco_diff.py $(eco_diff_inputs) --points $< --layout $(ECO_BASE)/final.v \
		$(foreach lib,$(STD_LIBS_ss),--lib $(lib)) --report $(ECO_DIR)/reports/eco_changes.rpt -o $@

# cells that the frozen placement check lets off, each group with its reason, from the ECO's own report; the
# sign-off configuration reads the committed copy, which must equal what this ECO wrote (make eco-frozen-update)
ECO_FROZEN := signoff/pcr_slice_eco.frozen.toml

$(ECO_DIR)/frozen_except.toml: $(ECO_DIR)/final.odb flow/eco_frozen.py
	$(PYTHON) flow/eco_frozen.py $(ECO_DIR)/reports/eco.rpt -o $@
	cmp -s $@ $(ECO_FROZEN) || { echo "FAIL $@: the ECO's frozen exceptions differ from $(ECO_FROZEN)"; \
		diff $(ECO_FROZEN) $@ | head -20; exit 1; }

.PHONY: eco-frozen-update
eco-frozen-update:
	$(PYTHON) flow/eco_frozen.py $(ECO_DIR)/reports/eco.rpt -o $(ECO_FROZEN)

# the layout stages and views are in the tools' include
include tools/eco.mk

.PHONY: eco-src eco-synth eco-pcr_slice eco-views
eco-src: $(ECO_SRC)/patches.txt
eco-synth: $(ECO_DIR)/synth/synth.v
eco-pcr_slice: $(ECO_DIR)/final.gds $(ECO_DIR)/frozen_except.toml
eco-views: $(ECO_DIR)/views/pcr_slice.lef $(foreach corner,$(CORNERS),$(ECO_DIR)/views/pcr_slice_$(corner).lib $(ECO_DIR)/views/pcr_slice_shift_$(corner).lib)

# the ECO's GDS comes from the plain rule, with the slice's views and empty memories
MACRO_LEFS_pcr_slice_eco := $(MACRO_LEFS_pcr_slice)
GDS_EMPTY_pcr_slice_eco := $(GDS_EMPTY_pcr_slice)
MACRO_GDS_pcr_slice_eco := $(MACRO_GDS_pcr_slice)
