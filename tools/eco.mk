# synthesis of release 2.1's RTL with release 2.0's script and settings, for the equivalence of the ECO's layout; only
# the RTL files differ, and the longer stem picks this rule over the plain one
eco_synth_settings = $(subst RTL_FILES="$(RTL_$*)",RTL_FILES="$(ECO_RTL_$*)",$(synth_settings))

$(BUILD)/%_eco/synth/synth.v: $$(ECO_RTL_$$*) $$(SDC_$$*) tools/synth.tcl $$(SYNTH_MACRO_LIBS_$$*)
	$(call stage_unchanged,$@,$(eco_synth_settings),) || { \
	rm -rf $(@D).new && mkdir -p $(@D).new && \
	TOP=$* SYNTH_DIR=$(@D).new $(eco_synth_settings) \
	timeout $(SYNTH_TIMEOUT) $(GATESYN) --run-record $(@D).new/run.json tools/synth.tcl > $(@D).new/synth.log 2>&1 && \
	$(PYTHON) flow/cell_counts.py $(@D).new/synth.v | tee $(@D).new/counts.rpt && \
	rm -rf $(@D) && mv $(@D).new $(@D) && \
	$(call stage_done,$@,$(eco_synth_settings)); }

# the ECO's session reads release 2.0's routed database and writes its own in BUILD/LEVEL_eco; the top reads the
# ECO's slice views in place of release 2.0's
ECO_SCRIPTS := flow/load.tcl flow/checks.tcl flow/clock_report.tcl flow/eco_spares.tcl
eco_slice_views = $(subst $(BUILD)/pcr_slice/views/,$(BUILD)/pcr_slice_eco/views/,$(1))
eco_env = $(call eco_slice_views,$(call layout_env,$(1)) $(call corner_libs,$(1))) BUILD_DIR=$(BUILD)/$(1)_eco \
	BASE_DIR=$(BUILD)/$(1) ECO_EDITS=$(BUILD)/$(1)_eco/eco_edits.tcl ECO_METAL="$(ECO_METAL_$(1))"

$(BUILD)/%_eco/eco_edits.tcl: eco/%.eco $(BUILD)/%/final.def $(BUILD)/%/final.v flow/eco_map.py
	mkdir -p $(@D)/reports
	$(PYTHON) flow/eco_map.py $< --def $(BUILD)/$*/final.def --netlist $(BUILD)/$*/final.v --tcl $@ \
		--report $(@D)/reports/eco_map.rpt

$(BUILD)/%_eco/final.odb: $(BUILD)/%/final.odb $(BUILD)/%_eco/eco_edits.tcl $(ECO_SCRIPTS) $$(ECO_METAL_$$*) \
		$$(FLOW_$$*) $$(SDC_$$*) $$(SHIFT_SDC_$$*) $$(call eco_slice_views,$$(MACRO_LIBS_$$*_ss) $$(MACRO_LIBS_$$*_ff))
	mkdir -p $(@D)/reports $(@D)/logs
	$(call stage_unchanged,$@,$(call eco_env,$*),$(@D)/final.def $(@D)/final.v $(@D)/final.spef) || { \
	$(call eco_env,$*) $(laypnr_run) flow/eco_spares.tcl > $(@D)/logs/eco.log 2>&1 && \
	$(call stage_done,$@,$(call eco_env,$*)); }

$(BUILD)/%_eco/final.def $(BUILD)/%_eco/final.v $(BUILD)/%_eco/final.spef: $(BUILD)/%_eco/final.odb ;

# abstract and timing views of the ECO's slice under the slice's own names, one mode and corner a session
ECO_SLICE := $(BUILD)/pcr_slice_eco
eco_view_env = $(call layout_env,pcr_slice) BUILD_DIR=$(ECO_SLICE) VIEW_SOURCE=final

