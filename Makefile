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

# Sign-off of the four releases: 1.0 built to GDS, 1.1 built as an ECO on
# it, 1.2 as a power recovery on 1.1 and 2.0 (revision 2) laid out anew from
# its RTL, each with its hand-off views, its whole sign-off run and every own
# check on its layout. Each step runs even
# after a failure, and the target fails unless all of them pass and every
# verdict is PASS.
SIGNOFF_OUT ?= $(BUILD)/signoff/full
SIGNOFF_ECO_OUT ?= $(BUILD)/signoff/full_eco1
SIGNOFF_ECO2_OUT ?= $(BUILD)/signoff/full_eco2
SIGNOFF_REV2_OUT ?= $(BUILD)/signoff/full_rev2
SIGNOFF_JOBS ?= 8
SIGNOFF_ARGS ?=
OWN_CHECKS := clock-report utilization slvt-share check-floorplan check-scan scan-shift xcheck equiv

# Own checks on the ECO layouts, which have no placement stage of their own:
# the changed database stands for the placed one. Both are proved against
# the patched RTL, whose synthesis is release 1.1's.
ECO_CHECK_ARGS = BUILD=$(BUILD)/eco RTL_DIR=$(BUILD)/eco/src/rtl PLACED_DB=$(BUILD)/eco/pnr/6_change.odb \
  CHECK_DB=$(BUILD)/eco/pnr/6_change.odb SYNTH_SCRIPT=tools/eco_synth.tcl SYNTH_LIKE=$(BUILD)/eco/base/choices.txt
ECO2_CHECK_ARGS = BUILD=$(BUILD)/eco2 RTL_DIR=$(BUILD)/eco/src/rtl PLACED_DB=$(BUILD)/eco2/pnr/6_power.odb \
  CHECK_DB=$(BUILD)/eco2/pnr/6_power.odb SYNTH_SCRIPT=tools/eco_synth.tcl SYNTH_LIKE=$(BUILD)/eco/base/choices.txt \
  SYNTH_REFERENCE=$(BUILD)/eco/synth/finfoot_ssc.v
REV2_CHECK_ARGS = BUILD=$(BUILD)/rev2 RTL_DIR=$(BUILD)/rev2/src/rtl
REV2_OWN_CHECKS := rev2-clock-check rev2-clock-check-netlist

# Arguments: label, handoff target, configuration, out folder, make arguments
# for the own checks
define signoff_release
	echo "signoff $(1): hand-off views, which the whole run compares with the committed ones"; \
	if $(MAKE) --no-print-directory $(2); then results="$$results\n$(1) handoff: PASS"; \
	else results="$$results\n$(1) handoff: FAIL"; status=1; fi; \
	echo "signoff $(1): whole run into $(4)"; \
	signoff run $(3) -j $(SIGNOFF_JOBS) --out $(4) $(SIGNOFF_ARGS) 2>&1 | tee $(4).log; \
	code=$${PIPESTATUS[0]}; \
	verdict=$$(grep -E '^SIGNOFF [A-Z]+' $(4).log | tail -1); \
	test $$code -eq 0 && test "$$(echo $$verdict | cut -d' ' -f2)" = PASS || status=1; \
	results="$$results\n$(1) sign-off: $${verdict:-no verdict line (exit $$code)}"; \
	for check in $(OWN_CHECKS); do \
	  echo "signoff $(1): own check $$check"; \
	  if $(MAKE) --no-print-directory $(5) $$check; then results="$$results\n$(1) $$check: PASS"; \
	  else results="$$results\n$(1) $$check: FAIL"; status=1; fi; \
	done
endef

signoff: gds eco eco2 rev2
	@mkdir -p $(dir $(SIGNOFF_OUT)) $(dir $(SIGNOFF_ECO_OUT)) $(dir $(SIGNOFF_ECO2_OUT)) $(dir $(SIGNOFF_REV2_OUT))
	@status=0; results=""; \
	$(call signoff_release,1.0,handoff,signoff/$(TOP).toml,$(SIGNOFF_OUT),); \
	$(call signoff_release,1.1,eco-handoff,signoff/$(TOP)_eco1.toml,$(SIGNOFF_ECO_OUT),$(ECO_CHECK_ARGS)); \
	$(call signoff_release,1.2,eco2-handoff,signoff/$(TOP)_eco2.toml,$(SIGNOFF_ECO2_OUT),$(ECO2_CHECK_ARGS)); \
	echo "signoff 1.2: own check equiv-netlist against release 1.1's netlist"; \
	if $(MAKE) --no-print-directory $(ECO2_CHECK_ARGS) equiv-netlist EQUIV_GOLDEN=$(BUILD)/eco/pnr/final.v; \
	then results="$$results\n1.2 equiv-netlist: PASS"; else results="$$results\n1.2 equiv-netlist: FAIL"; status=1; fi; \
	$(call signoff_release,2.0,rev2-handoff,signoff/$(TOP)_rev2.toml,$(SIGNOFF_REV2_OUT),$(REV2_CHECK_ARGS)); \
	for check in $(REV2_OWN_CHECKS); do \
	  echo "signoff 2.0: own check $$check"; \
	  if $(MAKE) --no-print-directory $$check; then results="$$results\n2.0 $$check: PASS"; \
	  else results="$$results\n2.0 $$check: FAIL"; status=1; fi; \
	done; \
	echo "== make signoff summary"; printf "$$results\n" | sed '/^$$/d'; \
	if [ $$status -eq 0 ]; then echo "MAKE SIGNOFF PASS"; else echo "MAKE SIGNOFF FAIL"; fi; \
	exit $$status

-include model/model.mk
-include $(sort $(wildcard tools/*.mk))
