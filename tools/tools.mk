GATESYN ?= gatesyn
LAYPNR ?= laypnr
EQCHECK ?= eqcheck
POPPY ?= poppy
OPENROAD ?= openroad

SYNTH_EFFORT ?= medium
SYNTH_TIMEOUT ?= 3600
STAGE_TIMEOUT ?= 5400
EQCHECK_WALL ?= 3000

# the constraints source the sign-off helper for port budgets
SDC_READ_DIR := /opt/signoff

# libraries that synthesis reads at the slow corner; views of the black boxes join once they exist
SYNTH_MACRO_LIBS_pcr_slice := $(SRAM_LIBS)
SYNTH_MACRO_LIBS_pcr_top = $(SRAM_LIBS) $(wildcard views/pcr_pll_ss.lib $(SLICE_VIEWS)/pcr_slice_ss.lib)

layout_env = LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) THREADS=$(THREADS) PYTHON=$(PYTHON) \
	PLATFORM_DIR=$(PLATFORM_DIR) TECH_LEF=$(TECH_LEF) SC_LEFS="$(SC_LEFS)" MACRO_LEFS="$(MACRO_LEFS_$(1))" \
	SET_RC=$(SET_RC) SDC=$(SDC_$(1)) CFG=$(FLOW_$(1)) DONT_USE="$(LAYOUT_DONT_USE)" FLOW_HOOKS=tools/hooks/laypnr.tcl \
	$(if $(SHIFT_SDC_$(1)),SHIFT_SDC=$(SHIFT_SDC_$(1)))

laypnr_run = timeout $(STAGE_TIMEOUT) $(LAYPNR) -threads $(THREADS) -exit

# a stage runs again only when the content of its inputs or its settings changed, whatever their dates
# (1) target, (2) settings, (3) other outputs
stage_unchanged = $(PYTHON) flow/stamp.py check $(1) --settings '$(2)' --outputs $(3) --inputs $^
stage_done = $(PYTHON) flow/stamp.py write $(1) --settings '$(2)' --inputs $^

# synthesis
synth_settings = THREADS=$(THREADS) SYNTH_EFFORT=$(or $(SYNTH_EFFORT_$*),$(SYNTH_EFFORT)) \
	STD_LIBS="$(STD_LIBS_ss)" MACRO_LIBS="$(SYNTH_MACRO_LIBS_$*)" \
	LEF_FILES="$(TECH_LEF) $(SC_LEFS)" SET_RC=$(SET_RC) DONT_USE="$(DONT_USE)" \
	BLACKBOXES="$(BLACKBOXES_$*)" RTL_FILES="$(RTL_$*)" SDC=$(SDC_$*) SDC_READ_DIR=$(SDC_READ_DIR)

# a run writes into a folder of its own, which replaces the last good one only when it passes
$(BUILD)/%/synth/synth.v: $$(RTL_$$*) $$(SDC_$$*) tools/synth.tcl $$(SYNTH_MACRO_LIBS_$$*)
	$(call stage_unchanged,$@,$(synth_settings),) || { \
	rm -rf $(@D).new && mkdir -p $(@D).new && \
	TOP=$* SYNTH_DIR=$(@D).new $(synth_settings) \
	timeout $(SYNTH_TIMEOUT) $(GATESYN) --run-record $(@D).new/run.json tools/synth.tcl > $(@D).new/synth.log 2>&1 && \
	$(PYTHON) flow/cell_counts.py $(@D).new/synth.v | tee $(@D).new/counts.rpt && \
	rm -rf $(@D) && mv $(@D).new $(@D) && \
	$(call stage_done,$@,$(synth_settings)); }

