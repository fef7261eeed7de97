# Release 1.1: the lane gate hold, built as a functional ECO on the routed
# database of release 1.0. The patch goes to a copy of the sources; the
# change, its repair and the final views go to their own build folder, which
# the sub-make below takes as its BUILD.

ECO_PATCH := eco/gate_hold.patch
ECO_BUILD := $(BUILD)/eco
ECO_SOURCE := $(ECO_BUILD)/src
ECO_CHOICES := $(ECO_BUILD)/base/choices.txt
ECO_MAKE = $(MAKE) --no-print-directory BUILD=$(ECO_BUILD) RTL_DIR=$(ECO_SOURCE)/rtl ECO_START_PNR=$(PNR_DIR) \
  ECO_START_SYNTH=$(SYNTH_NETLIST) SYNTH_SCRIPT=tools/eco_synth.tcl SYNTH_LIKE=$(ECO_CHOICES)

.PHONY: eco eco-choices eco-source eco-test eco-stages eco-change eco-netlist eco-repair eco-names eco-finish eco-gds eco-handoff eco-handoff-release eco-report

# Patched copy of the RTL, testbench and model
eco-source:
	$(call run_stage,eco_source,eco/source.sh $(ECO_PATCH) $(shell find rtl tb model tests tools -type f | sort) design.json Makefile,\
	  $(ECO_BUILD)/design.json,eco/source.sh $(ECO_PATCH) $(ECO_SOURCE))

# Model tests, cases and bench on the patched copy
eco-test: eco-source
	$(MAKE) --no-print-directory -C $(ECO_SOURCE) BUILD=build test

# Choices of the 1.0 synthesis, from a run of the ECO's script on the 1.0
# RTL whose netlist must equal the flow's
eco-choices: synth
	$(call run_stage,eco_choices,tools/eco_synth.tcl constraints/func.sdc $(SIGNOFF_SDC_PROCS) $(SYNTH_RTL) $(SYNTH_NETLIST),\
	  $(ECO_CHOICES),\
	  SYNTH_RTL='$(SYNTH_RTL)' SYNTH_PARAMETERS='$(if $(SCAN_CHAINS),SCAN_CHAINS=$(SCAN_CHAINS))' SYNTH_SDC=constraints/func.sdc \
	  SYNTH_NETLIST=$(ECO_BUILD)/base/finfoot_ssc.v SYNTH_REPORTS=$(ECO_BUILD)/base $(SYNTHESIS) tools/eco_synth.tcl && \
	  cmp $(ECO_BUILD)/base/finfoot_ssc.v $(SYNTH_NETLIST) && echo "eco choices: the netlist equals the flow's")

# The change on the 1.0 database, from the patched RTL's synthesis to GDS
eco: gds eco-source eco-choices
	$(ECO_MAKE) synth
	$(ECO_MAKE) eco-stages

eco-stages: eco-gds eco-netlist

# Fan-in cones of the changed registers, brought into the routed database
ECO_START_PNR ?= $(PNR_DIR)
ECO_CHANGE_SCRIPTS := eco/change.tcl eco/cones.py eco/registers.txt flow/scenes.tcl flow/timing.tcl \
  constraints/func.sdc constraints/scan.sdc
ECO_LEFS = $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram7_256x32.lef

eco-change:
	$(call run_stage,eco_change,$(FLOW_COMMON) $(ECO_CHANGE_SCRIPTS) $(SIGNOFF_SDC_PROCS) $(SYNTH_NETLIST) \
	  $(ECO_START_PNR)/6_eco.odb $(ECO_START_PNR)/final.def,$(PNR_DIR)/6_change.odb,\
	  $(PYTHON) eco/cones.py $(SYNTH_NETLIST) eco/registers.txt $(ECO_START_PNR)/final.def $(PNR_DIR)/cones.tcl $(ECO_LEFS) && \
	  ECO_START=$(ECO_START_PNR)/6_eco ECO_CONES=$(PNR_DIR)/cones.tcl ECO_OUTPUT=$(PNR_DIR)/6_change \
	  $(LAYOUT_RUN) eco/change.tcl)

