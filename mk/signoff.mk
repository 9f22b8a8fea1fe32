SIGNOFF_DIR := $(BUILD)/signoff
SIGNOFF_RESULTS := $(SIGNOFF_DIR)/results.txt
SUPPLY_VOLTS := 0.7

# the layout's thread count stays pinned for repeatable layouts; sign-off's jobs only change its wall time
SIGNOFF_JOBS ?= $(THREADS)
MACROS_pcr_slice := 14
MACROS_pcr_top := 5

# one step of the whole run: its log and verdict, and the rest goes on after a failure
signoff_step = if ( $(2) ) > $(SIGNOFF_DIR)/$(1).log 2>&1; then echo "pass  $(1)" | tee -a $(SIGNOFF_RESULTS); \
	else echo "FAIL  $(1) (log $(SIGNOFF_DIR)/$(1).log)" | tee -a $(SIGNOFF_RESULTS); tail -5 $(SIGNOFF_DIR)/$(1).log; fi

# the project's own checks of one pair of layouts: (1) the slice's sign-off run, (2) the top's, (3) the slice's build
# folder, (4) the make target, (5) the top's build folder; an ECO's spare cells are counted against its base layout's
define own_checks
	@$(call signoff_step,flat-timing,$(MAKE) --no-print-directory flat-timing SLICE_SIGNOFF=$(1) \
		TOP_SIGNOFF=$(2) FLAT_OUT=$(SIGNOFF_DIR)/flat_timing)
	@$(call signoff_step,scan-shift-pcr_slice,$(MAKE) --no-print-directory scan-shift-pcr_slice SIM_DIR=$(SIGNOFF_DIR)/sim \
		SIM_NETLIST_pcr_slice=$(3)/final.v SCAN_REPORT_pcr_slice=$(3)/reports/scan_chains.rpt)
	@$(call signoff_step,scan-shift-pcr_top,$(MAKE) --no-print-directory scan-shift-pcr_top SIM_DIR=$(SIGNOFF_DIR)/sim \
		SIM_NETLIST_pcr_slice=$(3)/final.v SCAN_REPORT_pcr_slice=$(3)/reports/scan_chains.rpt \
		SIM_NETLIST_pcr_top=$(5)/final.v SCAN_REPORT_pcr_top=$(5)/reports/scan_chains.rpt)
	@$(call signoff_step,reset-x-pcr_slice,$(MAKE) --no-print-directory reset-x-pcr_slice SIM_DIR=$(SIGNOFF_DIR)/sim \
		SIM_NETLIST_pcr_slice=$(3)/final.v)
	@$(call signoff_step,reset-x-pcr_top,$(MAKE) --no-print-directory reset-x-pcr_top SIM_DIR=$(SIGNOFF_DIR)/sim \
		SIM_NETLIST_pcr_slice=$(3)/final.v SIM_NETLIST_pcr_top=$(5)/final.v)
	@$(call signoff_step,drop-targets,$(PYTHON) scripts/ir_targets.py --top $(2) --slice $(1) --volts $(SUPPLY_VOLTS))
	@$(call signoff_step,cells-pcr_slice,$(PYTHON) flow/cell_counts.py $(3)/final.v --macros $(MACROS_pcr_slice))
	@$(call signoff_step,cells-pcr_top,$(PYTHON) flow/cell_counts.py $(5)/final.v --macros $(MACROS_pcr_top))
	@$(call signoff_step,spares-pcr_slice,$(PYTHON) scripts/check_spares.py --def $(3)/final.def --settings $(FLOW_pcr_slice) \
		$(call spare_start,$(3),pcr_slice) $(foreach lef,$(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS_pcr_slice),--lef $(lef)))
	@$(call signoff_step,spares-pcr_top,$(PYTHON) scripts/check_spares.py --def $(5)/final.def --settings $(FLOW_pcr_top) \
		$(call spare_start,$(5),pcr_top) $(foreach lef,$(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS_pcr_top),--lef $(lef)))
	@$(call signoff_step,floorplan-pcr_slice,$(PYTHON) scripts/check_floorplan.py pcr_slice \
		--def $(3)/final.def --start-def $(BUILD)/pcr_slice/floorplan.def --settings $(FLOW_pcr_slice) \
		--limits signoff/pcr_slice$(BASE_SUFFIX).limits.toml $(foreach lef,$(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS_pcr_slice),--lef $(lef)))
	@$(call signoff_step,floorplan-pcr_top,$(PYTHON) scripts/check_floorplan.py pcr_top \
		--def $(5)/final.def --start-def $(BUILD)/pcr_top/floorplan.def --settings $(FLOW_pcr_top) \
		--limits signoff/pcr_top$(BASE_SUFFIX).limits.toml $(foreach lef,$(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS_pcr_top),--lef $(lef)))
	@passed=$$(grep -c '^pass' $(SIGNOFF_RESULTS)); failed=$$(grep -c '^FAIL' $(SIGNOFF_RESULTS)); \
	echo "make $(4): $$passed passed, $$failed failed; only SIGNOFF PASS of both levels and no failure here is signed off"; \
	[ $$failed -eq 0 ]