# layout stages
$(BUILD)/%/floorplan.odb: $(BUILD)/%/synth/synth.v $(FLOORPLAN_SCRIPTS) $$(FLOORPLAN_SCRIPTS_$$*) $$(FLOW_$$*) $$(SDC_$$*) $$(MACRO_LEFS_$$*)
	mkdir -p $(BUILD)/$*/reports $(BUILD)/$*/logs
	$(call stage_unchanged,$@,$(call layout_env,$*) LIBS="$(STD_LIBS_ss) $(MACRO_LIBS_$*_ss)" NETLIST=$<,$(BUILD)/$*/floorplan.def) || { \
	$(call layout_env,$*) LIBS="$(STD_LIBS_ss) $(MACRO_LIBS_$*_ss)" NETLIST=$< \
	$(laypnr_run) flow/floorplan.tcl > $(BUILD)/$*/logs/floorplan.log 2>&1 && \
	$(call stage_done,$@,$(call layout_env,$*) LIBS="$(STD_LIBS_ss) $(MACRO_LIBS_$*_ss)" NETLIST=$<); }

$(BUILD)/%/place.odb: $(BUILD)/%/floorplan.odb $(PLACE_SCRIPTS) $$(FLOW_$$*) $$(SDC_$$*)
	$(call stage_unchanged,$@,$(call layout_env,$*) LIBS="$(STD_LIBS_ss) $(MACRO_LIBS_$*_ss)",$(BUILD)/$*/place.def $(BUILD)/$*/place.v) || { \
	$(call layout_env,$*) LIBS="$(STD_LIBS_ss) $(MACRO_LIBS_$*_ss)" \
	$(laypnr_run) flow/place.tcl > $(BUILD)/$*/logs/place.log 2>&1 && \
	$(call stage_done,$@,$(call layout_env,$*) LIBS="$(STD_LIBS_ss) $(MACRO_LIBS_$*_ss)"); }
	$(PYTHON) flow/cell_counts.py $(BUILD)/$*/place.v | tee $(BUILD)/$*/reports/place_counts.rpt

$(BUILD)/%/place.v $(BUILD)/%/place.def: $(BUILD)/%/place.odb ;

# from the clock tree on, the slow and the fast corner are timed together
corner_libs = LIBS="$(STD_LIBS_ss) $(MACRO_LIBS_$(1)_ss)" FAST_LIBS="$(STD_LIBS_ff) $(MACRO_LIBS_$(1)_ff)"

$(BUILD)/%/cts.odb: $(BUILD)/%/place.odb $(CTS_SCRIPTS) $$(FLOW_$$*) $$(SDC_$$*) $$(SHIFT_SDC_$$*)
	$(call stage_unchanged,$@,$(call layout_env,$*) $(call corner_libs,$*),$(BUILD)/$*/cts.def) || { \
	$(call layout_env,$*) $(call corner_libs,$*) \
	$(laypnr_run) flow/cts.tcl > $(BUILD)/$*/logs/cts.log 2>&1 && \
	$(call stage_done,$@,$(call layout_env,$*) $(call corner_libs,$*)); }

$(BUILD)/%/grt.odb: $(BUILD)/%/cts.odb $(GRT_SCRIPTS) $$(FLOW_$$*) $$(SDC_$$*) $$(SHIFT_SDC_$$*)
	$(call stage_unchanged,$@,$(call layout_env,$*) $(call corner_libs,$*),) || { \
	$(call layout_env,$*) $(call corner_libs,$*) \
	$(laypnr_run) flow/grt.tcl > $(BUILD)/$*/logs/grt.log 2>&1 && \
	$(call stage_done,$@,$(call layout_env,$*) $(call corner_libs,$*)); }

$(BUILD)/%/route.odb: $(BUILD)/%/grt.odb $(ROUTE_SCRIPTS) $$(FLOW_$$*) $$(SHIFT_SDC_$$*)
	$(call stage_unchanged,$@,$(call layout_env,$*) $(call corner_libs,$*),) || { \
	$(call layout_env,$*) $(call corner_libs,$*) \
	$(laypnr_run) flow/route.tcl > $(BUILD)/$*/logs/route.log 2>&1 && \
	$(call stage_done,$@,$(call layout_env,$*) $(call corner_libs,$*)); }

