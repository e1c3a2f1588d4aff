# EARLY IR DROP
# The grid of each level's power stage, loaded with the macro powers of the
# limits. The top takes each partition's load from the partition's result,
# and its bumps from the bump model unless IR_BUMPS names a list. Failures
# that signoff/pending lists by key are counted as passed.
IR_THREADS ?= 2
IR_PENDING ?= $(ROOT)/signoff/pending
ir_early_env = LEVEL=$(1) BUILD_ROOT=$(BUILD) TECH_DIR=$(TECH_DIR) THREADS=$(IR_THREADS) \
  LIMITS=$(PNR_LIMITS)/$(1).limits.toml REPORT=$(2) BUMPS=$(3) PENDING=$(4)

.PHONY: ir-early ir-early-case

define ir_early_level
$(BUILD)/$(1)/ir-early.txt: $(BUILD)/$(1)/2_power.odb $(ROOT)/scripts/ir_early.tcl $(PNR_LIMITS)/$(1).limits.toml $(IR_PENDING) $(2)
	@rm -f $$@
	cd $(ROOT) && env $(call ir_early_env,$(1),$$@,$(IR_BUMPS),$(IR_PENDING)) \
	  $(LAYPNR) -exit scripts/ir_early.tcl > $(BUILD)/$(1)/ir-early.log 2>&1 || true
	@tail -1 $$@ 2>/dev/null | grep -qE '^[0-9]+ passed, [0-9]+ failed$$$$' \
	  || echo "FAIL $(1)_ir_run the analysis did not finish (ir-early.log)" >> $$@
endef
$(eval $(call ir_early_level,ntb_port,))
$(eval $(call ir_early_level,ntb_top,$(BUILD)/ntb_port/ir-early.txt))

ir-early: $(foreach level,$(LEVELS),$(BUILD)/$(level)/ir-early.txt)
	@cat $^
	@failed=`cat $^ | grep -c '^FAIL '`; test $$failed -eq 0

# A single bump for each rail in the north-east corner must fail the top on
# its drop, not on a missing source.
IR_CASE_DIR := $(BUILD)/ir-early-case
ir-early-case: $(BUILD)/ntb_port/ir-early.txt
	@mkdir -p $(IR_CASE_DIR)
	cd $(ROOT) && ! env $(call ir_early_env,ntb_top,$(IR_CASE_DIR)/ir-early.txt,$(ROOT)/tests/cases/ir_far_bump.txt,/dev/null) \
	  $(LAYPNR) -exit scripts/ir_early.tcl > $(IR_CASE_DIR)/ir-early.log 2>&1
	grep -E '^FAIL ntb_top_ir_VDD [0-9.]+ %' $(IR_CASE_DIR)/ir-early.txt
	grep -E '^PASS ntb_top_ir_pads ' $(IR_CASE_DIR)/ir-early.txt
	@echo "early IR drop: fails on the far bump as it should"
