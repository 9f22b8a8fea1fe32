TEST_DIR := $(BUILD)/test
TEST_RESULTS := $(TEST_DIR)/results.txt

# checks of the function group run at every landing
CI_FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants

FLOORPLAN_LEFS := $(TECH_LEF) $(SC_LEFS) $(SRAM_LEFS)

# one step: its log goes to $(TEST_DIR)/NAME.log, its verdict to the results, and a failure does not stop the rest;
# a step in the listed misses must fail on its listed lines alone, and is then counted as a miss
LISTED_MISSES := tests/listed_misses.txt
test_step = if ( $(2) ) > $(TEST_DIR)/$(1).log 2>&1; then status=0; else status=$$?; fi; \
	if grep -q '^$(1) |' $(LISTED_MISSES); then \
		if $(PYTHON) scripts/listed_misses.py $(1) $(TEST_DIR)/$(1).log --status $$status --list $(LISTED_MISSES) \
			> $(TEST_DIR)/$(1).judged; then tee -a $(TEST_RESULTS) < $(TEST_DIR)/$(1).judged; \
		else echo "FAIL  $(1) (log $(TEST_DIR)/$(1).log)" | tee -a $(TEST_RESULTS); cat $(TEST_DIR)/$(1).judged; \
			tail -20 $(TEST_DIR)/$(1).log; fi; \
	elif [ $$status -eq 0 ]; then echo "pass  $(1)" | tee -a $(TEST_RESULTS); \
	else echo "FAIL  $(1) (log $(TEST_DIR)/$(1).log)" | tee -a $(TEST_RESULTS); tail -20 $(TEST_DIR)/$(1).log; fi

# side by side: the two function runs, the slice's flow with its checks, the top's synthesis with its
# checks, and the recorded check cases; thread counts are fixed so that runs repeat
TEST_GROUPS := test-function-pcr_slice test-function-pcr_top test-layout-pcr_slice \
	test-layout-pcr_top test-cases
TEST_THREADS_pcr_slice ?= 4
TEST_THREADS_pcr_top ?= 6

.PHONY: test $(TEST_GROUPS)
test:
	@rm -rf $(TEST_DIR)
	@mkdir -p $(TEST_DIR)
	@touch $(TEST_RESULTS)
	@$(call test_step,lock,signoff lock)
	@$(MAKE) --no-print-directory -j $(words $(TEST_GROUPS)) $(TEST_GROUPS) || true
	@start=$$(stat -c %Y $(TEST_DIR)/lock.log); for group in $(TEST_GROUPS); do \
		if [ -f $(TEST_DIR)/$$group.end ]; then echo "$$group: $$(( $$(cat $(TEST_DIR)/$$group.end) - start )) s"; \
		else echo "FAIL  $$group (the group never reached its end)" | tee -a $(TEST_RESULTS); fi; done
	@passed=$$(grep -c '^pass' $(TEST_RESULTS)); failed=$$(grep -c '^FAIL' $(TEST_RESULTS)); \
	missed=$$(grep -c '^miss' $(TEST_RESULTS)); grep '^miss' $(TEST_RESULTS) || true; \
	echo "make test: $$passed passed, $$missed listed misses, $$failed failed"; [ $$failed -eq 0 ]

# a pattern rule would never be tried for these phony targets, so the rule is a static one
# the function checks judge the main line's sources in rtl/ and tb/; the slice's group also elaborates COARSE_SLOTS,
# and the top's group runs the AXI reset at the slave's commit and issue edges
$(addprefix test-function-,$(LEVELS)): test-function-%:
	@$(call test_step,function-$*,signoff run signoff/$*$(CONFIG_SUFFIX).toml --only $(CI_FUNCTION_CHECKS) -j $(TEST_THREADS_$*) --out $(TEST_DIR)/signoff_$*)
	@$(if $(filter pcr_slice,$*),$(call test_step,unit-slice-front,UNIT_BUILD=$(TEST_DIR)/unit_slice_front UNIT_THREADS=$(TEST_THREADS_$*) tests/unit/slice_front/run.sh))
	@$(if $(filter pcr_slice,$*),$(call test_step,coarse-slots-check,tests/check_coarse_slots.sh))
	@$(if $(filter pcr_top,$*),$(call test_step,axi-reset-edge-check,tests/check_axi_reset_edge.sh))
	@date +%s > $(TEST_DIR)/$@.end

test-layout-pcr_slice:
	@$(call test_step,place-pcr_slice,$(MAKE) --no-print-directory place-pcr_slice)
	@$(call test_step,equivalence-pcr_slice,$(MAKE) --no-print-directory equiv-pcr_slice)
	@$(call test_step,early-pcr_slice,signoff run signoff/pcr_slice$(BASE_SUFFIX).toml --early $(BUILD)/pcr_slice/place.def -j $(THREADS) --out $(TEST_DIR)/early_pcr_slice)
	@$(call test_step,floorplan-pcr_slice,$(PYTHON) scripts/check_floorplan.py pcr_slice --def $(BUILD)/pcr_slice/place.def --start-def $(BUILD)/pcr_slice/floorplan.def \
		--settings $(FLOW_pcr_slice) --limits signoff/pcr_slice$(BASE_SUFFIX).limits.toml $(foreach lef,$(FLOORPLAN_LEFS),--lef $(lef)))
	@$(call test_step,targets-pcr_slice,$(PYTHON) flow/cell_counts.py $(BUILD)/pcr_slice/place.v --macros 14)
	@date +%s > $(TEST_DIR)/$@.end

test-layout-pcr_top:
	@$(call test_step,synth-pcr_top,$(MAKE) --no-print-directory synth-pcr_top)
	@$(call test_step,early-pcr_top,signoff run signoff/pcr_top$(BASE_SUFFIX).toml --early $(BUILD)/pcr_top/synth/synth.v -j $(THREADS) --out $(TEST_DIR)/early_pcr_top)
	@$(call test_step,targets-pcr_top,$(PYTHON) flow/cell_counts.py $(BUILD)/pcr_top/synth/synth.v --macros 5)
	@date +%s > $(TEST_DIR)/$@.end

test-cases:
	@$(call test_step,floorplan-check-cases,tests/check_floorplan.sh)
	@$(call test_step,targets-check-cases,tests/check_targets.sh)
	@$(call test_step,scan-shift-check-cases,tests/check_scan.sh)
	@$(call test_step,reset-x-check-cases,tests/check_reset.sh)
	@$(call test_step,flat-timing-check-cases,tests/check_flat_timing.sh)
	@$(call test_step,drop-targets-check-cases,tests/check_ir_targets.sh)
	@$(call test_step,whole-run-check-cases,tests/check_whole_run.sh)
	@$(call test_step,spare-check-cases,tests/check_spares.sh)
	@$(call test_step,listed-misses-check-cases,tests/check_listed_misses.sh)
	@$(call test_step,power-breakdown-check-cases,tests/check_power_breakdown.sh)
	@$(call test_step,model-cases,$(PYTHON) model/check_cases.py)
	@$(call test_step,model-self-test,$(PYTHON) model/check_cases.py --self-test)
	@date +%s > $(TEST_DIR)/$@.end
