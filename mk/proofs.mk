# ============================================================================
# proofs.mk
# Formal proofs of the reset timing exceptions
# ============================================================================

PROOFS_DIR       := $(SOURCE_DIR)
PROOFS_BUILD     ?= $(PROJECT_DIR)/build/proofs/$(LEVEL)
# The cover of a release followed by a write takes about 4 minutes at four
# channels on a loaded machine, so each task gets 15
PROOF_TIMEOUT    ?= 900

# The register block is built at the level's channel count
RELEASE_PROOF     := $(PROOFS_DIR)/checks/proofs/hresetn_release
RELEASE_RUN       := PROOF_BUILD=$(PROOFS_BUILD) PROOF_TIMEOUT=$(PROOF_TIMEOUT) PROOF_CHANNELS=$(CHANNELS) \
                     $(RELEASE_PROOF)/run_proof.sh
RELEASE_SPLIT_BAD := $(PROOFS_BUILD)/hresetn_release/split_bad

.PHONY: check-hresetn-release check-hresetn-release-bad

# ----------------------------------------------------------------------------
# hresetn release
# ----------------------------------------------------------------------------

# The two copies of the register block stay equal when the synchronous uses
# of hresetn see its release one edge early, all together or each on its
# own, and the assumptions still let a write right after the release land.
check-hresetn-release:
	$(RELEASE_RUN) prove PASS
	$(RELEASE_RUN) partial PASS
	$(RELEASE_RUN) reach PASS

# Passes only if the split fails on a changed use and on a new use that it
# does not know, and the proof fails on a transfer in the last reset cycle.
check-hresetn-release-bad:
	rm -rf $(RELEASE_SPLIT_BAD)
	mkdir -p $(RELEASE_SPLIT_BAD)
	sed 's/write_pending & hresetn;/write_pending \& hresetn \& ahb_hready;/' \
	    $(PROOFS_DIR)/rtl/ddc_regs.sv > $(RELEASE_SPLIT_BAD)/ddc_regs.sv
	grep -q 'write_pending & hresetn & ahb_hready;' $(RELEASE_SPLIT_BAD)/ddc_regs.sv
	$(RELEASE_PROOF)/split_reset_uses.py --source $(RELEASE_SPLIT_BAD)/ddc_regs.sv \
	    --output $(RELEASE_SPLIT_BAD)/ddc_regs_split.sv > $(RELEASE_SPLIT_BAD)/split.log 2>&1; \
	    test $$? -eq 1
	grep "^FAIL split_reset_uses: anchor 'write_commit'" $(RELEASE_SPLIT_BAD)/split.log
	sed 's/= req_q | ack_sync | apply_starting;/= (req_q | ack_sync | apply_starting) \& hresetn;/' \
	    $(PROOFS_DIR)/rtl/ddc_regs.sv > $(RELEASE_SPLIT_BAD)/ddc_regs_new_use.sv
	grep -q 'apply_starting) & hresetn;' $(RELEASE_SPLIT_BAD)/ddc_regs_new_use.sv
	$(RELEASE_PROOF)/split_reset_uses.py --source $(RELEASE_SPLIT_BAD)/ddc_regs_new_use.sv \
	    --output $(RELEASE_SPLIT_BAD)/ddc_regs_new_use_split.sv > $(RELEASE_SPLIT_BAD)/split_new_use.log 2>&1; \
	    test $$? -eq 1
	grep "^FAIL split_reset_uses: hresetn has a use that is neither split nor kept" \
	    $(RELEASE_SPLIT_BAD)/split_new_use.log
	$(RELEASE_RUN) bad FAIL
