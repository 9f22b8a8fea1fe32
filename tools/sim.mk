POPPY ?= poppy
PYTHON ?= python3
BUILD ?= build
THREADS ?= 4
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
SIM_DIR ?= $(BUILD)/sim
SIM_TIMEOUT ?= 600

# kit models, read in place
# dff.v is left out, because it redefines the flops of the SEQ file
CELL_MODEL_DIR := $(PLATFORM_DIR)/verilog/stdcell
CELL_MODELS := $(addprefix $(CELL_MODEL_DIR)/,asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v \
	asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v asap7sc7p5t_SEQ_RVT_TT_220101.v)
CELL_EMPTY_MODELS := $(CELL_MODEL_DIR)/empty.v
MEMORY_MODELS := $(PLATFORM_DIR)/verilog/fakeram_256x64.v $(PLATFORM_DIR)/verilog/fakeram7_256x32.v views/fakeregfile_128x64.v
PLL_MODEL := views/pcr_pll_model.sv

# netlists and chain reports under test
SIM_NETLIST_pcr_slice ?= $(BUILD)/pcr_slice/final.v
SIM_NETLIST_pcr_top ?= $(BUILD)/pcr_top/final.v
SCAN_REPORT_pcr_slice ?= $(BUILD)/pcr_slice/reports/scan_chains.rpt
SCAN_REPORT_pcr_top ?= $(BUILD)/pcr_top/reports/scan_chains.rpt

# the top's own chains start at the scan port bit that the layout settings give
SCAN_FIRST_BIT_pcr_slice ?= 0
SCAN_FIRST_BIT_pcr_top ?= $(shell awk '$$1 == "set" && $$2 == "scan_first_bit" {print $$3}' $(or $(FLOW_pcr_top),flow/pcr_top.cfg))
SCAN_BLOCKS_pcr_top = --block pcr_slice:$(SIM_NETLIST_pcr_slice):$(SCAN_REPORT_pcr_slice)

SIM_SOURCES_pcr_slice = $(CELL_MODELS) $(CELL_EMPTY_MODELS) $(MEMORY_MODELS) $(SIM_NETLIST_pcr_slice)
SIM_SOURCES_pcr_top = $(CELL_MODELS) $(CELL_EMPTY_MODELS) $(MEMORY_MODELS) $(PLL_MODEL) $(SIM_NETLIST_pcr_slice) $(SIM_NETLIST_pcr_top)
SIM_DEFINES_pcr_top := -DTOP_LEVEL

# four states from X, without the cells' timing
poppy_sim = $(POPPY) sim --top $(1) -nospecify --timescale 1ns/1ps --seed 1 --threads $(THREADS) --build-threads $(THREADS)

# the same call under a name of the project's, for make includes outside tools/
four_state_sim = $(call poppy_sim,$(1))

# the kit models only the regular-threshold cells, so the L and SL cells become wrappers of their R twins
sim_flavours = $(PYTHON) tests/scan/cell_flavours.py $(CELL_MODELS) $(CELL_EMPTY_MODELS) --flavour L --flavour SL -o $(1)/flavours.v > $(1)/flavours.log

sim_inputs = for file in $(1); do [ -f $$file ] || { echo "FAIL  missing $$file"; exit 1; }; done

SCAN_SHIFT_TARGETS := scan-shift-pcr_slice scan-shift-pcr_top
RESET_X_TARGETS := reset-x-pcr_slice reset-x-pcr_top
.PHONY: $(SCAN_SHIFT_TARGETS) $(RESET_X_TARGETS)

