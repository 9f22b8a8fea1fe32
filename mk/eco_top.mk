# the top of release 1.3 is release 1.2's routed top with the ECO slice in it: its database, DEF and netlist are
# copies, and only the GDS merge takes the new slice
ECO_TOP_DIR := $(BUILD)/pcr_top_eco
ECO_SLICE_DIR := $(BUILD)/pcr_slice_eco

$(ECO_TOP_DIR)/final.odb $(ECO_TOP_DIR)/final.def $(ECO_TOP_DIR)/final.v $(ECO_TOP_DIR)/views/pcr_top.lef: $(ECO_TOP_DIR)/%: \
		$(BUILD)/pcr_top/%
	mkdir -p $(@D) $(ECO_TOP_DIR)/logs
	cp $< $@

MACRO_LEFS_pcr_top_eco := $(SRAM_LEFS) $(PLL_LEF) $(ECO_SLICE_DIR)/views/pcr_slice.lef
GDS_EMPTY_pcr_top_eco := $(GDS_EMPTY_pcr_top)
MACRO_GDS_pcr_top_eco := $(ECO_SLICE_DIR)/final.gds

.PHONY: eco-pcr_top
eco-pcr_top: $(ECO_TOP_DIR)/final.gds $(ECO_TOP_DIR)/final.odb $(ECO_TOP_DIR)/final.v $(ECO_TOP_DIR)/views/pcr_top.lef

# picture of the routed ECO slice as its supply sees it, as release 1.2's slice picture
runs/pcr_slice_eco_route.png: $(ECO_SLICE_DIR)/final.def flow/picture.tcl
	rm -f $@
	QT_QPA_PLATFORM=offscreen $(call layout_env,pcr_slice) DEF=$< IMAGE=$@ IMAGE_WIDTH=560 SUPPLY_VIEW=1 \
	HIDDEN_LAYERS="M1 M2 M3 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8" \
	timeout 600 $(OPENROAD) -no_init -threads $(THREADS) -exit flow/picture.tcl > $(ECO_SLICE_DIR)/logs/picture.log 2>&1
	test -s $@
