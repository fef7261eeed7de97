# Finfoot-SSC build

SHELL := /bin/bash
PYTHON ?= python3
BUILD ?= build
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

RTL_FILES := rtl/ssc_pkg.sv $(filter-out rtl/ssc_pkg.sv,$(sort $(wildcard rtl/*.sv)))
TOP := finfoot_ssc

.PHONY: all models lint test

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

-include model/model.mk
-include $(sort $(wildcard tools/*.mk))
