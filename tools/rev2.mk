# Revision 2 (release 2.0): a leaf clock gate in front of each SRAM's clock
# pin. The sources are release 1.1's patched copy with one further patch; the
# flow runs from synthesis with the same scripts in its own build folder,
# which the sub-make below takes as its BUILD, and release 1.2's threshold
# recovery runs as a stage on its routed database.

REV2_PATCH := rev2/sram_clock_gates.patch
REV2_BUILD := $(BUILD)/rev2
REV2_SOURCE := $(REV2_BUILD)/src
REV2_MAKE = $(MAKE) --no-print-directory BUILD=$(REV2_BUILD) RTL_DIR=$(REV2_SOURCE)/rtl

.PHONY: rev2 rev2-source rev2-test rev2-route rev2-stages rev2-def rev2-downsize rev2-base rev2-power rev2-repair \
  rev2-finish rev2-gds rev2-handoff rev2-handoff-release

# Release 1.1's patched copy with the revision-2 patch on top
rev2-source: eco-source
	$(call run_stage,rev2_source,rev2/source.sh $(REV2_PATCH) eco/source.sh $(ECO_PATCH) \
	  $(shell find rtl tb model tests tools -type f | sort) design.json Makefile,$(REV2_BUILD)/design.json,\
	  rev2/source.sh $(ECO_SOURCE) $(REV2_PATCH) $(REV2_SOURCE))

# Model tests, cases and bench on revision 2's sources
rev2-test: rev2-source
	$(MAKE) --no-print-directory -C $(REV2_SOURCE) BUILD=build test

# The flow from synthesis through detailed routing and its repair rounds
rev2-route: rev2-source
	$(REV2_MAKE) repair

# Then the threshold recovery, fill and GDS
rev2: rev2-route
	$(REV2_MAKE) rev2-stages

rev2-stages: rev2-gds

# DEF of the repaired database, whose routed landings bound the downsizing
rev2-def:
	$(call run_stage,rev2_def,rev2/write_def.tcl $(PNR_DIR)/6_eco.odb,$(PNR_DIR)/6_eco.def,\
	  DEF_DB=$(PNR_DIR)/6_eco.odb DEF_FILE=$(PNR_DIR)/6_eco.def $(LAYOUT_RUN) rev2/write_def.tcl)

rev2-downsize: rev2-def
	$(call run_stage,rev2_downsize,eco/downsize.py $(PNR_DIR)/6_eco.def $(ECO_LEFS),$(PNR_DIR)/downsize.txt,\
	  $(PYTHON) eco/downsize.py $(PNR_DIR)/6_eco.def $(PNR_DIR)/downsize.txt $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef))

# Fill and extraction of the repaired database in a folder of its own, so
# that the recovery is timed, as release 1.2's was, on the extraction of a
# filled layout, and its margins compare with the final one like for like
REV2_BASE := $(PNR_DIR)/base
REV2_BASE_RUN = PNR_DIR=$(REV2_BASE) SYNTH_NETLIST=$(SYNTH_NETLIST) LAYOUT_HOOKS=$(LAYOUT_HOOKS) $(if $(SIGNOFF_TIMING),SIGNOFF_TIMING=$(SIGNOFF_TIMING) )$(if $(KEEP_INPUT_BUFFERS),KEEP_INPUT_BUFFERS=$(KEEP_INPUT_BUFFERS) )\
  $(LAYOUT) -threads $(THREADS) -no_splash -exit

rev2-base:
	$(call run_stage,rev2_base,$(FLOW_COMMON) $(FINISH_SCRIPTS) $(SIGNOFF_SDC_PROCS) $(PNR_DIR)/6_eco.odb,\
	  $(REV2_BASE)/7_finish.spef,mkdir -p $(REV2_BASE) && FINISH_INPUT=$(PNR_DIR)/6_eco.odb $(REV2_BASE_RUN) flow/finish.tcl)

# Threshold swaps and downsizing of release 1.2 on the repaired database,
# timed on the filled layout's extraction
rev2-power: rev2-downsize rev2-base
	$(call run_stage,rev2_power,$(FLOW_COMMON) $(ECO2_SCRIPTS) $(SIGNOFF_SDC_PROCS) $(PNR_DIR)/6_eco.odb \
	  $(REV2_BASE)/7_finish.spef $(PNR_DIR)/downsize.txt,$(PNR_DIR)/6_power.odb,\
	  ECO2_START=$(PNR_DIR)/6_eco.odb ECO2_SPEF=$(REV2_BASE)/7_finish.spef ECO2_OUTPUT=$(PNR_DIR)/6_power \
	  ECO2_DOWNSIZE=$(PNR_DIR)/downsize.txt $(LAYOUT_RUN) eco/power.tcl && cp $(REV2_BASE)/7_finish.spef $(PNR_DIR)/6_power.spef)

# Repair rounds on extracted wires, as in the flow
REV2_REPAIR_RUN = input=$(PNR_DIR)/6_power; \
  for round in $$(seq 1 $(ECO_ROUNDS)); do \
    ECO_RECOVERED=1 ECO_INPUT=$$input ECO_OUTPUT=$(PNR_DIR)/6_recovered_$$round ECO_ROUND=$$round $(LAYOUT_RUN) flow/eco.tcl || exit 1; \
    input=$(PNR_DIR)/6_recovered_$$round; \
    grep -qx met $$input.status && break; \
  done; \
  cp $$input.spef $(PNR_DIR)/6_recovered.spef && cp $$input.odb $(PNR_DIR)/6_recovered.odb

rev2-repair: rev2-power
	$(call run_stage,rev2_repair,$(FLOW_COMMON) $(ECO_SCRIPTS) $(SIGNOFF_SDC_PROCS) $(PNR_DIR)/6_power.odb $(PNR_DIR)/6_power.spef,\
	  $(PNR_DIR)/6_recovered.odb,$(REV2_REPAIR_RUN))

# Fill, final checks and views as in the flow, then the margins of the
# repaired database held on the final extraction
rev2-finish: rev2-repair
	$(call run_stage,finish,$(FLOW_COMMON) $(FINISH_SCRIPTS) eco/power_check.tcl eco/power_lib.tcl eco/power_settings.tcl $(SIGNOFF_SDC_PROCS) \
	  $(PNR_DIR)/6_recovered.odb $(PNR_DIR)/6_power.margins,$(PNR_DIR)/final.def,\
	  FINISH_INPUT=$(PNR_DIR)/6_recovered.odb $(LAYOUT_RUN) flow/finish.tcl && $(LAYOUT_RUN) eco/power_check.tcl)

rev2-gds: rev2-finish
	$(call run_stage,gds,flow/gds.py $(PNR_DIR)/final.def,$(PNR_DIR)/final.gds,\
	  klayout -b -r flow/gds.py -rd def_file=$(PNR_DIR)/final.def -rd gds_file=$(PNR_DIR)/final.gds)

# Hand-off views of revision 2 from its database
rev2-handoff:
	$(REV2_MAKE) handoff

rev2-handoff-release:
	$(REV2_MAKE) handoff-release HANDOFF_COMMITTED=handoff/2.0
