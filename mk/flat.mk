SLICE_SIGNOFF ?= $(BUILD)/signoff/pcr_slice
TOP_SIGNOFF ?= $(BUILD)/signoff/pcr_top
FLAT_OUT ?= $(BUILD)/flat_timing
THREADS ?= 4
FLAT_RUNS ?= func:SS shift:SS func:FF shift:FF
# parasitics file names under each folder's parasitics/, by corner
TOP_SPEF_SS ?= SS.spef
TOP_SPEF_FF ?= FF.spef
TOP_SPEF_TT ?= TT.spef
SLICE_SPEF_SS ?= SS.spef
SLICE_SPEF_FF ?= FF.spef
SLICE_SPEF_TT ?= TT.spef
FLAT_STA ?= sta
FLAT_SLICES ?= u_slice0 u_slice1 u_slice2 u_slice3
FLAT_SESSIONS := $(shell n=$(THREADS); [ "$$n" -gt 4 ] 2>/dev/null && n=4; [ "$$n" -ge 1 ] 2>/dev/null || n=1; echo $$n)

# one session: MODE CORNER; prints its verdict line, and its time and memory when /usr/bin/time is there
define flat_session
mode=$${1%:*}; corner=$${1#*:}; log=$(FLAT_OUT)/$${mode}_$${corner}.log; \
eval top_spef=\$$TOP_SPEF_$$corner slice_spef=\$$SLICE_SPEF_$$corner; \
timer=(); [ -x /usr/bin/time ] && timer=(/usr/bin/time -f "time %e s, peak memory %M kB" -o $(FLAT_OUT)/$${mode}_$${corner}.time); \
SLICE_DIR=$(SLICE_SIGNOFF) TOP_DIR=$(TOP_SIGNOFF) FLAT_OUT=$(FLAT_OUT) FLAT_MODE=$$mode FLAT_CORNER=$$corner \
FLAT_SDC=constraints/pcr_top_$$mode.sdc FLAT_SLICES="$(FLAT_SLICES)" \
TOP_SPEF=$$top_spef SLICE_SPEF=$$slice_spef FLAT_THREADS=1 \
"$${timer[@]}" $(FLAT_STA) -no_splash -exit scripts/flat_timing.tcl > $$log 2>&1; status=$$?; \
line=$$(grep -E '^(PASS|FAIL) ' $$log | tail -1); [ -n "$$line" ] || line="FAIL $$mode at $$corner ended without a verdict (exit $$status)"; \
echo "$$mode $$corner: $$line $$(cat $(FLAT_OUT)/$${mode}_$${corner}.time 2>/dev/null | tail -1)"; \
exit $$status
endef
export FLAT_SESSION_SCRIPT = $(flat_session)

.PHONY: flat-timing
flat-timing:
	@mkdir -p $(FLAT_OUT)
	@rm -f $(FLAT_OUT)/*.log $(FLAT_OUT)/*.time
	@echo "flat timing: slice $(SLICE_SIGNOFF), top $(TOP_SIGNOFF), $(FLAT_SESSIONS) sessions side by side, reports in $(FLAT_OUT)"
	@start=$$(date +%s); \
	printf '%s\n' $(FLAT_RUNS) | xargs -P $(FLAT_SESSIONS) -I{} bash -c "$$FLAT_SESSION_SCRIPT" flat {}; status=$$?; \
	echo; echo "flat timing, slack in ps (judged 1: setup at SS, hold at SS and FF)"; \
	{ echo -e "mode\tcorner\tcheck\tclass\tslack_ps\tendpoints\tjudged"; \
	  for run in $(FLAT_RUNS); do f=$(FLAT_OUT)/$${run%:*}/$${run#*:}/results.tsv; \
	    if [ -f $$f ]; then tail -n +2 $$f; else echo -e "$${run%:*}\t$${run#*:}\t-\tno results\t-\t-\t-"; fi; done; } | column -t -s $$'\t'; \
	echo; echo "clock insertion at the registers, ps"; \
	{ echo -e "mode\tcorner\tclock\tlevel\tregisters\tmin_ps\tmax_ps\tmean_ps"; \
	  for run in $(FLAT_RUNS); do f=$(FLAT_OUT)/$${run%:*}/$${run#*:}/latency.tsv; \
	    [ -f $$f ] && tail -n +2 $$f; done; } | column -t -s $$'\t'; \
	echo "wall time $$(( $$(date +%s) - start )) s"; \
	if [ $$status -ne 0 ]; then echo "FAIL flat timing: a session failed (logs $(FLAT_OUT)/*.log)"; exit 1; fi; \
	echo "PASS flat timing"

# the script's own check on made-up cases (no layout needed), as CI runs it
.PHONY: flat-timing-test
flat-timing-test:
	@tests/check_flat_timing.sh
