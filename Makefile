# Kidlingtone-NTB build. Every result is rebuilt from committed files into build/.

SHELL := /bin/bash
ROOT := $(abspath .)
BUILD := $(ROOT)/build
LEVELS := ntb_port ntb_top
THREADS ?= 4

export TMPDIR := /tmp

.PHONY: all tech synth place model bench ci signoff signoff-ntb_port signoff-ntb_top own-checks clean

all: place

include tools/synth.mk tools/pnr.mk tools/eqcheck.mk tools/checks.mk
include $(filter-out $(addprefix tools/,synth.mk pnr.mk eqcheck.mk checks.mk),$(sort $(wildcard tools/*.mk)))
include scripts/vt_mix_report.mk scripts/picture_doc.mk

# MODEL CHECKING
model:
	$(MAKE) -C formal

clean:
	rm -rf build/*

# SIGN-OFF
# The whole sign-off of each level, one level at a time and the partition
# first, then the project's own checks on the same layouts. Every step runs
# even where one before it fails, and the summary counts them.
# RELEASE=1 applies the release bars: signoff run --release, and the own checks
# with an empty pending list, so that a listed item fails there too.
SIGNOFF_JOBS ?= 4
RELEASE ?=
SIGNOFF_FLAGS := $(if $(RELEASE),--release)
OWN_PENDING := $(if $(RELEASE),FLOW_PENDING=/dev/null FLAT_PENDING=/dev/null IR_PENDING=/dev/null LAYOUT_PENDING=/dev/null \
  FLOORPLAN_PENDING=/dev/null)
OWN_CHECKS := floorplan-check unit-benches reset-sim latency-check scan-shift flat-timing layout-report ir-early handoff
OWN_CASES := $(addsuffix -case,$(OWN_CHECKS)) flow-check-case equivalence-case vt-mix-case

# signoff_level: one level's whole sign-off on layouts already built; only
# SIGNOFF PASS passes the step
signoff_level = set -o pipefail; cd $(ROOT) && signoff run signoff/$(1).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) \
  --out $(BUILD)/signoff/$(1) | tee $(BUILD)/signoff-$(1).txt && tail -n 1 $(BUILD)/signoff-$(1).txt | grep -q '^SIGNOFF PASS'

signoff-ntb_port signoff-ntb_top: signoff-%: final-% views
	$(call signoff_level,$*)

own-checks:
	@failed=0; for target in $(OWN_CHECKS) $(OWN_CASES); do \
	  if $(MAKE) --no-print-directory $$target $(OWN_PENDING) > $(BUILD)/own-$$target.log 2>&1; then echo "PASS $$target"; \
	  else echo "FAIL $$target (build/own-$$target.log)"; failed=$$((failed + 1)); fi; \
	done; test $$failed -eq 0

# The partition's sign-off runs beside the top's layout, and the own checks
# beside the top's sign-off; only one make at a time builds. A layout that
# fails to build fails its level's step.
signoff:
	@mkdir -p $(BUILD)
	@failed=0; \
	if $(MAKE) --no-print-directory final-ntb_port views; then \
	  ( { $(call signoff_level,ntb_port); } > /dev/null ) & port=$$!; \
	  $(MAKE) --no-print-directory final-ntb_top > $(BUILD)/signoff-layout-ntb_top.log 2>&1; top_layout=$$?; \
	  wait $$port || failed=$$((failed + 1)); cat $(BUILD)/signoff-ntb_port.txt; \
	else failed=$$((failed + 1)); top_layout=1; fi; \
	if [ $$top_layout -eq 0 ]; then \
	  ( { $(call signoff_level,ntb_top); } > /dev/null ) & top=$$!; \
	  $(MAKE) --no-print-directory own-checks > $(BUILD)/signoff-own-checks.txt 2>&1 || failed=$$((failed + 1)); \
	  wait $$top || failed=$$((failed + 1)); cat $(BUILD)/signoff-ntb_top.txt; \
	else echo "top layout failed (build/signoff-layout-ntb_top.log)"; failed=$$((failed + 1)); \
	  $(MAKE) --no-print-directory own-checks > $(BUILD)/signoff-own-checks.txt 2>&1 || failed=$$((failed + 1)); fi; \
	cat $(BUILD)/signoff-own-checks.txt; \
	echo "sign-off$(if $(RELEASE), with the release bars): $$failed of 3 steps failed"; test $$failed -eq 0

# LANDING CHECK
ci:
	scripts/ci_steps.sh
