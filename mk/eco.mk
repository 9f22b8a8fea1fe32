# a change in metal of a level's routed layout, made with its spare cells: the RTL of the layout stays in rtl/, the
# patches of eco/ turn a copy of it into the changed sources in build/eco/src, and eco/<level>.eco lists the edits
# that the ECO stage makes in build/<level>_eco (run record ECO on spare cells). The main line holds no change now, so
# the copy equals the sources; release 2.1's patches and edits stand at its commit
ECO_PATCHES ?= $(sort $(wildcard eco/*.patch))
ECO_SRC := $(BUILD)/eco/src
ECO_TREES := rtl tb tests/unit tests/cases model views

ECO_SOURCES := $(sort $(shell find $(ECO_TREES) -type f -not -path '*/__pycache__/*' 2>/dev/null))
ECO_RTL_pcr_slice := $(addprefix $(ECO_SRC)/,$(RTL_pcr_slice))
ECO_RTL_pcr_top := $(addprefix $(ECO_SRC)/,$(RTL_pcr_top))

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

$(sort $(ECO_RTL_pcr_slice) $(ECO_RTL_pcr_top)): $(ECO_SRC)/patches.txt ;

.PHONY: eco-src
eco-src: $(ECO_SRC)/patches.txt

include tools/eco.mk

# ECO_METAL_<level> names scripts of metal-only edits that a level's ECO stage runs after the mapped edits; release
# 2.1's top ran flow/pll_straps.tcl there; the top's floorplan runs it on its own grid

# the ECO's GDS comes from the plain rule, with the ECO's slice in the top
MACRO_LEFS_pcr_slice_eco := $(MACRO_LEFS_pcr_slice)
GDS_EMPTY_pcr_slice_eco := $(GDS_EMPTY_pcr_slice)
MACRO_GDS_pcr_slice_eco := $(MACRO_GDS_pcr_slice)
MACRO_LEFS_pcr_top_eco := $(subst $(SLICE_VIEWS)/,$(BUILD)/pcr_slice_eco/views/,$(MACRO_LEFS_pcr_top))
GDS_EMPTY_pcr_top_eco := $(GDS_EMPTY_pcr_top)
MACRO_GDS_pcr_top_eco := $(BUILD)/pcr_slice_eco/final.gds

.PHONY: eco-pcr_slice eco-pcr_top
eco-pcr_slice: $(BUILD)/pcr_slice_eco/final.gds
eco-pcr_top: $(BUILD)/pcr_top_eco/final.gds

# views from sign-off's parasitics of the ECO's layouts, for the hand-off
VIEW_SIGNOFF_pcr_slice_eco = $(SIGNOFF_DIR)/pcr_slice$(CONFIG_SUFFIX)
VIEW_SIGNOFF_pcr_top_eco = $(SIGNOFF_DIR)/pcr_top$(CONFIG_SUFFIX)
