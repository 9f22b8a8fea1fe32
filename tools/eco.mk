# synthesis of the patched RTL with release 1.2's script and settings; only the RTL files differ, and the
# shorter stem picks this rule over the plain one
eco_synth_settings = $(subst RTL_FILES="$(RTL_pcr_slice)",RTL_FILES="$(ECO_RTL)",$(synth_settings))

$(BUILD)/%_eco/synth/synth.v: $$(ECO_RTL) $$(SDC_$$*) tools/synth.tcl $$(SYNTH_MACRO_LIBS_$$*)
	$(call stage_unchanged,$@,$(eco_synth_settings),) || { \
	rm -rf $(@D).new && mkdir -p $(@D).new && \
	TOP=$* SYNTH_DIR=$(@D).new $(eco_synth_settings) \
	timeout $(SYNTH_TIMEOUT) $(GATESYN) --run-record $(@D).new/run.json tools/synth.tcl > $(@D).new/synth.log 2>&1 && \
	$(PYTHON) flow/cell_counts.py $(@D).new/synth.v | tee $(@D).new/counts.rpt && \
	rm -rf $(@D) && mv $(@D).new $(@D) && \
	$(call stage_done,$@,$(eco_synth_settings)); }

# the ECO's sessions run with the slice's settings in their own folder, and repair hold in shift mode too
eco_env = $(call layout_env,pcr_slice) $(call corner_libs,pcr_slice) BUILD_DIR=$(ECO_DIR) BASE_DIR=$(ECO_BASE) \
	SHIFT_SDC=$(SDC_pcr_slice_shift)
ECO_SCRIPTS := flow/load.tcl flow/checks.tcl flow/clock_report.tcl flow/eco_netlist.tcl

# netlist edit, placement of the new cells, global route and repair in one session, since the router's incremental
# updates cover only the edits of the session that starts them
$(ECO_DIR)/eco_3_grt.odb: $(ECO_BASE)/final.odb $(ECO_DIR)/eco_changes.tcl flow/eco.tcl $(ECO_SCRIPTS) $(FLOW_pcr_slice) \
		$(SDC_pcr_slice) $(SDC_pcr_slice_shift)
	mkdir -p $(ECO_DIR)/reports $(ECO_DIR)/logs
	$(call stage_unchanged,$@,$(eco_env),$(ECO_DIR)/eco_1_netlist.odb $(ECO_DIR)/eco_2_place.odb) || { \
	$(eco_env) ECO_CHANGES=$(ECO_DIR)/eco_changes.tcl \
	$(laypnr_run) flow/eco.tcl > $(ECO_DIR)/logs/eco.log 2>&1 && \
	$(call stage_done,$@,$(eco_env)); }

$(ECO_DIR)/eco_1_netlist.odb $(ECO_DIR)/eco_2_place.odb: $(ECO_DIR)/eco_3_grt.odb ;

# detailed route, hold on extracted wires, antennas and fill; the final database, DEF and netlist are written before
# extraction, as in the plain flow
$(ECO_DIR)/final.odb: $(ECO_DIR)/eco_3_grt.odb flow/eco_route.tcl $(ECO_SCRIPTS) $(FLOW_pcr_slice) $(SDC_pcr_slice) $(SDC_pcr_slice_shift)
	$(call stage_unchanged,$@,$(eco_env),$(ECO_DIR)/eco_4_route.odb $(ECO_DIR)/final.def $(ECO_DIR)/final.v $(ECO_DIR)/final.spef) || { \
	$(eco_env) \
	$(laypnr_run) flow/eco_route.tcl > $(ECO_DIR)/logs/eco_route.log 2>&1 && \
	$(call stage_done,$@,$(eco_env)); }

$(ECO_DIR)/eco_4_route.odb $(ECO_DIR)/final.def $(ECO_DIR)/final.v $(ECO_DIR)/final.spef: $(ECO_DIR)/final.odb ;

