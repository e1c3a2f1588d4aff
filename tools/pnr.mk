# LAYOUT STAGES
# laypnr runs the stage scripts in flow/, which keep to OpenROAD's commands.
# OpenROAD itself draws the pictures, since laypnr draws none.
PNR_THREADS ?= 8
PNR_LIMITS ?= $(ROOT)/signoff
PNR_TIME := /usr/bin/time -f "%e s wall, %M kB peak"

.PHONY: place cts route final final-ntb_port final-ntb_top floorplan-check floorplan-check-case

place: $(foreach level,$(LEVELS),$(BUILD)/$(level)/5_place.png $(BUILD)/$(level)/$(FLOORPLAN_REPORT))
cts: $(foreach level,$(LEVELS),$(BUILD)/$(level)/7_repair.odb)
route: $(foreach level,$(LEVELS),$(BUILD)/$(level)/8_route.png)
eco: $(foreach level,$(LEVELS),$(BUILD)/$(level)/9_eco.png)
final: $(foreach level,$(LEVELS),final-$(level))
final-ntb_port final-ntb_top: final-%: $(BUILD)/%/final.gds $(BUILD)/%/final.png

# CONTENT DIGESTS
# Each stage depends on a digest of its inputs: the previous result, its own
# scripts, the shared ones, the level's settings, the constraints, the cell
# lists and the thread count. The digest file is rewritten only when that
# content changes, so a fresh checkout over a kept build folder redoes only the
# stages whose inputs differ, and a stage that reruns with the same result
# stops there.
.PHONY: FORCE_DIGEST
FORCE_DIGEST:

# write_digest: digest file, input files, further text
define write_digest
	@mkdir -p $(dir $(1))
	@{ cat $(2) | sha256sum; echo '$(3)'; } > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); echo "$(notdir $(1)): inputs changed"; fi
endef

