SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.SECONDARY:
.SECONDEXPANSION:

LEVELS := pcr_slice pcr_top

# the main line's layouts are built from rtl/ into build/<level> and judged by signoff/<level>_c32.toml on the locked
# limits of that name; its runs stand under build/signoff. An ECO of a level, made on its routed database, stands in
# build/<level>_eco (mk/eco.mk): its configuration and folder then take the suffixes _c32_eco and _eco
BASE_SUFFIX := _c32
CONFIG_SUFFIX ?= _c32
FOLDER_SUFFIX ?=
BUILD ?= build
# the layout is repeatable only at a fixed thread count, and releases 2.0 and 2.1 were laid out with 8
THREADS ?= 8
PYTHON ?= python3

# kit
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
VTS := LVT RVT SLVT
VT_TAGS := L R SL

TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
SC_LEFS := $(foreach tag,$(VT_TAGS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef)
SRAM_MACROS := fakeram_256x64 fakeram7_256x32 fakeregfile_128x64
SRAM_LEFS := $(foreach macro,$(SRAM_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
SRAM_LIBS := $(foreach macro,$(SRAM_MACROS),$(LIB_DIR)/$(macro).lib)
SET_RC := $(PLATFORM_DIR)/setRC.tcl

std_libs = $(foreach vt,$(VTS),\
	$(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
CORNERS := ss tt ff
STD_LIBS_ss := $(call std_libs,SS)
STD_LIBS_tt := $(call std_libs,TT)
STD_LIBS_ff := $(call std_libs,FF)

# flops with Q (no scan twin), the platform's weak cells, scan flops and clock gates (placed by the flow or the RTL)
DONT_USE := DFFHQx4* DFFLQx4* *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*
LAYOUT_DONT_USE := DFFHQx4* DFFLQx4* *x1p*_ASAP7* *xp*_ASAP7*

# the slice's synthesis takes the higher effort, whose smaller netlist starts the slice inside the plan's utilization
# window on the kept outline
SYNTH_EFFORT_pcr_slice := high

# rtl
LIB_RTL := $(wildcard rtl/lib/*.sv)
SLICE_RTL := $(wildcard rtl/slice/*.sv)
TOP_RTL := $(wildcard rtl/top/*.sv)
RTL_pcr_slice := $(LIB_RTL) $(SLICE_RTL)
RTL_pcr_top := $(LIB_RTL) $(SLICE_RTL) $(TOP_RTL)

# constraints, overridable until the committed ones exist
SDC_pcr_slice ?= constraints/pcr_slice_func.sdc
SDC_pcr_top ?= constraints/pcr_top_func.sdc
SHIFT_SDC_pcr_top ?= constraints/pcr_top_shift.sdc

# shift-mode views of both levels
SDC_pcr_slice_shift ?= constraints/pcr_slice_shift.sdc
SDC_pcr_top_shift ?= constraints/pcr_top_shift.sdc

# hardened block and black boxes of the top
SLICE_VIEWS := $(BUILD)/pcr_slice/views
PLL_LEF := views/pcr_pll.lef
MACRO_LEFS_pcr_slice := $(SRAM_LEFS)
MACRO_LEFS_pcr_top := $(SRAM_LEFS) $(PLL_LEF) $(SLICE_VIEWS)/pcr_slice.lef
MACRO_LIBS_pcr_slice_ss := $(SRAM_LIBS)
MACRO_LIBS_pcr_top_ss := $(SRAM_LIBS) views/pcr_pll_ss.lib $(SLICE_VIEWS)/pcr_slice_ss.lib
MACRO_LIBS_pcr_slice_tt := $(SRAM_LIBS)
MACRO_LIBS_pcr_top_tt := $(SRAM_LIBS) views/pcr_pll_tt.lib $(SLICE_VIEWS)/pcr_slice_tt.lib
MACRO_LIBS_pcr_slice_ff := $(SRAM_LIBS)
MACRO_LIBS_pcr_top_ff := $(SRAM_LIBS) views/pcr_pll_ff.lib $(SLICE_VIEWS)/pcr_slice_ff.lib

# the top's shift-mode views read the slice's own
MACRO_LIBS_pcr_slice_shift_ss := $(SRAM_LIBS)
MACRO_LIBS_pcr_top_shift_ss := $(SRAM_LIBS) views/pcr_pll_ss.lib $(SLICE_VIEWS)/pcr_slice_shift_ss.lib
MACRO_LIBS_pcr_slice_shift_tt := $(SRAM_LIBS)
MACRO_LIBS_pcr_top_shift_tt := $(SRAM_LIBS) views/pcr_pll_tt.lib $(SLICE_VIEWS)/pcr_slice_shift_tt.lib
MACRO_LIBS_pcr_slice_shift_ff := $(SRAM_LIBS)
MACRO_LIBS_pcr_top_shift_ff := $(SRAM_LIBS) views/pcr_pll_ff.lib $(SLICE_VIEWS)/pcr_slice_shift_ff.lib

# top-level synthesis runs without the slice's views until they are written
BLACKBOXES_pcr_slice :=
BLACKBOXES_pcr_top := pcr_pll $(if $(wildcard $(SLICE_VIEWS)/pcr_slice_ss.lib),,pcr_slice)

# views of a hardened block come from its routed database; VIEW_SOURCE=place gives early ones
VIEW_SOURCE ?= final

# timing views from the parasitics of the sign-off run that judged the same layout, written into views_signoff of a
# build folder; each set is cell:build folder:build folder of the slice views that the top's sessions read, and the
# run is VIEW_SIGNOFF_<build folder>
SIGNOFF_VIEW_SETS ?= pcr_slice:pcr_slice$(FOLDER_SUFFIX):pcr_slice$(FOLDER_SUFFIX) pcr_top:pcr_top$(FOLDER_SUFFIX):pcr_slice$(FOLDER_SUFFIX)
SIGNOFF_VIEWS := views_signoff

# layout of the kit's cells for the GDS; the kit has none for the memories, which stay empty cells
KIT_GDS := $(foreach tag,$(VT_TAGS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(tag)_220121a.gds)
KLAYOUT_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt
VIA_LAYERS := 21/0 25/0 35/0 45/0 55/0 65/0 75/0 85/0
PYTHON_EXE ?= python3
GDS_EMPTY_pcr_slice := fakeram* fakeregfile*
GDS_EMPTY_pcr_top := fakeram* fakeregfile* pcr_pll
MACRO_GDS_pcr_slice :=
MACRO_GDS_pcr_top := $(BUILD)/pcr_slice/final.gds

FLOW_pcr_slice := flow/pcr_slice.cfg
FLOW_pcr_top := flow/pcr_top.cfg
FLOORPLAN_SCRIPTS := flow/load.tcl flow/floorplan.tcl flow/macros.py flow/pins.py flow/pdn.tcl flow/scan_swap.tcl flow/checks.tcl
FLOORPLAN_SCRIPTS_pcr_top := flow/pll_straps.tcl
PLACE_SCRIPTS := flow/load.tcl flow/place.tcl flow/spares.tcl flow/scan_stitch.tcl flow/checks.tcl
CTS_SCRIPTS := flow/load.tcl flow/cts.tcl flow/clock_report.tcl flow/rail_feeds.tcl flow/checks.tcl
GRT_SCRIPTS := flow/load.tcl flow/grt.tcl flow/clock_report.tcl flow/checks.tcl
ROUTE_SCRIPTS := flow/load.tcl flow/route.tcl flow/checks.tcl
FINAL_SCRIPTS := flow/load.tcl flow/final.tcl flow/clock_report.tcl flow/checks.tcl

.PHONY: all pictures clean-%
all: $(foreach level,$(LEVELS),place-$(level))

include tools/tools.mk
include tools/sim.mk
-include mk/*.mk

synth-%: $(BUILD)/%/synth/synth.v ;
floorplan-%: $(BUILD)/%/floorplan.odb ;
place-%: $(BUILD)/%/place.odb ;
cts-%: $(BUILD)/%/cts.odb ;
grt-%: $(BUILD)/%/grt.odb ;
route-%: $(BUILD)/%/route.odb ;
final-%: $(BUILD)/%/final.odb ;
gds-%: $(BUILD)/%/final.gds ;
equiv-%: $(BUILD)/%/equivalence/pass ;
views-%: $$(BUILD)/$$*/views/$$*.lef $$(foreach corner,$$(CORNERS),$$(BUILD)/$$*/views/$$*_$$(corner).lib $$(BUILD)/$$*/views/$$*_shift_$$(corner).lib) ;

pictures: runs/pcr_slice_place.png runs/pcr_slice_route.png runs/pcr_top_place.png runs/pcr_top_route.png

clean-%:
	rm -rf $(BUILD)/$*/synth $(BUILD)/$*/*.odb $(BUILD)/$*/*.def $(BUILD)/$*/*.v $(BUILD)/$*/*.gds $(BUILD)/$*/*.spef $(BUILD)/$*/reports $(BUILD)/$*/equivalence $(BUILD)/$*/views

# stream of the routed layout with the cells' own layouts
$(BUILD)/%/final.gds: $(BUILD)/%/final.def flow/gds.py $$(MACRO_GDS_$$*)
	$(PYTHON_EXE) flow/gds.py $< --tech $(KLAYOUT_TECH) \
		$(foreach lef,$(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS_$*),--lef $(lef)) \
		$(foreach gds,$(KIT_GDS) $(MACRO_GDS_$*),--gds $(gds)) \
		$(foreach pattern,$(GDS_EMPTY_$*),--allow-empty '$(pattern)') \
		$(foreach layer,$(VIA_LAYERS),--via-layer $(layer)) \
		-o $@ > $(BUILD)/$*/logs/gds.log 2>&1