# abstract and timing views under the slice's own names, one mode and corner a session, as release 1.2's
$(ECO_DIR)/views/pcr_slice.lef: $(ECO_DIR)/final.odb flow/views.tcl
	mkdir -p $(@D)
	$(call stage_unchanged,$@,$(call layout_env,pcr_slice) BUILD_DIR=$(ECO_DIR) VIEW=abstract VIEW_SOURCE=final,) || { \
	$(call layout_env,pcr_slice) BUILD_DIR=$(ECO_DIR) LIBS="$(STD_LIBS_ss) $(MACRO_LIBS_pcr_slice_ss)" VIEW=abstract CORNER=ss VIEW_SOURCE=final \
	$(laypnr_run) flow/views.tcl > $(ECO_DIR)/logs/views_lef.log 2>&1 && \
	$(call stage_done,$@,$(call layout_env,pcr_slice) BUILD_DIR=$(ECO_DIR) VIEW=abstract VIEW_SOURCE=final); }

$(ECO_DIR)/views/pcr_slice_%.lib: $(ECO_DIR)/final.odb flow/views.tcl $(SDC_pcr_slice)
	mkdir -p $(@D)
	$(call stage_unchanged,$@,$(call layout_env,pcr_slice) BUILD_DIR=$(ECO_DIR) LIBS="$(STD_LIBS_$*) $(MACRO_LIBS_pcr_slice_$*)" VIEW=timing CORNER=$*,) || { \
	grep -v '^ *set_driving_cell' $(SDC_pcr_slice) > $(@D)/views_$*.sdc && \
	$(call layout_env,pcr_slice) BUILD_DIR=$(ECO_DIR) SDC=$(@D)/views_$*.sdc LIBS="$(STD_LIBS_$*) $(MACRO_LIBS_pcr_slice_$*)" VIEW=timing CORNER=$* \
	VIEW_SOURCE=final $(laypnr_run) flow/views.tcl > $(ECO_DIR)/logs/views_$*.log 2>&1 && \
	$(call stage_done,$@,$(call layout_env,pcr_slice) BUILD_DIR=$(ECO_DIR) LIBS="$(STD_LIBS_$*) $(MACRO_LIBS_pcr_slice_$*)" VIEW=timing CORNER=$*); }

$(ECO_DIR)/views/pcr_slice_shift_%.lib: $(ECO_DIR)/final.odb flow/views.tcl $(SDC_pcr_slice_shift)
	mkdir -p $(@D)
	$(call stage_unchanged,$@,$(call layout_env,pcr_slice) BUILD_DIR=$(ECO_DIR) LIBS="$(STD_LIBS_$*) $(MACRO_LIBS_pcr_slice_shift_$*)" VIEW=timing VIEW_MODE=shift CORNER=$*,) || { \
	grep -v '^ *set_driving_cell' $(SDC_pcr_slice_shift) > $(@D)/views_shift_$*.sdc && \
	$(call layout_env,pcr_slice) BUILD_DIR=$(ECO_DIR) SDC=$(@D)/views_shift_$*.sdc LIBS="$(STD_LIBS_$*) $(MACRO_LIBS_pcr_slice_shift_$*)" \
	VIEW=timing VIEW_MODE=shift CORNER=$* VIEW_SOURCE=final \
	$(laypnr_run) flow/views.tcl > $(ECO_DIR)/logs/views_shift_$*.log 2>&1 && \
	$(call stage_done,$@,$(call layout_env,pcr_slice) BUILD_DIR=$(ECO_DIR) LIBS="$(STD_LIBS_$*) $(MACRO_LIBS_pcr_slice_shift_$*)" VIEW=timing VIEW_MODE=shift CORNER=$*); }

# points of the cut netlists that differ, each decided by the checker; it refuses paths through the build link
$(ECO_DIR)/eco_points/points.txt: $(ECO_DIR)/eco_points/in/new.v tools/eco_points.sh tools/eco_points.py
	rm -f $(@D)/report.json $@
	tools/eco_points.sh pcr_slice $(EQCHECK_WALL) $(THREADS) $(realpath $(STD_LIBS_ss) $(SYNTH_MACRO_LIBS_pcr_slice)) > $(@D)/job.yaml
	cd $$(realpath $(@D)) && timeout $$(( $(EQCHECK_WALL) + 300 )) $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; \
		status=$$?; [ $$status -le 2 ] || { tail -5 eqcheck.log; exit 1; }
	$(PYTHON) tools/eco_points.py $(@D)/report.json > $@.new && mv $@.new $@