PNR_TECH_LISTS = $(addprefix $(TECH_DIR)/,lef.txt dont_use.txt liberty_SS.txt liberty_TT.txt liberty_FF.txt)
PNR_BLOCK_VIEWS := $(BUILD)/ntb_port/ntb_port.lef $(foreach corner,slow typical fast,$(BUILD)/ntb_port/ntb_port.$(corner).lib $(BUILD)/ntb_port/ntb_port.$(corner).clock)
pnr_inputs = $(ROOT)/flow/setup.tcl $(ROOT)/flow/wires.tcl $(ROOT)/flow/port_buffers.tcl $(sort $(wildcard $(ROOT)/flow/$(1)/*.tcl)) \
  $(ROOT)/constraints/$(1).func.sdc $(PNR_TECH_LISTS) $(if $(filter ntb_top,$(1)),$(PNR_BLOCK_VIEWS))
pnr_env = LEVEL=$(1) BUILD_ROOT=$(BUILD) TECH_DIR=$(TECH_DIR) THREADS=$(PNR_THREADS) \
  NETLIST=$(BUILD)/$(1)/synth.v SDC=$(ROOT)/constraints/$(1).func.sdc
PNR_STAGES := 1_floorplan 2_power 3_scan 4_stitch 5_place 6_cts 7_repair 8_route 8_stray 9_eco final
.SECONDARY: $(foreach level,$(LEVELS),$(foreach stage,$(PNR_STAGES),$(BUILD)/$(level)/$(stage).odb $(BUILD)/$(level)/$(stage).digest))

# pnr_stage: level, script, result, further environment
define pnr_stage
	@mkdir -p $(BUILD)/$(1)
	cd $(ROOT) && env $(call pnr_env,$(1)) $(4) $(PNR_TIME) -o $(BUILD)/$(1)/$(3).time \
	  $(LAYPNR) -exit flow/$(2).tcl > $(BUILD)/$(1)/$(3).log 2>&1 \
	  || { tail -20 $(BUILD)/$(1)/$(3).log; exit 1; }
	@echo "$(1) $(3): `cat $(BUILD)/$(1)/$(3).time`"
endef

# pnr_rule: result, script, further scripts, previous result
define pnr_rule
$(BUILD)/%/$(1).digest: $(BUILD)/%/$(4) FORCE_DIGEST
	$$(call write_digest,$$@,$$< $(addprefix $(ROOT)/flow/,$(2).tcl $(3)) $$(call pnr_inputs,$$*),$(PNR_THREADS))

$(BUILD)/%/$(1).odb: $(BUILD)/%/$(1).digest
	$$(call pnr_stage,$$*,$(2),$(1))
endef

$(eval $(call pnr_rule,1_floorplan,floorplan,macro_place.tcl,synth.v))
$(eval $(call pnr_rule,2_power,power,,1_floorplan.odb))
$(eval $(call pnr_rule,3_scan,scan_swap,,2_power.odb))
$(eval $(call pnr_rule,4_stitch,place_initial,scan_stitch.tcl,3_scan.odb))
$(eval $(call pnr_rule,5_place,place,,4_stitch.odb))
$(eval $(call pnr_rule,6_cts,cts,,5_place.odb))
$(eval $(call pnr_rule,7_repair,repair,,6_cts.odb))
$(eval $(call pnr_rule,8_route,route,,7_repair.odb))
$(eval $(call pnr_rule,8_stray,stray,clock_eco.tcl clock_arrivals.tcl,8_route.odb))

# The routed repair runs in the functional mode, in the shift mode, and in the
# functional mode again, from the routed layout with stray registers moved.
$(BUILD)/%/9_eco.digest: $(BUILD)/%/8_stray.odb FORCE_DIGEST
	$(call write_digest,$@,$< $(ROOT)/flow/eco.tcl $(ROOT)/flow/clock_eco.tcl $(ROOT)/flow/clock_arrivals.tcl $(ROOT)/flow/port_reference.tcl $(ROOT)/constraints/$*.scan_shift.sdc $(call pnr_inputs,$*),$(PNR_THREADS))

$(BUILD)/%/9_eco.odb: $(BUILD)/%/9_eco.digest
	$(call pnr_stage,$*,eco,9_eco_func,ECO_FROM=8_stray ECO_TO=9_eco_func)
	$(call pnr_stage,$*,eco,9_eco_shift,ECO_FROM=9_eco_func ECO_TO=9_eco_shift SDC=$(ROOT)/constraints/$*.scan_shift.sdc)
	$(call pnr_stage,$*,eco,9_eco,ECO_FROM=9_eco_shift ECO_TO=9_eco)

.SECONDARY: $(foreach level,$(LEVELS),$(BUILD)/$(level)/final.def $(BUILD)/$(level)/final.v)
$(BUILD)/%/final.digest: $(BUILD)/%/9_eco.odb FORCE_DIGEST
	$(call write_digest,$@,$< $(ROOT)/flow/final.tcl $(call pnr_inputs,$*),$(PNR_THREADS))

$(BUILD)/%/final.odb $(BUILD)/%/final.def $(BUILD)/%/final.v: $(BUILD)/%/final.digest
	$(call pnr_stage,$*,final,final)

# GDS
# KLayout streams the final DEF with the cells' own layout. The fake memories
# ship no GDS and are written as empty cells.
PYTHON_EXE ?= python3
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
GDS_ALLOW_EMPTY ?= fake.*
MERGE_LEFS = $(shell cat $(TECH_DIR)/lef.txt) $(wildcard $(PLATFORM_DIR)/lef/fake*.lef) $(MERGE_BLOCK_LEFS)
MERGE_GDS = $(shell cat $(TECH_DIR)/gds.txt)

$(BUILD)/%/final.gds: $(BUILD)/%/final.def $(ROOT)/scripts/merge_gds.py
	cd $(ROOT) && $(PNR_TIME) -o $(BUILD)/$*/final.gds.time \
	  $(PYTHON_EXE) scripts/merge_gds.py --def $< --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(MERGE_LEFS) --gds $(MERGE_GDS) --block-gds $(MERGE_BLOCK_GDS) --allow-empty '$(GDS_ALLOW_EMPTY)' --out $@.partial \
	  > $(BUILD)/$*/final.gds.log 2>&1 || { tail -20 $(BUILD)/$*/final.gds.log; exit 1; }
	mv $@.partial $@
	@echo "$* final.gds: `cat $(BUILD)/$*/final.gds.time`"

$(BUILD)/ntb_top/final.gds: private MERGE_BLOCK_LEFS = $(BUILD)/ntb_port/ntb_port.lef
$(BUILD)/ntb_top/final.gds: private MERGE_BLOCK_GDS = $(BUILD)/ntb_port/final.gds
$(BUILD)/ntb_top/final.gds: $(BUILD)/ntb_port/final.gds

# PARTITION VIEWS
# The partition's abstract and timing views, one session a corner, from the
# stage that PNR_VIEW_STAGE names. With 5_place the top can start before the
# partition is routed.
PNR_VIEW_STAGE ?= 9_eco
.SECONDARY: $(foreach corner,slow typical fast,$(BUILD)/ntb_port/abstract_$(corner).digest)
$(BUILD)/ntb_port/abstract_%.digest: $(BUILD)/ntb_port/$(PNR_VIEW_STAGE).odb FORCE_DIGEST
	$(call write_digest,$@,$< $(ROOT)/flow/abstract.tcl $(call pnr_inputs,ntb_port),$(PNR_THREADS) $(PNR_VIEW_STAGE))

$(BUILD)/ntb_port/ntb_port.lef $(BUILD)/ntb_port/ntb_port.slow.lib $(BUILD)/ntb_port/ntb_port.slow.clock &: $(BUILD)/ntb_port/abstract_slow.digest
	$(call pnr_stage,ntb_port,abstract,abstract_slow,VIEW_CORNER=slow VIEW_STAGE=$(PNR_VIEW_STAGE))

$(BUILD)/ntb_port/ntb_port.fast.lib $(BUILD)/ntb_port/ntb_port.fast.clock &: $(BUILD)/ntb_port/abstract_fast.digest
	$(call pnr_stage,ntb_port,abstract,abstract_fast,VIEW_CORNER=fast VIEW_STAGE=$(PNR_VIEW_STAGE))

$(BUILD)/ntb_port/ntb_port.typical.lib $(BUILD)/ntb_port/ntb_port.typical.clock &: $(BUILD)/ntb_port/abstract_typical.digest
	$(call pnr_stage,ntb_port,abstract,abstract_typical,VIEW_CORNER=typical VIEW_STAGE=$(PNR_VIEW_STAGE))

.PHONY: views
views: $(PNR_BLOCK_VIEWS)

# The top's stages read the partition's views from the first on.
$(foreach stage,$(PNR_STAGES),$(BUILD)/ntb_top/$(stage).digest): $(PNR_BLOCK_VIEWS)

# PICTURES
$(BUILD)/%.png: $(BUILD)/%.odb
	cd $(ROOT) && env $(call pnr_env,$(notdir $(*D))) STAGE=$(notdir $*) QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit flow/picture.tcl > $(BUILD)/$*.picture.log 2>&1 \
	  || { tail -20 $(BUILD)/$*.picture.log; exit 1; }

# FLOORPLAN AND SCAN TARGETS
# An item that the pending list names passes with its reason. RELEASE=1 gives
# the check an empty list and a report of its own, so that a listed item fails
# under the release bars even where the report without them is up to date.
floorplan_pending_for = $(if $(RELEASE),/dev/null,$(1))
FLOORPLAN_PENDING ?= $(call floorplan_pending_for,$(ROOT)/signoff/pending)
FLOORPLAN_REPORT := floorplan-check$(if $(RELEASE),-release).txt

# floorplan_check: level, start DEF, placed DEF, pending list
floorplan_check = $(TCLSH) $(ROOT)/scripts/check_floorplan.tcl $(1) $(2) $(3) $(TECH_DIR)/lef.txt \
  $(PNR_LIMITS)/$(1).limits.toml $(4)

$(BUILD)/%/$(FLOORPLAN_REPORT): $(BUILD)/%/5_place.odb $(ROOT)/scripts/check_floorplan.tcl $(FLOORPLAN_PENDING)
	$(call floorplan_check,$*,$(BUILD)/$*/3_scan.def,$(BUILD)/$*/5_place.def,$(FLOORPLAN_PENDING)) > $@.partial \
	  || { cat $@.partial; exit 1; }
	mv $@.partial $@
	@tail -1 $@

floorplan-check: $(foreach level,$(LEVELS),$(BUILD)/$(level)/$(FLOORPLAN_REPORT))

# The check must fail on the bad layout kept among the test cases. With the
# case's pending list naming its orientation item, that item passes with its
# reason, and under the release bars it fails again.
FLOORPLAN_CASE := $(ROOT)/tests/cases/floorplan_bad.def
FLOORPLAN_CASE_LIST := $(ROOT)/tests/cases/floorplan_pending.txt

floorplan-check-case:
	! $(call floorplan_check,ntb_port,$(FLOORPLAN_CASE),$(FLOORPLAN_CASE),/dev/null) > $(BUILD)/floorplan-check-case.txt
	grep -q "^FAIL orientation" $(BUILD)/floorplan-check-case.txt
	grep -q "^FAIL pin_sides" $(BUILD)/floorplan-check-case.txt
	$(MAKE) --no-print-directory floorplan-case-listed RELEASE= \
	  FLOORPLAN_CASE_REPORT=$(BUILD)/floorplan-check-case-listed.txt
	grep -q "^PASS orientation: .*(pending: " $(BUILD)/floorplan-check-case-listed.txt
	grep -q "^FAIL pin_sides" $(BUILD)/floorplan-check-case-listed.txt
	$(MAKE) --no-print-directory floorplan-case-listed RELEASE=1 \
	  FLOORPLAN_CASE_REPORT=$(BUILD)/floorplan-check-case-release.txt
	grep -q "^FAIL orientation" $(BUILD)/floorplan-check-case-release.txt
	@echo "floorplan check: fails on the bad case as it should, and on its listed item under the release bars"

# The bad case with its pending list as RELEASE leaves it; the check must fail.
.PHONY: floorplan-case-listed
floorplan-case-listed:
	! $(call floorplan_check,ntb_port,$(FLOORPLAN_CASE),$(FLOORPLAN_CASE),$(call floorplan_pending_for,$(FLOORPLAN_CASE_LIST))) \
	  > $(FLOORPLAN_CASE_REPORT)
