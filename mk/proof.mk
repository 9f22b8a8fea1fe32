PROOF_DIR := $(BUILD)/proof

# proofs kept out of CI; each one names its tasks, and a task that must fail says so with expect
PROOFS := release_sign
PROOF_TARGETS := $(addprefix proof-,$(subst _,-,$(PROOFS)))
.PHONY: proofs $(PROOF_TARGETS)

proofs: $(PROOF_TARGETS)

$(PROOF_TARGETS): proof-%:
	@rm -rf $(PROOF_DIR)/$(subst -,_,$*)_*
	@mkdir -p $(PROOF_DIR)
	timeout 300 sby -f --prefix $(PROOF_DIR)/$(subst -,_,$*) tests/proof/$(subst -,_,$*).sby > $(PROOF_DIR)/$(subst -,_,$*).log 2>&1; \
	status=$$?; grep 'DONE' $(PROOF_DIR)/$(subst -,_,$*).log; exit $$status