endef

# an ECO's spare cells are judged against the layout that they were placed in
spare_start = $(if $(filter-out $(BUILD)/$(2),$(1)),--start-def $(BUILD)/$(2)/final.def --eco-report $(1)/reports/spares_used.rpt)

# both levels laid out from rtl/, both whole sign-off runs, then the own checks; the slice's whole run must stand
# before the top's, whose level check and power read it. Each release's own commit signs off that release
.PHONY: signoff
signoff: gds-pcr_slice views-pcr_slice gds-pcr_top
	@mkdir -p $(SIGNOFF_DIR)
	@rm -f $(SIGNOFF_RESULTS)
	@$(call signoff_step,signoff-pcr_slice$(CONFIG_SUFFIX),signoff run signoff/pcr_slice$(CONFIG_SUFFIX).toml -j $(SIGNOFF_JOBS))
	@$(call signoff_step,signoff-pcr_top$(CONFIG_SUFFIX),signoff run signoff/pcr_top$(CONFIG_SUFFIX).toml -j $(SIGNOFF_JOBS))
	$(call own_checks,$(SIGNOFF_DIR)/pcr_slice$(CONFIG_SUFFIX),$(SIGNOFF_DIR)/pcr_top$(CONFIG_SUFFIX),$(BUILD)/pcr_slice$(FOLDER_SUFFIX),signoff,$(BUILD)/pcr_top$(FOLDER_SUFFIX))

# the top's clocks start at the pll's outputs, which its timing model shows as pins of their own
VIEW_CLOCK_PORTS_pcr_top := clk_core:u_clocking/u_pll/clk_core:pll_clk_core clk_axi:u_clocking/u_pll/clk_axi:pll_clk_axi

# timing views of the hand-off and the model check: the flow's own (views) or those from sign-off's parasitics of the
# same layout (views_signoff); with the latter a model may read at most 10 ps slower than the layout, with the
# former 25 ps, the rule of release 1.2
VIEW_PARASITICS ?= signoff
VIEW_FOLDER = $(if $(filter signoff,$(VIEW_PARASITICS)),$(SIGNOFF_VIEWS),views)
MODEL_SLOWER_PS ?= $(if $(filter signoff,$(VIEW_PARASITICS)),10,25)

