SIGNOFF_DIR := $(BUILD)/signoff
SIGNOFF_RESULTS := $(SIGNOFF_DIR)/results.txt
SUPPLY_VOLTS := 0.7
MACROS_pcr_slice := 14
MACROS_pcr_top := 5

# one step of the whole run: its log and verdict, and the rest goes on after a failure
signoff_step = if ( $(2) ) > $(SIGNOFF_DIR)/$(1).log 2>&1; then echo "pass  $(1)" | tee -a $(SIGNOFF_RESULTS); \
	else echo "FAIL  $(1) (log $(SIGNOFF_DIR)/$(1).log)" | tee -a $(SIGNOFF_RESULTS); tail -5 $(SIGNOFF_DIR)/$(1).log; fi

# the slice's whole run stands under build/signoff, where the top's levels check and power look for it
.PHONY: signoff
signoff: gds-pcr_slice views-pcr_slice gds-pcr_top
	@mkdir -p $(SIGNOFF_DIR)
	@rm -f $(SIGNOFF_RESULTS)
	@$(call signoff_step,signoff-pcr_slice,signoff run signoff/pcr_slice.toml -j $(THREADS))
	@$(call signoff_step,signoff-pcr_top,signoff run signoff/pcr_top.toml -j $(THREADS))
	@$(call signoff_step,flat-timing,$(MAKE) --no-print-directory flat-timing SLICE_SIGNOFF=$(SIGNOFF_DIR)/pcr_slice \
		TOP_SIGNOFF=$(SIGNOFF_DIR)/pcr_top FLAT_OUT=$(SIGNOFF_DIR)/flat_timing)
	@$(call signoff_step,scan-shift-pcr_slice,$(MAKE) --no-print-directory scan-shift-pcr_slice SIM_DIR=$(SIGNOFF_DIR)/sim)
	@$(call signoff_step,scan-shift-pcr_top,$(MAKE) --no-print-directory scan-shift-pcr_top SIM_DIR=$(SIGNOFF_DIR)/sim)
	@$(call signoff_step,reset-x-pcr_slice,$(MAKE) --no-print-directory reset-x-pcr_slice SIM_DIR=$(SIGNOFF_DIR)/sim)
	@$(call signoff_step,reset-x-pcr_top,$(MAKE) --no-print-directory reset-x-pcr_top SIM_DIR=$(SIGNOFF_DIR)/sim)
	@$(call signoff_step,drop-targets,$(PYTHON) scripts/ir_targets.py --top $(SIGNOFF_DIR)/pcr_top \
		--slice $(SIGNOFF_DIR)/pcr_slice --volts $(SUPPLY_VOLTS))
	@$(foreach level,$(LEVELS),$(call signoff_step,cells-$(level),$(PYTHON) flow/cell_counts.py $(BUILD)/$(level)/final.v \
		--macros $(MACROS_$(level)));)
	@$(foreach level,$(LEVELS),$(call signoff_step,floorplan-$(level),$(PYTHON) scripts/check_floorplan.py $(level) \
		--def $(BUILD)/$(level)/final.def --start-def $(BUILD)/$(level)/floorplan.def --settings $(FLOW_$(level)) \
		--limits signoff/$(level).limits.toml $(foreach lef,$(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS_$(level)),--lef $(lef)));)
	@passed=$$(grep -c '^pass' $(SIGNOFF_RESULTS)); failed=$$(grep -c '^FAIL' $(SIGNOFF_RESULTS)); \
	echo "make signoff: $$passed passed, $$failed failed; only SIGNOFF PASS of both levels and no failure here is signed off"; \
	[ $$failed -eq 0 ]

# the top's clocks start at the pll's outputs, which its timing model shows as pins of their own
VIEW_CLOCK_PORTS_pcr_top := clk_core:u_clocking/u_pll/clk_core:pll_clk_core clk_axi:u_clocking/u_pll/clk_axi:pll_clk_axi

# the top's timing model against its routed layout with sign-off's parasitics, one corner at a time
MODEL_CHECK_DIR ?= $(BUILD)/top_model_check
.PHONY: top-model-check
top-model-check: $(foreach corner,$(CORNERS),$(BUILD)/pcr_top/views/pcr_top_$(corner).lib $(SLICE_VIEWS)/pcr_slice_$(corner).lib)
	@status=0; for corner in $(CORNERS); do \
	  settings="MODEL_CORNER=$$corner MODEL_OUT=$(MODEL_CHECK_DIR)/$$corner TOP_DIR=$(TOP_SIGNOFF) PLATFORM_DIR=$(PLATFORM_DIR) \
	    PLL_LIB=views/pcr_pll_$$corner.lib SLICE_LIB=$(SLICE_VIEWS)/pcr_slice_$$corner.lib MODEL_LIB=$(BUILD)/pcr_top/views/pcr_top_$$corner.lib"; \
	  mkdir -p $(MODEL_CHECK_DIR)/$$corner; \
	  env $$settings MODEL_SIDE=layout $(FLAT_STA) -no_splash -exit scripts/top_model_check.tcl > $(MODEL_CHECK_DIR)/$$corner/layout.log 2>&1 && \
	  env $$settings MODEL_SIDE=model $(FLAT_STA) -no_splash -exit scripts/top_model_check.tcl > $(MODEL_CHECK_DIR)/$$corner/model.log 2>&1; \
	  code=$$?; line=$$(grep -hE '^(PASS|FAIL) ' $(MODEL_CHECK_DIR)/$$corner/*.log | tail -1); \
	  [ -n "$$line" ] || line="FAIL model check at $$corner ended without a verdict"; \
	  [ $$code -eq 0 ] || status=1; echo "$$corner: $$line"; \
	done; exit $$status

# hand-off views of each level: layout, abstract, timing views, netlist, parasitics and constraints
HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_VIEWS_pcr_slice = $(SLICE_VIEWS)/pcr_slice.lef $(foreach corner,$(CORNERS),$(SLICE_VIEWS)/pcr_slice_$(corner).lib)
HANDOFF_SDC_pcr_slice := constraints/pcr_slice_func.sdc constraints/pcr_slice_shift.sdc
HANDOFF_SDC_pcr_top := constraints/pcr_top_func.sdc constraints/pcr_top_shift.sdc

.PHONY: handoff handoff-%
handoff: $(foreach level,$(LEVELS),handoff-$(level))

handoff-%: $(BUILD)/%/final.gds $(BUILD)/%/final.def $$(HANDOFF_VIEWS_$$*)
	rm -rf $(HANDOFF_DIR)/$*
	mkdir -p $(HANDOFF_DIR)/$*
	cp $(BUILD)/$*/final.gds $(BUILD)/$*/final.def $(BUILD)/$*/final.v $(BUILD)/$*/final.spef $(HANDOFF_DIR)/$*/
	cp $(HANDOFF_SDC_$*) $(HANDOFF_VIEWS_$*) $(HANDOFF_DIR)/$*/
	cd $(HANDOFF_DIR)/$* && sha256sum * > SHA256SUMS

# the top's bump array as sign-off feed points, regenerated when the grid changes (pitch from the plan, section Power)
BUMP_PITCH := 40
.PHONY: bumps-pcr_top
bumps-pcr_top: $(BUILD)/pcr_top/final.def flow/bumps.py
	$(PYTHON) flow/bumps.py --def $< --pitch $(BUMP_PITCH) -o signoff/pcr_top.bumps.toml
