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

# Sign-off: the block built to GDS, its hand-off views, the whole sign-off
# run, then every own check. Each step runs even after a failure,
# and the target fails unless all of them pass and the verdict is PASS.
SIGNOFF_OUT ?= $(BUILD)/signoff/full
SIGNOFF_JOBS ?= 8
SIGNOFF_ARGS ?=
OWN_CHECKS := clock-report utilization slvt-share check-floorplan check-scan scan-shift xcheck equiv

signoff: gds
	@mkdir -p $(dir $(SIGNOFF_OUT))
	@status=0; \
	echo "signoff: hand-off views, which the whole run compares with the committed ones"; \
	if $(MAKE) --no-print-directory handoff; then results="handoff: PASS"; else results="handoff: FAIL"; status=1; fi; \
	echo "signoff: whole run into $(SIGNOFF_OUT)"; \
	signoff run signoff/$(TOP).toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT) $(SIGNOFF_ARGS) 2>&1 | tee $(SIGNOFF_OUT).log; \
	code=$${PIPESTATUS[0]}; \
	verdict=$$(grep -E '^SIGNOFF [A-Z]+' $(SIGNOFF_OUT).log | tail -1); \
	test $$code -eq 0 && test "$${verdict%% *}" = SIGNOFF && test "$$(echo $$verdict | cut -d' ' -f2)" = PASS || status=1; \
	results="$$results\nsign-off: $${verdict:-no verdict line (exit $$code)}"; \
	for check in $(OWN_CHECKS); do \
	  echo "signoff: own check $$check"; \
	  if $(MAKE) --no-print-directory $$check; then results="$$results\n$$check: PASS"; \
	  else results="$$results\n$$check: FAIL"; status=1; fi; \
	done; \
	echo "== make signoff summary"; printf "$$results\n"; \
	if [ $$status -eq 0 ]; then echo "MAKE SIGNOFF PASS"; else echo "MAKE SIGNOFF FAIL"; fi; \
	exit $$status

-include model/model.mk
-include $(sort $(wildcard tools/*.mk))