# the top's timing models against its routed layout with sign-off's parasitics, one mode and corner at a time; the
# layout side reads the slice's model of the same mode
MODEL_CHECK_DIR ?= $(BUILD)/top_model_check
MODEL_VIEWS ?= $(BUILD)/pcr_top/$(VIEW_FOLDER)
MODEL_SLICE_VIEWS ?= $(BUILD)/pcr_slice/$(VIEW_FOLDER)
MODEL_MODES ?= func shift
MODEL_CORNERS ?= $(CORNERS)
model_view = $(if $(filter func,$(1)),$(2)_$(3),$(2)_$(1)_$(3))
.PHONY: top-model-check
top-model-check: $(foreach mode,$(MODEL_MODES),$(foreach corner,$(MODEL_CORNERS),\
		$(MODEL_VIEWS)/$(call model_view,$(mode),pcr_top,$(corner)).lib $(MODEL_SLICE_VIEWS)/$(call model_view,$(mode),pcr_slice,$(corner)).lib))
	@status=0; for mode in $(MODEL_MODES); do for corner in $(MODEL_CORNERS); do \
	  view=$$corner; [ $$mode = func ] || view=$${mode}_$$corner; out=$(MODEL_CHECK_DIR)/$$mode/$$corner; \
	  settings="MODEL_MODE=$$mode MODEL_CORNER=$$corner MODEL_OUT=$$out TOP_DIR=$(TOP_SIGNOFF) PLATFORM_DIR=$(PLATFORM_DIR) \
	    PLL_LIB=views/pcr_pll_$$corner.lib SLICE_LIB=$(MODEL_SLICE_VIEWS)/pcr_slice_$$view.lib MODEL_LIB=$(MODEL_VIEWS)/pcr_top_$$view.lib \
	    MODEL_SLOWER_PS=$(MODEL_SLOWER_PS)"; \
	  mkdir -p $$out; rm -f $$out/*.log $$out/*.tsv $$out/compare.txt; \
	  env $$settings MODEL_SIDE=layout $(FLAT_STA) -no_splash -exit scripts/top_model_check.tcl > $$out/layout.log 2>&1 && \
	  env $$settings MODEL_SIDE=model $(FLAT_STA) -no_splash -exit scripts/top_model_check.tcl > $$out/model.log 2>&1; \
	  code=$$?; line=$$(grep -hE '^(PASS|FAIL) ' $$out/*.log | tail -1); \
	  [ -n "$$line" ] || line="FAIL model check at $$corner in $$mode ended without a verdict"; \
	  [ $$code -eq 0 ] || status=1; echo "$$mode $$corner: $$line"; \
	done; done; exit $$status

# bad models and a bad netlist given to the model check, made from the models under test and the top's sign-off run
MODEL_CASES_DIR ?= $(BUILD)/model_check_cases
.PHONY: model-check-cases
model-check-cases: $(MODEL_VIEWS)/pcr_top_ss.lib $(MODEL_VIEWS)/pcr_top_shift_ss.lib
	tests/check_model_cases.sh $(MODEL_CASES_DIR) $(MODEL_VIEWS) $(TOP_SIGNOFF) $(MODEL_SLOWER_PS) VIEW_PARASITICS=$(VIEW_PARASITICS)

# hand-off of each level: layout, abstract, timing views, netlist, parasitics, constraints and reports; the
# parasitics and the constraints as timed are sign-off's, so its runs of these layouts must stand under SIGNOFF_DIR
HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_RUNS := $(BUILD)/handoff_runs
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift

# build folder of each level and its whole sign-off run under SIGNOFF_DIR
handoff_build = $(BUILD)/$(1)$(FOLDER_SUFFIX)
handoff_run = $(SIGNOFF_DIR)/$(1)$(CONFIG_SUFFIX)
handoff_views = $(call handoff_build,$(1))/views/$(1).lef \
	$(foreach corner,$(CORNERS),$(call handoff_build,$(1))/$(VIEW_FOLDER)/$(1)_$(corner).lib) \
	$(foreach corner,$(CORNERS),$(call handoff_build,$(1))/$(VIEW_FOLDER)/$(1)_shift_$(corner).lib)
HANDOFF_PLL := views/pcr_pll.lef views/pcr_pll_ss.lib views/pcr_pll_tt.lib views/pcr_pll_ff.lib views/pcr_pll_model.sv

# copy a file and note where it came from
handoff_copy = cp $(1) $(HANDOFF_DIR)/$(3)/$(2) && echo "$(2) $(1)" >> $(HANDOFF_DIR)/$(3)/sources.txt

# what the hand-off and its reports take from each level's sign-off run, which must be a whole one
HANDOFF_RUN_REPORTS := layout/final.def layout/final.v $(foreach corner,$(HANDOFF_CORNERS),parasitics/$(corner).spef) \
	$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),timing/$(mode)/$(corner)/effective.sdc)) \
	$(foreach rail,VDD VSS,ir/$(rail).log ir/$(rail).voltage.csv)
whole_run = $(PYTHON) scripts/whole_run.py $(1) $(call handoff_run,$(2)) $(HANDOFF_RUN_REPORTS)

.PHONY: handoff handoff-%
handoff: $(foreach level,$(LEVELS),handoff-$(level))
	@for level in $(LEVELS); do echo "$$level: $$(ls $(HANDOFF_DIR)/$$level | wc -l) files in $(HANDOFF_DIR)/$$level"; done
	@echo "handoff: $$(grep -c ' FAIL$$' $(HANDOFF_DIR)/pcr_top/ir.rpt) drop figures over their limit (ir.rpt)"

handoff-%: $$(call handoff_build,$$*)/final.gds $$(call handoff_build,$$*)/final.def $$(call handoff_views,$$*)
	@$(call whole_run,handoff-$*,$*)
	@cmp -s $(call handoff_run,$*)/layout/final.def $(call handoff_build,$*)/final.def || \
		{ echo "FAIL handoff-$*: the sign-off run in $(call handoff_run,$*) judged another layout than $(call handoff_build,$*)/final.def"; exit 1; }
	rm -rf $(HANDOFF_DIR)/$*
	mkdir -p $(HANDOFF_DIR)/$*

# layout, netlist and views
	$(foreach type,odb def gds v,$(call handoff_copy,$(call handoff_build,$*)/final.$(type),$*.$(type),$*) && ) true
	$(foreach file,$(call handoff_views,$*) $(if $(filter pcr_top,$*),$(HANDOFF_PLL)),$(call handoff_copy,$(file),$(notdir $(file)),$*) && ) true

# spare cells of the final layout, which must pass their check
	$(PYTHON) scripts/check_spares.py --def $(call handoff_build,$*)/final.def --settings $(FLOW_$*) \
		$(call spare_start,$(call handoff_build,$*),$*) \
		$(foreach lef,$(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS_$*),--lef $(lef)) --report $(HANDOFF_DIR)/$*/spares.rpt
	$(if $(FOLDER_SUFFIX),$(call handoff_copy,$(call handoff_build,$*)/reports/spares_used.rpt,spares_used.rpt,$*))