# the final database, DEF and netlist are written before extraction, which drops the router's patches
$(BUILD)/%/final.odb: $(BUILD)/%/route.odb $(FINAL_SCRIPTS) $$(FLOW_$$*) $$(SDC_$$*)
	$(call stage_unchanged,$@,$(call layout_env,$*) $(call corner_libs,$*),$(BUILD)/$*/final.def $(BUILD)/$*/final.v $(BUILD)/$*/final.spef) || { \
	$(call layout_env,$*) $(call corner_libs,$*) \
	$(laypnr_run) flow/final.tcl > $(BUILD)/$*/logs/final.log 2>&1 && \
	$(call stage_done,$@,$(call layout_env,$*) $(call corner_libs,$*)); }

$(BUILD)/%/final.def $(BUILD)/%/final.v: $(BUILD)/%/final.odb ;

# abstract and one timing view a mode and corner, each in a session of its own
view_clock_ports = $(if $(VIEW_CLOCK_PORTS_$(1)), VIEW_CLOCK_PORTS="$(VIEW_CLOCK_PORTS_$(1))")
define views_rules
$(BUILD)/$(1)/views/$(1).lef: $(BUILD)/$(1)/$(VIEW_SOURCE).odb flow/views.tcl
	mkdir -p $$(@D)
	$$(call stage_unchanged,$$@,$(call layout_env,$(1)) VIEW=abstract VIEW_SOURCE=$(VIEW_SOURCE),) || { \
	$(call layout_env,$(1)) LIBS="$(STD_LIBS_ss) $(MACRO_LIBS_$(1)_ss)" VIEW=abstract CORNER=ss VIEW_SOURCE=$(VIEW_SOURCE) \
	$$(laypnr_run) flow/views.tcl > $(BUILD)/$(1)/logs/views_lef.log 2>&1 && \
	$$(call stage_done,$$@,$(call layout_env,$(1)) VIEW=abstract VIEW_SOURCE=$(VIEW_SOURCE)); }

$(BUILD)/$(1)/views/$(1)_%.lib: $(BUILD)/$(1)/$(VIEW_SOURCE).odb flow/views.tcl $(SDC_$(1))
	mkdir -p $$(@D)
	$$(call stage_unchanged,$$@,$(call layout_env,$(1)) LIBS="$$(STD_LIBS_$$*) $$(MACRO_LIBS_$(1)_$$*)" VIEW=timing CORNER=$$*$$(call view_clock_ports,$(1)),) || { \
	grep -v '^ *set_driving_cell' $$(SDC_$(1)) > $$(@D)/views_$$*.sdc && \
	$(call layout_env,$(1)) SDC=$$(@D)/views_$$*.sdc LIBS="$$(STD_LIBS_$$*) $$(MACRO_LIBS_$(1)_$$*)" VIEW=timing CORNER=$$* VIEW_SOURCE=$(VIEW_SOURCE) \
	$$(call view_clock_ports,$(1)) $$(laypnr_run) flow/views.tcl > $(BUILD)/$(1)/logs/views_$$*.log 2>&1 && \
	$$(call stage_done,$$@,$(call layout_env,$(1)) LIBS="$$(STD_LIBS_$$*) $$(MACRO_LIBS_$(1)_$$*)" VIEW=timing CORNER=$$*$$(call view_clock_ports,$(1))); }

