# ============================================================================
# proof.mk : ECO 1's picker against its reference form (eco/proof)
# ============================================================================
# make eco1-picker-proof proves that eco/eco1/rtl.patch gives the picker the
# same commands as eco/eco1/reference.patch, the rule stated directly.
# make eco1-picker-proof-fault runs the same proof with last_read_bank
# loaded from the choice on every load instead, which must fail.
PROOF_DIR := $(abspath $(BUILD)/eco1/proof)

.PHONY: eco1-picker-proof eco1-picker-proof-fault

# $(1): folder, $(2): further picker_ports.py flags for the revised form
picker_proof = set -e; rm -rf $(1); mkdir -p $(1)/ref $(1)/eco; \
  cp rtl/read_picker.sv $(1)/ref/; cp rtl/read_picker.sv $(1)/eco/; \
  patch -s -d $(1)/ref -p2 < eco/eco1/reference.patch; patch -s -d $(1)/eco -p2 < eco/eco1/rtl.patch; \
  python3 eco/proof/picker_ports.py --source $(1)/ref/read_picker.sv --module read_picker_ref \
    --out $(1)/read_picker_ref.sv; \
  python3 eco/proof/picker_ports.py --source $(1)/eco/read_picker.sv --module read_picker_eco \
    --out $(1)/read_picker_eco.sv $(2); \
  cp rtl/ge_pkg.sv eco/proof/picker_miter.sv eco/proof/picker.sby $(1)/; \
  cd $(1) && timeout 1800 sby -f picker.sby > sby.log 2>&1

eco1-picker-proof:
	@$(call picker_proof,$(PROOF_DIR),) || { tail -5 $(PROOF_DIR)/sby.log; exit 1; }
	@grep -q "DONE (PASS" $(PROOF_DIR)/sby.log || { echo "eco1-picker-proof: no pass in sby.log"; exit 1; }
	@grep "summary: successful proof" $(PROOF_DIR)/sby.log | sed 's/.*summary/eco1-picker-proof/'

eco1-picker-proof-fault:
	@if ( $(call picker_proof,$(PROOF_DIR)-fault,--mutate) ); then \
	  echo "eco1-picker-proof-fault: the proof passed a picker whose bank register loads the choice on every load"; exit 1; fi
	@grep -q "DONE (FAIL" $(PROOF_DIR)-fault/sby.log || { tail -3 $(PROOF_DIR)-fault/sby.log; \
	  echo "eco1-picker-proof-fault: the proof did not end with a counterexample"; exit 1; }
	@echo "eco1-picker-proof-fault: the proof refused the mutated picker"
