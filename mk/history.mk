HISTORY_DIR := $(BUILD)/history

# bench runs outside sign-off's run list
HISTORY_SLICE_RUNS := sustained horizon_last horizon_clamp horizon_cascade
HISTORY_UNIT_RUNS := scrub sustained hold_round
HISTORY_TARGETS := $(addprefix history-slice-,$(HISTORY_SLICE_RUNS)) $(addprefix history-unit-,$(HISTORY_UNIT_RUNS))
.PHONY: $(HISTORY_TARGETS)

# the slice bench's files and clock as sign-off reads them from the design
SLICE_DESIGN := designs/pcr_slice.json
slice_design = $(shell $(PYTHON) -c 'import json; design = json.load(open("$(SLICE_DESIGN)")); print($(1))')
SLICE_BENCH_TOP = $(call slice_design,design["bench"]["top"])
SLICE_BENCH_FILES = $(call slice_design," ".join(design["files"] + design["bench"]["files"]))
SLICE_PERIOD_NS = $(call slice_design,design["clocks"][0]["period_ns"])

# memories with plain writes and the clock gate cell, as the back-end unit bench models them
HISTORY_MODELS := views/fakeregfile_128x64.v tests/unit/slice_back/fakeram_256x64.sv tests/unit/slice_back/fakeram7_256x32.sv \
	tests/unit/slice_back/ICGx1_ASAP7_75t_R.sv

# the run passes on BENCH PASS with no error line, as sign-off judges a run; +period_ns goes last, as there
$(addprefix history-slice-,$(HISTORY_SLICE_RUNS)): THREADS := 3
$(addprefix history-slice-,$(HISTORY_SLICE_RUNS)): history-slice-%:
	@rm -rf $(HISTORY_DIR)/slice_$*
	@mkdir -p $(HISTORY_DIR)/slice_$*
	@log=$(HISTORY_DIR)/slice_$*/sim.log; \
	timeout $(SIM_TIMEOUT) $(call four_state_sim,$(SLICE_BENCH_TOP)) $(HISTORY_MODELS) $(SLICE_BENCH_FILES) \
		+test=$* +period_ns=$(SLICE_PERIOD_NS) > $$log 2>&1; status=$$?; \
	grep -E '^(ERROR|BENCH)' $$log | head -20; echo "simulation: exit $$status, log $$log"; \
	[ $$status -eq 0 ] && grep -qx 'BENCH PASS' $$log && ! grep -q '^ERROR\|BENCH FAIL' $$log || \
		{ echo "FAIL  history-slice-$*"; exit 1; }

# run.sh builds and runs every run of the front-end unit bench; the target prints and judges one of them
$(addprefix history-unit-,$(HISTORY_UNIT_RUNS)): history-unit-%:
	@rm -rf $(HISTORY_DIR)/unit_$*
	@mkdir -p $(HISTORY_DIR)/unit_$*
	@UNIT_BUILD=$(HISTORY_DIR)/unit_$* UNIT_THREADS=3 tests/unit/slice_front/run.sh . > $(HISTORY_DIR)/unit_$*/run.log 2>&1; \
	awk -v run=$* '/^(pass|FAIL)  / { show = $$3 == run } show' $(HISTORY_DIR)/unit_$*/run.log; \
	grep -q '^pass  slice_front_tb $*$$' $(HISTORY_DIR)/unit_$*/run.log || \
		{ echo "FAIL  history-unit-$* (log $(HISTORY_DIR)/unit_$*/run.log)"; exit 1; }