# parasitics and constraints, as sign-off timed the layout
	$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_copy,$(call handoff_run,$*)/parasitics/$(corner).spef,$*_$(corner).spef,$*) && ) true
	$(foreach mode,$(HANDOFF_MODES),$(call handoff_copy,constraints/$*_$(mode).sdc,$*_$(mode).sdc,$*) && \
		$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_copy,$(call handoff_run,$*)/timing/$(mode)/$(corner)/effective.sdc,$*_$(mode)_$(corner)_timed.sdc,$*) && )) true
	$(PYTHON) scripts/port_budgets.py $(foreach mode,$(HANDOFF_MODES),$(mode)=$(call handoff_run,$*)/timing/$(mode)/SS/effective.sdc) \
		> $(HANDOFF_DIR)/$*/port_budgets.rpt

# the top's reports of both levels together
	$(if $(filter pcr_top,$*),$(MAKE) --no-print-directory handoff-reports)
	cd $(HANDOFF_DIR)/$* && sha256sum $$(ls | grep -v SHA256SUMS) > SHA256SUMS

# flat timing and the model check must pass; a missed drop target stays in the report as a FAIL line, and only a
# run that printed no figure of a rail stops here
.PHONY: handoff-reports
handoff-reports:
	@$(foreach level,$(LEVELS),$(call whole_run,handoff-reports,$(level)) &&) true
	mkdir -p $(HANDOFF_RUNS)
	$(MAKE) --no-print-directory flat-timing FLAT_OUT=$(HANDOFF_RUNS)/flat_timing \
		SLICE_SIGNOFF=$(call handoff_run,pcr_slice) TOP_SIGNOFF=$(call handoff_run,pcr_top) > $(HANDOFF_RUNS)/flat_timing.log 2>&1 || \
		{ tail -20 $(HANDOFF_RUNS)/flat_timing.log; exit 1; }
	cp $(HANDOFF_RUNS)/flat_timing.log $(HANDOFF_DIR)/pcr_top/flat_timing.rpt
	for run in $(FLAT_RUNS); do mode=$${run%:*}; corner=$${run#*:}; \
		for part in setup hold; do cp $(HANDOFF_RUNS)/flat_timing/$$mode/$$corner/$$part.rpt $(HANDOFF_DIR)/pcr_top/flat_$${part}_$${mode}_$$corner.rpt || exit 1; done; done
	$(MAKE) --no-print-directory top-model-check MODEL_CHECK_DIR=$(HANDOFF_RUNS)/top_model_check TOP_SIGNOFF=$(call handoff_run,pcr_top) \
		MODEL_VIEWS=$(call handoff_build,pcr_top)/$(VIEW_FOLDER) MODEL_SLICE_VIEWS=$(call handoff_build,pcr_slice)/$(VIEW_FOLDER) \
		> $(HANDOFF_DIR)/pcr_top/model_check.rpt 2>&1 || { cat $(HANDOFF_DIR)/pcr_top/model_check.rpt; exit 1; }
	for mode in $(MODEL_MODES); do for corner in $(CORNERS); do cat $(HANDOFF_RUNS)/top_model_check/$$mode/$$corner/compare.txt; done; done \
		>> $(HANDOFF_DIR)/pcr_top/model_check.rpt
	{ $(PYTHON) scripts/ir_targets.py --top $(call handoff_run,pcr_top) --slice $(call handoff_run,pcr_slice) --volts $(SUPPLY_VOLTS); \
	  $(foreach level,$(LEVELS),for rail in VDD VSS; do echo; echo "sign-off of $(level), $$rail"; \
	    grep -E '^(Net|Total power|Supply voltage|Worstcase|Average|Percentage)' $(call handoff_run,$(level))/ir/$$rail.log; done;) \
	} > $(HANDOFF_DIR)/pcr_top/ir.rpt || true
	@[ $$(grep -c 'PLL supply pins' $(HANDOFF_DIR)/pcr_top/ir.rpt) -eq 2 ] && [ $$(grep -c '^Percentage drop' $(HANDOFF_DIR)/pcr_top/ir.rpt) -eq 4 ] || \
		{ cat $(HANDOFF_DIR)/pcr_top/ir.rpt; echo "FAIL handoff: the drop report lacks a rail"; exit 1; }

# the top's bump array as sign-off feed points, regenerated when the grid changes (pitch from the plan, section Power)
BUMP_PITCH := 40
.PHONY: bumps-pcr_top
bumps-pcr_top: $(BUILD)/pcr_top/final.def flow/bumps.py
	$(PYTHON) flow/bumps.py --def $< --pitch $(BUMP_PITCH) -o signoff/pcr_top.bumps.toml

# the benches on the synthesis of rtl/ before any routed layout exists: sign-off's gate-level runs with the synthesized
# netlist, and the placed netlist of the same synthesis standing in for the final one
GATESIM_SYNTH_DIR := $(BUILD)/gatesim_synth
GATESIM_SYNTH_CONFIG_pcr_slice := signoff/pcr_slice_c32_own.toml
GATESIM_SYNTH_CONFIG_pcr_top := signoff/pcr_top_c32.toml
.PHONY: gatesim-synth $(addprefix gatesim-synth-,$(LEVELS))
gatesim-synth: $(addprefix gatesim-synth-,$(LEVELS))
$(addprefix gatesim-synth-,$(LEVELS)): gatesim-synth-%: $(BUILD)/%/synth/synth.v $(BUILD)/%/place.def
	rm -rf $(GATESIM_SYNTH_DIR)/$*
	mkdir -p $(GATESIM_SYNTH_DIR)/$*/synth
	cp $(BUILD)/$*/synth/synth.v $(GATESIM_SYNTH_DIR)/$*/synth/synth.v
	cp $(BUILD)/$*/place.def $(GATESIM_SYNTH_DIR)/$*/final.def
	signoff run $(GATESIM_SYNTH_CONFIG_$*) --only gatesim -j $(SIGNOFF_JOBS) -D layout=$(GATESIM_SYNTH_DIR)/$* \
		--out $(GATESIM_SYNTH_DIR)/signoff_$*