$(ECO_SLICE)/views/pcr_slice.lef: $(ECO_SLICE)/final.odb flow/views.tcl
	mkdir -p $(@D)
	$(call stage_unchanged,$@,$(eco_view_env) VIEW=abstract,) || { \
	$(eco_view_env) LIBS="$(STD_LIBS_ss) $(MACRO_LIBS_pcr_slice_ss)" VIEW=abstract CORNER=ss \
	$(laypnr_run) flow/views.tcl > $(ECO_SLICE)/logs/views_lef.log 2>&1 && \
	$(call stage_done,$@,$(eco_view_env) VIEW=abstract); }

$(ECO_SLICE)/views/pcr_slice_%.lib: $(ECO_SLICE)/final.odb flow/views.tcl $(SDC_pcr_slice)
	mkdir -p $(@D)
	$(call stage_unchanged,$@,$(eco_view_env) LIBS="$(STD_LIBS_$*) $(MACRO_LIBS_pcr_slice_$*)" VIEW=timing CORNER=$*,) || { \
	grep -v '^ *set_driving_cell' $(SDC_pcr_slice) > $(@D)/views_$*.sdc && \
	$(eco_view_env) SDC=$(@D)/views_$*.sdc LIBS="$(STD_LIBS_$*) $(MACRO_LIBS_pcr_slice_$*)" VIEW=timing CORNER=$* \
	$(laypnr_run) flow/views.tcl > $(ECO_SLICE)/logs/views_$*.log 2>&1 && \
	$(call stage_done,$@,$(eco_view_env) LIBS="$(STD_LIBS_$*) $(MACRO_LIBS_pcr_slice_$*)" VIEW=timing CORNER=$*); }

$(ECO_SLICE)/views/pcr_slice_shift_%.lib: $(ECO_SLICE)/final.odb flow/views.tcl $(SDC_pcr_slice_shift)
	mkdir -p $(@D)
	$(call stage_unchanged,$@,$(eco_view_env) LIBS="$(STD_LIBS_$*) $(MACRO_LIBS_pcr_slice_shift_$*)" VIEW=timing VIEW_MODE=shift CORNER=$*,) || { \
	grep -v '^ *set_driving_cell' $(SDC_pcr_slice_shift) > $(@D)/views_shift_$*.sdc && \
	$(eco_view_env) SDC=$(@D)/views_shift_$*.sdc LIBS="$(STD_LIBS_$*) $(MACRO_LIBS_pcr_slice_shift_$*)" \
	VIEW=timing VIEW_MODE=shift CORNER=$* \
	$(laypnr_run) flow/views.tcl > $(ECO_SLICE)/logs/views_shift_$*.log 2>&1 && \
	$(call stage_done,$@,$(eco_view_env) LIBS="$(STD_LIBS_$*) $(MACRO_LIBS_pcr_slice_shift_$*)" VIEW=timing VIEW_MODE=shift CORNER=$*); }

.PHONY: eco-views
eco-views: $(ECO_SLICE)/views/pcr_slice.lef $(foreach corner,$(CORNERS),$(ECO_SLICE)/views/pcr_slice_$(corner).lib $(ECO_SLICE)/views/pcr_slice_shift_$(corner).lib)

# the ECO's top abstract, for the hand-off
$(BUILD)/pcr_top_eco/views/pcr_top.lef: $(BUILD)/pcr_top_eco/final.odb flow/views.tcl
	mkdir -p $(@D)
	$(call stage_unchanged,$@,$(call eco_env,pcr_top) VIEW=abstract VIEW_SOURCE=final,) || { \
	$(call eco_env,pcr_top) LIBS="$(STD_LIBS_ss) $(call eco_slice_views,$(MACRO_LIBS_pcr_top_ss))" VIEW=abstract CORNER=ss \
	VIEW_SOURCE=final $(laypnr_run) flow/views.tcl > $(BUILD)/pcr_top_eco/logs/views_lef.log 2>&1 && \
	$(call stage_done,$@,$(call eco_env,pcr_top) VIEW=abstract VIEW_SOURCE=final); }