$(SCAN_SHIFT_TARGETS): scan-shift-%:
	@$(call sim_inputs,$(SIM_SOURCES_$*) $(SCAN_REPORT_$*) $(if $(SCAN_BLOCKS_$*),$(SCAN_REPORT_pcr_slice)))
	@rm -rf $(SIM_DIR)/scan_shift_$*
	@mkdir -p $(SIM_DIR)/scan_shift_$*
	@$(call sim_flavours,$(SIM_DIR)/scan_shift_$*)
	@$(PYTHON) tests/scan/chains.py expect $(SIM_NETLIST_$*) --top $* --report $(SCAN_REPORT_$*) \
		--offset $(SCAN_FIRST_BIT_$*) $(SCAN_BLOCKS_$*) $(addprefix --model ,$(CELL_MODELS)) \
		-o $(SIM_DIR)/scan_shift_$*/expect.json --plusargs $(SIM_DIR)/scan_shift_$*/shift.f
	@start=$$(date +%s); \
	timeout $(SIM_TIMEOUT) $(call poppy_sim,scan_shift_tb) $(SIM_DEFINES_$*) $(SIM_DIR)/scan_shift_$*/flavours.v \
		$(SIM_SOURCES_$*) tests/scan/scan_shift_tb.sv -f $(SIM_DIR)/scan_shift_$*/shift.f \
		+trace=$(SIM_DIR)/scan_shift_$*/trace.txt > $(SIM_DIR)/scan_shift_$*/sim.log 2>&1; \
	status=$$?; echo "simulation: exit $$status after $$(( $$(date +%s) - start )) s, log $(SIM_DIR)/scan_shift_$*/sim.log"; \
	[ $$status -eq 0 ] || { grep -v '^warning: ce_in' $(SIM_DIR)/scan_shift_$*/sim.log | tail -20; exit 1; }
	@$(PYTHON) tests/scan/chains.py judge $(SIM_DIR)/scan_shift_$*/expect.json $(SIM_DIR)/scan_shift_$*/trace.txt \
		> $(SIM_DIR)/scan_shift_$*/verdict.txt; status=$$?; cat $(SIM_DIR)/scan_shift_$*/verdict.txt; exit $$status

$(RESET_X_TARGETS): reset-x-%:
	@$(call sim_inputs,$(SIM_SOURCES_$*))
	@rm -rf $(SIM_DIR)/reset_x_$*
	@mkdir -p $(SIM_DIR)/reset_x_$*
	@$(call sim_flavours,$(SIM_DIR)/reset_x_$*)
	@start=$$(date +%s); \
	timeout $(SIM_TIMEOUT) $(call poppy_sim,reset_x_tb) $(SIM_DEFINES_$*) $(SIM_DIR)/reset_x_$*/flavours.v \
		$(SIM_SOURCES_$*) tests/reset/reset_x_tb.sv > $(SIM_DIR)/reset_x_$*/sim.log 2>&1; \
	status=$$?; grep -v '^warning: ce_in' $(SIM_DIR)/reset_x_$*/sim.log; \
	echo "simulation: exit $$status after $$(( $$(date +%s) - start )) s, log $(SIM_DIR)/reset_x_$*/sim.log"; \
	[ $$status -eq 0 ] && grep -q '^control outputs: [0-9]* known, 0 unknown$$' $(SIM_DIR)/reset_x_$*/sim.log || \
		{ echo "FAIL  reset-x-$*"; exit 1; }

# the top's RTL from the folder AXI_EDGE_RTL, as the design lists it, with the PLL's model for its empty shell
AXI_EDGE_RTL ?= rtl
AXI_EDGE_DIR := $(SIM_DIR)/axi_reset_edge
AXI_EDGE_SOURCES = $(patsubst rtl/%,$(AXI_EDGE_RTL)/%,$(filter-out rtl/top/pcr_pll.sv,\
	$(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("designs/pcr_top.json"))["files"]))')))
.PHONY: axi-reset-edge

axi-reset-edge:
	@$(call sim_inputs,$(CELL_MODELS) $(CELL_EMPTY_MODELS) $(MEMORY_MODELS) $(PLL_MODEL) $(AXI_EDGE_SOURCES))
	@rm -rf $(AXI_EDGE_DIR)
	@mkdir -p $(AXI_EDGE_DIR)
	@start=$$(date +%s); \
	timeout $(SIM_TIMEOUT) $(call poppy_sim,axi_reset_edge_tb) $(CELL_MODELS) $(CELL_EMPTY_MODELS) $(MEMORY_MODELS) \
		$(PLL_MODEL) $(AXI_EDGE_SOURCES) tests/reset/axi_reset_edge_tb.sv > $(AXI_EDGE_DIR)/sim.log 2>&1; \
	status=$$?; grep -v '^warning: ce_in' $(AXI_EDGE_DIR)/sim.log; \
	echo "simulation: exit $$status after $$(( $$(date +%s) - start )) s, log $(AXI_EDGE_DIR)/sim.log"; \
	[ $$status -eq 0 ] && grep -q '^PASS  ' $(AXI_EDGE_DIR)/sim.log || { echo "FAIL  axi-reset-edge"; exit 1; }
