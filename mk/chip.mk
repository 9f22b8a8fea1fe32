# the top's hand-off models read by a chip-level timer, one session a mode, corner and check; hold is judged at SS
# and FF, as the block's own sign-off judges it
CHIP_HANDOFF ?= $(HANDOFF_DIR)/pcr_top
CHIP_OUT ?= $(BUILD)/chip_read
CHIP_RUNS ?= func:ss:setup func:ss:hold func:ff:hold shift:ss:setup shift:ss:hold shift:ff:hold
CHIP_STA ?= sta
CHIP_NETLIST := tests/chip/pcr_chip.v

.PHONY: chip-read chip-read-cases chip-netlist
chip-read:
	@echo "chip read of $(CHIP_HANDOFF), reports in $(CHIP_OUT)"
	@status=0; for run in $(CHIP_RUNS); do \
	  IFS=: read mode corner check <<< "$$run"; out=$(CHIP_OUT)/$${mode}_$${corner}_$$check; \
	  mkdir -p $$out; rm -f $$out/*; \
	  CHIP_MODE=$$mode CHIP_CORNER=$$corner CHIP_CHECK=$$check CHIP_HANDOFF=$(CHIP_HANDOFF) CHIP_OUT=$$out \
	    CHIP_NETLIST=$(CHIP_NETLIST) PLATFORM_DIR=$(PLATFORM_DIR) \
	    $(CHIP_STA) -no_splash -exit scripts/chip_read.tcl > $$out/session.log 2>&1; \
	  code=$$?; line=$$(grep -E '^(PASS|FAIL) ' $$out/session.log | tail -1); \
	  [ -n "$$line" ] || { line="FAIL $$mode $$corner $$check ended without a verdict (exit $$code, log $$out/session.log)"; code=1; }; \
	  [ $$code -eq 0 ] && [[ $$line == PASS* ]] || status=1; echo "$$run: $$line"; \
	done; exit $$status

# good and bad copies of the models given to the check
chip-read-cases:
	tests/check_chip_read.sh $(CHIP_HANDOFF) $(BUILD)/chip_read_cases

# the chip's netlist is written from the pin list of release 2.0's functional model
chip-netlist:
	$(PYTHON) scripts/chip_netlist.py $(CHIP_HANDOFF)/pcr_top_ss.lib -o $(CHIP_NETLIST)
