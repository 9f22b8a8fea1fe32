# power by group, module, register and flow-added cell of both levels, from sign-off's whole runs of the same layouts
SLICE_SIGNOFF ?= $(BUILD)/signoff/pcr_slice
TOP_SIGNOFF ?= $(BUILD)/signoff/pcr_top
SLICE_LAYOUT ?= $(BUILD)/pcr_slice
TOP_LAYOUT ?= $(BUILD)/pcr_top
# an ECO layout descends from its base's synthesis, not from its own release's
SLICE_SYNTH ?= $(SLICE_LAYOUT)/synth/synth.v
TOP_SYNTH ?= $(TOP_LAYOUT)/synth/synth.v
POWER_OUT ?= $(BUILD)/power_breakdown
POWER_MIN_BITS ?= 4

POWER_LEFS_pcr_slice := $(TECH_LEF) $(SC_LEFS) $(SRAM_LEFS)
POWER_LEFS_pcr_top := $(TECH_LEF) $(SC_LEFS) $(SRAM_LEFS) $(PLL_LEF) $(SLICE_LAYOUT)/views/pcr_slice.lef

# one session a level, single-threaded, side by side
define power_session
mkdir -p $(POWER_OUT)/$(1)/session; \
POWER_LEFS="$(POWER_LEFS_$(1))" POWER_LIBS="$(STD_LIBS_tt)" POWER_DEF=$(2)/final.def POWER_RUN=$(3) \
POWER_OUT=$(POWER_OUT)/$(1)/session openroad -no_splash -no_init -threads 1 -exit scripts/power_split.tcl \
> $(POWER_OUT)/$(1)/session.log 2>&1 && grep -q '^POWER SPLIT DONE' $(POWER_OUT)/$(1)/session.log \
|| { echo "FAIL power session of $(1) (log $(POWER_OUT)/$(1)/session.log)"; tail -5 $(POWER_OUT)/$(1)/session.log; exit 1; }
endef

.PHONY: power-breakdown
power-breakdown:
	@for level in pcr_slice:$(SLICE_LAYOUT):$(SLICE_SIGNOFF) pcr_top:$(TOP_LAYOUT):$(TOP_SIGNOFF); do \
		IFS=: read name layout run <<< "$$level"; \
		[ -f $$layout/final.def ] || { echo "FAIL $$layout/final.def is missing"; exit 1; }; \
		cmp -s $$layout/final.def $$run/layout/final.def || { echo "FAIL $$layout/final.def is not the layout of $$run"; exit 1; }; \
	done
	@echo "power: slice $(SLICE_LAYOUT) with $(SLICE_SIGNOFF), top $(TOP_LAYOUT) with $(TOP_SIGNOFF), tables in $(POWER_OUT)"
	@( $(call power_session,pcr_slice,$(SLICE_LAYOUT),$(SLICE_SIGNOFF)) ) & slice=$$!; \
	( $(call power_session,pcr_top,$(TOP_LAYOUT),$(TOP_SIGNOFF)) ) & top=$$!; \
	wait $$slice; first=$$?; wait $$top; second=$$?; [ $$first -eq 0 ] && [ $$second -eq 0 ]
	$(PYTHON) scripts/power_breakdown.py pcr_slice --session $(POWER_OUT)/pcr_slice/session --signoff $(SLICE_SIGNOFF) \
		--limits signoff/pcr_slice$(BASE_SUFFIX).limits.toml --synth $(SLICE_SYNTH) --min-bits $(POWER_MIN_BITS) \
		--out $(POWER_OUT)/pcr_slice
	$(PYTHON) scripts/power_breakdown.py pcr_top --session $(POWER_OUT)/pcr_top/session --signoff $(TOP_SIGNOFF) \
		--limits signoff/pcr_top$(BASE_SUFFIX).limits.toml --synth $(TOP_SYNTH) --min-bits $(POWER_MIN_BITS) \
		--hard-macro pcr_slice=$(SLICE_SIGNOFF)/report.json --out $(POWER_OUT)/pcr_top
	$(PYTHON) scripts/power_breakdown.py combine --out $(POWER_OUT)/tables $(POWER_OUT)/pcr_slice $(POWER_OUT)/pcr_top