# shift mode clocks every register from scan_clk at its port, so the pll's clock ports are left out here;
# the shorter stem picks this rule over the one above
$(BUILD)/$(1)/views/$(1)_shift_%.lib: $(BUILD)/$(1)/$(VIEW_SOURCE).odb flow/views.tcl $(SDC_$(1)_shift) $$$$(MACRO_LIBS_$(1)_shift_$$$$*)
	mkdir -p $$(@D)
	$$(call stage_unchanged,$$@,$(call layout_env,$(1)) LIBS="$$(STD_LIBS_$$*) $$(MACRO_LIBS_$(1)_shift_$$*)" VIEW=timing VIEW_MODE=shift CORNER=$$*,) || { \
	grep -v '^ *set_driving_cell' $(SDC_$(1)_shift) > $$(@D)/views_shift_$$*.sdc && \
	$(call layout_env,$(1)) SDC=$$(@D)/views_shift_$$*.sdc LIBS="$$(STD_LIBS_$$*) $$(MACRO_LIBS_$(1)_shift_$$*)" VIEW=timing VIEW_MODE=shift CORNER=$$* \
	VIEW_SOURCE=$(VIEW_SOURCE) $$(laypnr_run) flow/views.tcl > $(BUILD)/$(1)/logs/views_shift_$$*.log 2>&1 && \
	$$(call stage_done,$$@,$(call layout_env,$(1)) LIBS="$$(STD_LIBS_$$*) $$(MACRO_LIBS_$(1)_shift_$$*)" VIEW=timing VIEW_MODE=shift CORNER=$$*); }
endef
$(foreach level,$(LEVELS),$(eval $(call views_rules,$(level))))

# timing views from the parasitics of the sign-off run that judged the layout, one mode and corner a session:
# (1) cell, (2) build folder, (3) build folder whose views of this kind the top's sessions read for the slice
signoff_view_run = $(or $(VIEW_SIGNOFF_$(1)),$(SIGNOFF_DIR)/$(1)$(CONFIG_SUFFIX))
signoff_view_spef = $(call signoff_view_run,$(1))/parasitics/$(subst ss,SS,$(subst tt,TT,$(subst ff,FF,$(2)))).spef
signoff_view_libs = $(subst $(SLICE_VIEWS)/,$(BUILD)/$(2)/$(SIGNOFF_VIEWS)/,$(MACRO_LIBS_$(1)))
signoff_view_env = $(call layout_env,$(1)) BUILD_DIR=$(BUILD)/$(2) VIEW_DIR=$(BUILD)/$(2)/$(SIGNOFF_VIEWS) VIEW_SOURCE=final \
	MACRO_LEFS="$$(or $$(MACRO_LEFS_$(2)),$$(MACRO_LEFS_$(1)))"

# the run's final DEF must equal the one that the database wrote, or its parasitics belong to another layout
signoff_view_same_layout = cmp -s $(call signoff_view_run,$(1))/layout/final.def $(BUILD)/$(1)/final.def || \
	{ echo "FAIL $(2): the sign-off run in $(call signoff_view_run,$(1)) judged another layout than $(BUILD)/$(1)/final.def"; exit 1; }

define signoff_views_rules
$(BUILD)/$(2)/$(SIGNOFF_VIEWS)/$(1)_%.lib: $(BUILD)/$(2)/final.odb $(BUILD)/$(2)/final.def flow/views.tcl $(SDC_$(1)) \
		$$$$(call signoff_view_spef,$(2),$$$$*) \
		$$$$(call signoff_view_libs,$(1)_$$$$*,$(3))
	mkdir -p $$(@D)
	$$(call signoff_view_same_layout,$(2),$$@)
	$$(call stage_unchanged,$$@,$(call signoff_view_env,$(1),$(2)) LIBS="$$(STD_LIBS_$$*) $$(call signoff_view_libs,$(1)_$$*,$(3))" VIEW=timing CORNER=$$* VIEW_SPEF=$$(call signoff_view_spef,$(2),$$*)$$(call view_clock_ports,$(1)),) || { \
	grep -v '^ *set_driving_cell' $$(SDC_$(1)) > $$(@D)/views_$$*.sdc && \
	$(call signoff_view_env,$(1),$(2)) SDC=$$(@D)/views_$$*.sdc LIBS="$$(STD_LIBS_$$*) $$(call signoff_view_libs,$(1)_$$*,$(3))" VIEW=timing CORNER=$$* \
	VIEW_SPEF=$$(call signoff_view_spef,$(2),$$*) $$(call view_clock_ports,$(1)) $$(laypnr_run) flow/views.tcl > $(BUILD)/$(2)/logs/views_signoff_$$*.log 2>&1 && \
	$$(call stage_done,$$@,$(call signoff_view_env,$(1),$(2)) LIBS="$$(STD_LIBS_$$*) $$(call signoff_view_libs,$(1)_$$*,$(3))" VIEW=timing CORNER=$$* VIEW_SPEF=$$(call signoff_view_spef,$(2),$$*)$$(call view_clock_ports,$(1))); }

