# Finfoot-SSC build

SHELL := /bin/bash
PYTHON ?= python3
BUILD ?= build
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

RTL_FILES := rtl/ssc_pkg.sv $(filter-out rtl/ssc_pkg.sv,$(sort $(wildcard rtl/*.sv)))
TOP := finfoot_ssc

.PHONY: all models lint test signoff

all: test

# Model tests, committed cases and every testbench run
test: model-test cases bench

# Simulation copies of the kit's SRAM models, with plain writes
MODEL_FILES := $(BUILD)/models/fakeram_256x64.v $(BUILD)/models/fakeram7_256x32.v

models: $(MODEL_FILES)

$(BUILD)/models/%.v: $(PLATFORM_DIR)/verilog/%.v
	@mkdir -p $(dir $@)
	sed -E 's/(<= *\(?wd_in\)?) *\| *\(?mem\[addr_in\]\)? *;/\1;/' $< > $@

SIM_MODELS := tb/models/kit_cells.sv $(MODEL_FILES)

lint: models
	verilator --lint-only -Wall -Wno-fatal -Irtl $(RTL_FILES) $(SIM_MODELS) --top-module $(TOP)

# Sign-off of the delivered release, 3.2, laid out anew from its RTL, with
# its hand-off views, its whole sign-off run and every own check on its
# layout. The targets of the earlier releases stay: 1.0 built to GDS, 1.1
# built as an ECO on it, 1.2 as a power recovery on 1.1, 2.0 (revision 2),
# 3.0 (the 1.5625 GHz grade) and 3.1 laid out anew from their RTL. The releases
# in SIGNOFF_RELEASES run SIGNOFF_PARALLEL at a time, each step runs even
# after a failure, and the target fails unless all of them pass and every
# verdict is PASS.
SIGNOFF_OUT ?= $(BUILD)/signoff/full
SIGNOFF_ECO_OUT ?= $(BUILD)/signoff/full_eco1
SIGNOFF_ECO2_OUT ?= $(BUILD)/signoff/full_eco2
SIGNOFF_REV2_OUT ?= $(BUILD)/signoff/full_rev2
SIGNOFF_GRADE_OUT ?= $(BUILD)/signoff/full_100g
SIGNOFF_REL31_OUT ?= $(BUILD)/signoff/full_rel31
SIGNOFF_REL32_OUT ?= $(BUILD)/signoff/full_rel32
SIGNOFF_RESULTS := $(BUILD)/signoff/results
SIGNOFF_JOBS ?= 8
SIGNOFF_PARALLEL ?= 2
SIGNOFF_ARGS ?=
OWN_CHECKS := clock-report utilization slvt-share check-floorplan check-scan scan-shift xcheck equiv
SIGNOFF_RELEASES ?= 3.2
SIGNOFF_ALL_RELEASES := 1.0 1.1 1.2 2.0 3.0 3.1 3.2

# Own checks on the ECO layouts, which have no placement stage of their own:
# the changed database stands for the placed one. Both are proved against
# the patched RTL, whose synthesis is release 1.1's.
ECO_CHECK_ARGS = BUILD=$(BUILD)/eco RTL_DIR=$(BUILD)/eco/src/rtl PLACED_DB=$(BUILD)/eco/pnr/6_change.odb \
  CHECK_DB=$(BUILD)/eco/pnr/6_change.odb SYNTH_SCRIPT=tools/eco_synth.tcl SYNTH_LIKE=$(BUILD)/eco/base/choices.txt
ECO2_CHECK_ARGS = BUILD=$(BUILD)/eco2 RTL_DIR=$(BUILD)/eco/src/rtl PLACED_DB=$(BUILD)/eco2/pnr/6_power.odb \
  CHECK_DB=$(BUILD)/eco2/pnr/6_power.odb SYNTH_SCRIPT=tools/eco_synth.tcl SYNTH_LIKE=$(BUILD)/eco/base/choices.txt \
  SYNTH_REFERENCE=$(BUILD)/eco/synth/finfoot_ssc.v
REV2_CHECK_ARGS = BUILD=$(BUILD)/rev2 RTL_DIR=$(BUILD)/rev2/src/rtl
REV2_OWN_CHECKS := rev2-clock-check rev2-clock-check-netlist rev2-clock-check-netlist-2state
GRADE_CHECK_ARGS = BUILD=$(BUILD)/100g RTL_DIR=$(BUILD)/100g/src/rtl SDC_DIR=$(BUILD)/100g/src/constraints
GRADE_OWN_CHECKS := grade-lockstep grade-clock-check grade-clock-check-netlist grade-clock-check-netlist-2state
REL31_CHECK_ARGS = BUILD=$(BUILD)/rel31 RTL_DIR=$(BUILD)/rel31/src/rtl SDC_DIR=$(BUILD)/rel31/src/constraints
REL31_OWN_CHECKS := rel31-clock-check rel31-clock-check-netlist rel31-clock-check-netlist-2state
REL32_CHECK_ARGS = BUILD=$(BUILD)/rel32 RTL_DIR=$(BUILD)/rel32/src/rtl SDC_DIR=$(BUILD)/rel32/src/constraints
REL32_OWN_CHECKS := rel32-clock-check rel32-clock-check-netlist rel32-clock-check-netlist-2state

# Run one step and add its line to the release's results. Arguments: label,
# step name, command.
define signoff_step
	echo "signoff $(1): $(2)"; \
	if $(3); then echo "$(1) $(2): PASS" >> $(SIGNOFF_RESULTS)/$(1).txt; \
	else echo "$(1) $(2): FAIL" >> $(SIGNOFF_RESULTS)/$(1).txt; fi
endef

# Hand-off views, the whole run and the own checks of one release.
# Arguments: label, handoff target, configuration, out folder, make
# arguments for the own checks
define signoff_release
	@mkdir -p $(SIGNOFF_RESULTS) $(dir $(4)); rm -f $(SIGNOFF_RESULTS)/$(1).txt
	@$(call signoff_step,$(1),handoff,$(MAKE) --no-print-directory $(2))
	@echo "signoff $(1): whole run into $(4)"; \
	signoff run $(3) -j $(SIGNOFF_JOBS) --out $(4) $(SIGNOFF_ARGS) > $(4).log 2>&1; code=$$?; \
	verdict=$$(grep -E '^SIGNOFF [A-Z]+' $(4).log | tail -1); \
	if [ $$code -eq 0 ] && [ "$$(echo $$verdict | cut -d' ' -f2)" = PASS ]; then result=PASS; else result=FAIL; fi; \
	echo "$(1) sign-off: $$result: $${verdict:-no verdict line (exit $$code)}" >> $(SIGNOFF_RESULTS)/$(1).txt; \
	echo "signoff $(1): $${verdict:-no verdict line (exit $$code)}"
	@for check in $(OWN_CHECKS); do \
	  $(call signoff_step,$(1),$$check,$(MAKE) --no-print-directory $(5) $$check); \
	done
endef

.PHONY: $(addprefix signoff-,$(SIGNOFF_ALL_RELEASES))

signoff-1.0: gds
	$(call signoff_release,1.0,handoff,signoff/$(TOP).toml,$(SIGNOFF_OUT),)

signoff-1.1: eco
	$(call signoff_release,1.1,eco-handoff,signoff/$(TOP)_eco1.toml,$(SIGNOFF_ECO_OUT),$(ECO_CHECK_ARGS))

signoff-1.2: eco2
	$(call signoff_release,1.2,eco2-handoff,signoff/$(TOP)_eco2.toml,$(SIGNOFF_ECO2_OUT),$(ECO2_CHECK_ARGS))
	@$(call signoff_step,1.2,equiv-netlist,$(MAKE) --no-print-directory $(ECO2_CHECK_ARGS) equiv-netlist EQUIV_GOLDEN=$(BUILD)/eco/pnr/final.v)

# Each frozen check reads the release before: 1.1's and 1.2's are built on
# it, and 2.0 and 3.0 need it built
signoff-2.0: rev2 eco2
	$(call signoff_release,2.0,rev2-handoff,signoff/$(TOP)_rev2.toml,$(SIGNOFF_REV2_OUT),$(REV2_CHECK_ARGS))
	@for check in $(REV2_OWN_CHECKS); do \
	  $(call signoff_step,2.0,$$check,$(MAKE) --no-print-directory $$check); \
	done

signoff-3.0: grade rev2
	$(call signoff_release,3.0,grade-handoff,signoff/$(TOP)_100g.toml,$(SIGNOFF_GRADE_OUT),$(GRADE_CHECK_ARGS))
	@for check in $(GRADE_OWN_CHECKS); do \
	  $(call signoff_step,3.0,$$check,$(MAKE) --no-print-directory $$check); \
	done

# Release 3.1's frozen check reads release 3.0's final DEF
signoff-3.1: rel31 grade
	$(call signoff_release,3.1,rel31-handoff,signoff/$(TOP)_rel31.toml,$(SIGNOFF_REL31_OUT),$(REL31_CHECK_ARGS))
	@for check in $(REL31_OWN_CHECKS); do \
	  $(call signoff_step,3.1,$$check,$(MAKE) --no-print-directory $$check); \
	done

# Release 3.2's frozen check reads release 3.1's final DEF
signoff-3.2: rel32 rel31
	$(call signoff_release,3.2,rel32-handoff,signoff/$(TOP)_rel32.toml,$(SIGNOFF_REL32_OUT),$(REL32_CHECK_ARGS))
	@for check in $(REL32_OWN_CHECKS); do \
	  $(call signoff_step,3.2,$$check,$(MAKE) --no-print-directory $$check); \
	done

# Every release, then one line a step; a release without results fails
signoff:
	@mkdir -p $(SIGNOFF_RESULTS); rm -f $(addprefix $(SIGNOFF_RESULTS)/,$(addsuffix .txt,$(SIGNOFF_RELEASES)))
	-@$(MAKE) --no-print-directory -k -j $(SIGNOFF_PARALLEL) $(addprefix signoff-,$(SIGNOFF_RELEASES))
	@status=0; echo "== make signoff summary"; \
	for release in $(SIGNOFF_RELEASES); do \
	  file=$(SIGNOFF_RESULTS)/$$release.txt; \
	  if [ ! -s $$file ]; then echo "$$release: FAIL: no results (its build failed)"; status=1; continue; fi; \
	  cat $$file; grep -q ': FAIL' $$file && status=1; \
	  grep -q "^$$release sign-off: PASS" $$file || status=1; \
	done; \
	if [ $$status -eq 0 ]; then echo "MAKE SIGNOFF PASS"; else echo "MAKE SIGNOFF FAIL"; fi; \
	exit $$status

-include model/model.mk
-include rel31/layout.mk
-include rel32/layout.mk
-include $(sort $(wildcard tools/*.mk))