# The change applied to the 1.0 synthesized netlist, the gate-level netlist
# that the layout implements and the whole sign-off proves the layout against
ECO_START_SYNTH ?= $(SYNTH_NETLIST)

eco-netlist: eco-change
	$(call run_stage,eco_netlist,eco/netlist.py eco/cones.py $(ECO_START_SYNTH) $(PNR_DIR)/cones.tcl,\
	  $(SYNTH_DIR)/finfoot_ssc_eco.v,\
	  $(PYTHON) eco/netlist.py $(ECO_START_SYNTH) $(PNR_DIR)/cones.tcl $(SYNTH_DIR)/finfoot_ssc_eco.v $(ECO_LEFS))

# Repair in the flow's rounds on extracted wires
ECO_REPAIR_RUN = input=$(PNR_DIR)/6_change; \
  for round in $$(seq 1 $(ECO_ROUNDS)); do \
    ECO_INPUT=$$input ECO_OUTPUT=$(PNR_DIR)/6_repair_$$round ECO_ROUND=$$round $(LAYOUT_RUN) flow/eco.tcl || exit 1; \
    input=$(PNR_DIR)/6_repair_$$round; \
    grep -qx met $$input.status && break; \
  done; \
  cp $$input.spef $(PNR_DIR)/6_repair.spef && cp $$input.odb $(PNR_DIR)/6_repair.odb

eco-repair: eco-change
	$(call run_stage,eco_repair,$(FLOW_COMMON) $(ECO_SCRIPTS) $(SIGNOFF_SDC_PROCS) $(PNR_DIR)/6_change.odb $(PNR_DIR)/6_change.spef,\
	  $(PNR_DIR)/6_repair.odb,$(ECO_REPAIR_RUN))

# Prefix for the cells that repair added
eco-names: eco-repair
	$(call run_stage,eco_names,eco/names.tcl $(PNR_DIR)/6_repair.odb,$(PNR_DIR)/6_eco.odb,\
	  $(LAYOUT_RUN) eco/names.tcl && cp $(PNR_DIR)/6_repair.spef $(PNR_DIR)/6_eco.spef)

# Fill, final checks and views, and the GDS, as in the flow
eco-finish: eco-names
	$(call run_stage,finish,$(FLOW_COMMON) $(FINISH_SCRIPTS) $(SIGNOFF_SDC_PROCS) $(PNR_DIR)/6_eco.odb,\
	  $(PNR_DIR)/final.def,$(LAYOUT_RUN) flow/finish.tcl)

eco-gds: eco-finish
	$(call run_stage,gds,flow/gds.py $(PNR_DIR)/final.def,$(PNR_DIR)/final.gds,\
	  klayout -b -r flow/gds.py -rd def_file=$(PNR_DIR)/final.def -rd gds_file=$(PNR_DIR)/final.gds)

# Hand-off views of release 1.1 from the ECO database, beside those of 1.0
eco-handoff:
	$(ECO_MAKE) handoff

eco-handoff-release:
	$(ECO_MAKE) handoff-release HANDOFF_COMMITTED=handoff/1.1

# Clock arrival at the change's new flops against their leaf net, at SS and FF
eco-report:
	@for corner in SS FF; do \
	  ECO_CORNER=$$corner ECO_DB=$(ECO_BUILD)/pnr/7_finish.odb ECO_SPEF=$(ECO_BUILD)/pnr/7_finish.spef \
	    PLATFORM_DIR=$(PLATFORM_DIR) $(LAYOUT) -threads 2 -no_splash -exit eco/report.tcl 2>&1 \
	    | grep -E '^(eco report|Error)'; test $${PIPESTATUS[0]} -eq 0 || exit 1; \
	done