$(BUILD)/$(2)/$(SIGNOFF_VIEWS)/$(1)_shift_%.lib: $(BUILD)/$(2)/final.odb $(BUILD)/$(2)/final.def flow/views.tcl $(SDC_$(1)_shift) \
		$$$$(call signoff_view_spef,$(2),$$$$*) \
		$$$$(call signoff_view_libs,$(1)_shift_$$$$*,$(3))
	mkdir -p $$(@D)
	$$(call signoff_view_same_layout,$(2),$$@)
	$$(call stage_unchanged,$$@,$(call signoff_view_env,$(1),$(2)) LIBS="$$(STD_LIBS_$$*) $$(call signoff_view_libs,$(1)_shift_$$*,$(3))" VIEW=timing VIEW_MODE=shift CORNER=$$* VIEW_SPEF=$$(call signoff_view_spef,$(2),$$*),) || { \
	grep -v '^ *set_driving_cell' $(SDC_$(1)_shift) > $$(@D)/views_shift_$$*.sdc && \
	$(call signoff_view_env,$(1),$(2)) SDC=$$(@D)/views_shift_$$*.sdc LIBS="$$(STD_LIBS_$$*) $$(call signoff_view_libs,$(1)_shift_$$*,$(3))" VIEW=timing VIEW_MODE=shift CORNER=$$* \
	VIEW_SPEF=$$(call signoff_view_spef,$(2),$$*) $$(laypnr_run) flow/views.tcl > $(BUILD)/$(2)/logs/views_signoff_shift_$$*.log 2>&1 && \
	$$(call stage_done,$$@,$(call signoff_view_env,$(1),$(2)) LIBS="$$(STD_LIBS_$$*) $$(call signoff_view_libs,$(1)_shift_$$*,$(3))" VIEW=timing VIEW_MODE=shift CORNER=$$* VIEW_SPEF=$$(call signoff_view_spef,$(2),$$*)); }

# views that are current by date are checked against the run again
.PHONY: views-signoff-$(2)
views-signoff-$(2): $(foreach corner,$(CORNERS),$(BUILD)/$(2)/$(SIGNOFF_VIEWS)/$(1)_$(corner).lib $(BUILD)/$(2)/$(SIGNOFF_VIEWS)/$(1)_shift_$(corner).lib)
	@$$(call signoff_view_same_layout,$(2),$$@)
	@echo "$$@: views of $(BUILD)/$(2) from the parasitics of $$(call signoff_view_run,$(2)) in $(BUILD)/$(2)/$(SIGNOFF_VIEWS)"
endef
$(foreach set,$(SIGNOFF_VIEW_SETS),$(eval $(call signoff_views_rules,$(word 1,$(subst :, ,$(set))),$(word 2,$(subst :, ,$(set))),$(word 3,$(subst :, ,$(set))))))

# equivalence of the placed netlist with the RTL, with scan held off and the scan outputs left out;
# the checker refuses paths through the build link, so libraries are named by their real paths
EQ_CLOCKS_pcr_slice := clk
EQ_CLOCKS_pcr_top := ref_clk scan_clk
EQ_CONSTANTS_pcr_slice := scan_en: 0
EQ_CONSTANTS_pcr_top := scan_en: 0, scan_mode: 0

$(BUILD)/%/equivalence/pass: $(BUILD)/%/place.v $(BUILD)/%/synth/synth.v tools/eq_netlist.py tools/eq_job.sh $$(RTL_$$*)
	rm -rf $(BUILD)/$*/equivalence
	mkdir -p $(BUILD)/$*/equivalence/in
	$(GATESYN) ref --top $* $(foreach lib,$(STD_LIBS_ss) $(SYNTH_MACRO_LIBS_$*),--lib $(lib)) \
		$(foreach box,$(BLACKBOXES_$*),--blackbox $(box)) --remove-port scan_out \
		--findings $(BUILD)/$*/equivalence/in/findings.txt -o $(BUILD)/$*/equivalence/in/ref.v $(RTL_$*) \
		> $(BUILD)/$*/equivalence/ref.log 2>&1
	$(PYTHON) tools/eq_netlist.py --remove-port scan_out $< > $(BUILD)/$*/equivalence/in/net.v
	cp -r $(BUILD)/$*/synth/stages $(BUILD)/$*/equivalence/in/stages
	tools/eq_job.sh $* "$(EQ_CLOCKS_$*)" "$(EQ_CONSTANTS_$*)" $(EQCHECK_WALL) $(THREADS) \
		$(realpath $(STD_LIBS_ss) $(SYNTH_MACRO_LIBS_$*)) > $(BUILD)/$*/equivalence/job.yaml
	cd $$(realpath $(BUILD)/$*/equivalence) && timeout $$(( $(EQCHECK_WALL) + 300 )) $(EQCHECK) --config job.yaml > eqcheck.log 2>&1
	touch $@

# picture of the placed slice
runs/pcr_slice_place.png: $(BUILD)/pcr_slice/place.def flow/picture.tcl
	mkdir -p $(@D)
	rm -f $@
	QT_QPA_PLATFORM=offscreen $(call layout_env,pcr_slice) DEF=$< IMAGE=$@ \
	timeout 600 $(OPENROAD) -no_init -threads $(THREADS) -exit flow/picture.tcl > $(BUILD)/pcr_slice/logs/picture.log 2>&1
	test -s $@

# picture of the routed slice as its supply sees it: M5 and M6 straps, memories and the east pin edge
runs/pcr_slice_route.png: $(BUILD)/pcr_slice/final.def flow/picture.tcl
	mkdir -p $(@D)
	rm -f $@
	QT_QPA_PLATFORM=offscreen $(call layout_env,pcr_slice) DEF=$< IMAGE=$@ IMAGE_WIDTH=560 SUPPLY_VIEW=1 HIDDEN_LAYERS="M1 M2 M3 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8" \
	timeout 600 $(OPENROAD) -no_init -threads $(THREADS) -exit flow/picture.tcl > $(BUILD)/pcr_slice/logs/picture_route.log 2>&1
	test -s $@

# picture of the placed top, slices and PLL as their abstracts
runs/pcr_top_place.png: $(BUILD)/pcr_top/place.def flow/picture.tcl
	mkdir -p $(@D)
	rm -f $@
	QT_QPA_PLATFORM=offscreen $(call layout_env,pcr_top) DEF=$< IMAGE=$@ IMAGE_WIDTH=480 \
	timeout 600 $(OPENROAD) -no_init -threads $(THREADS) -exit flow/picture.tcl > $(BUILD)/pcr_top/logs/picture.log 2>&1
	test -s $@

# picture of the routed top, with M4 to M6 shown; M7 is mostly power straps over the slices
runs/pcr_top_route.png: $(BUILD)/pcr_top/final.def flow/picture.tcl
	mkdir -p $(@D)
	rm -f $@
	QT_QPA_PLATFORM=offscreen $(call layout_env,pcr_top) DEF=$< IMAGE=$@ IMAGE_WIDTH=480 HIDDEN_LAYERS="M1 M2 M3 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8" \
	timeout 600 $(OPENROAD) -no_init -threads $(THREADS) -exit flow/picture.tcl > $(BUILD)/pcr_top/logs/picture_route.log 2>&1
	test -s $@
