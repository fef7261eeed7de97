# Layout flow

THREADS ?= 4
SYNTHESIS ?= gatesyn
LAYOUT ?= laypnr
RTL_DIR ?= rtl
SCAN_CHAINS ?=
# Folder of the modes' constraints; a speed grade passes its own copy
SDC_DIR ?= constraints

FLOW_DIR := $(BUILD)/flow
SYNTH_DIR := $(BUILD)/synth
PNR_DIR := $(BUILD)/pnr
LOG_DIR := $(FLOW_DIR)/logs

SYNTH_RTL := $(RTL_DIR)/ssc_pkg.sv $(filter-out $(RTL_DIR)/ssc_pkg.sv,$(sort $(wildcard $(RTL_DIR)/*.sv)))
SIGNOFF_SDC_PROCS := /opt/signoff/sdc.tcl

export PLATFORM_DIR THREADS SDC_DIR

.PHONY: synth floorplan scan pdn place cts route repair finish gds picture check-floorplan

# Run a stage only when the hash of the tools' versions, its command and its
# input files has changed. Arguments: stage name, input files, output file,
# command.
define run_stage
	@mkdir -p $(FLOW_DIR) $(LOG_DIR) $(dir $(strip $(3)))
	@sum=$$( { $(SYNTHESIS) --version; $(LAYOUT) -version; echo '$(subst ',,$(strip $(4)))'; sha256sum $(2); } | sha256sum | cut -c1-64 ); \
	if [ -f $(strip $(3)) ] && [ "$$(cat $(FLOW_DIR)/$(1).hash 2>/dev/null)" = "$$sum" ]; then \
	  echo "== $(1): inputs unchanged, keeping $(strip $(3))"; \
	else \
	  echo "== $(1)"; \
	  rm -f $(FLOW_DIR)/$(1).hash $(strip $(3)); \
	  start=$$(date +%s); \
	  ( $(4) ) 2>&1 | tee $(LOG_DIR)/$(1).log; \
	  test $${PIPESTATUS[0]} -eq 0 -a -f $(strip $(3)) || { echo "== $(1) failed, see $(LOG_DIR)/$(1).log"; exit 1; }; \
	  echo "== $(1) took $$(( $$(date +%s) - start )) s"; \
	  echo "$$sum" > $(FLOW_DIR)/$(1).hash; \
	fi
endef

# Synthesis
# The ECO's synthesis takes its own script and the choices of an earlier run
SYNTH_NETLIST := $(SYNTH_DIR)/finfoot_ssc.v
SYNTH_SCRIPT ?= tools/synth.tcl
SYNTH_LIKE ?=
SYNTH_INPUTS := $(SYNTH_SCRIPT) $(SDC_DIR)/func.sdc $(SIGNOFF_SDC_PROCS) $(SYNTH_RTL) $(SYNTH_LIKE)

synth:
	$(call run_stage,synth,$(SYNTH_INPUTS),$(SYNTH_NETLIST),\
	  SYNTH_RTL='$(SYNTH_RTL)' SYNTH_PARAMETERS='$(if $(SCAN_CHAINS),SCAN_CHAINS=$(SCAN_CHAINS))' SYNTH_SDC=$(SDC_DIR)/func.sdc SYNTH_NETLIST=$(SYNTH_NETLIST) \
	  SYNTH_REPORTS=$(SYNTH_DIR) $(if $(SYNTH_LIKE),SYNTH_LIKE=$(SYNTH_LIKE) )$(SYNTHESIS) $(SYNTH_SCRIPT))

# Layout stages, one laypnr session each
LAYOUT_HOOKS := tools/hooks
LAYOUT_RUN = PNR_DIR=$(PNR_DIR) SYNTH_NETLIST=$(SYNTH_NETLIST) LAYOUT_HOOKS=$(LAYOUT_HOOKS) $(if $(SIGNOFF_TIMING),SIGNOFF_TIMING=$(SIGNOFF_TIMING) )$(if $(KEEP_INPUT_BUFFERS),KEEP_INPUT_BUFFERS=$(KEEP_INPUT_BUFFERS) )$(if $(CTS_CLUSTER_SIZE),CTS_CLUSTER_SIZE=$(CTS_CLUSTER_SIZE) )$(LAYOUT) -threads $(THREADS) -no_splash -exit
FLOW_COMMON := flow/settings.tcl flow/libraries.tcl $(if $(SIGNOFF_TIMING),flow/extract.tcl)

floorplan: synth
	$(call run_stage,floorplan,$(FLOW_COMMON) flow/floorplan.tcl flow/macros.tcl flow/pins.tcl $(SYNTH_NETLIST),\
	  $(PNR_DIR)/1_floorplan.odb,$(LAYOUT_RUN) flow/floorplan.tcl)

scan: floorplan
	$(call run_stage,scan,$(FLOW_COMMON) flow/scan_swap.tcl $(PNR_DIR)/1_floorplan.odb,\
	  $(PNR_DIR)/2_scan.odb,$(LAYOUT_RUN) flow/scan_swap.tcl)

pdn: scan
	$(call run_stage,pdn,$(FLOW_COMMON) flow/pdn.tcl $(PNR_DIR)/2_scan.odb,\
	  $(PNR_DIR)/3_pdn.odb,$(LAYOUT_RUN) flow/pdn.tcl)

PLACE_SCRIPTS := flow/place.tcl flow/timing.tcl flow/regions.tcl flow/clock_gates.tcl flow/scan_stitch.tcl $(SDC_DIR)/func.sdc

place: pdn
	$(call run_stage,place,$(FLOW_COMMON) $(PLACE_SCRIPTS) $(SIGNOFF_SDC_PROCS) $(PNR_DIR)/3_pdn.odb,\
	  $(PNR_DIR)/4_place.def,$(LAYOUT_RUN) flow/place.tcl)

# Clock trunk, local trees and repair after the tree
CTS_SCRIPTS := flow/cts.tcl flow/trunk.tcl flow/scenes.tcl flow/hooks.tcl flow/clock_report.tcl flow/timing.tcl \
  $(SDC_DIR)/func.sdc $(SDC_DIR)/scan.sdc $(wildcard $(LAYOUT_HOOKS)/*.tcl)

cts: place
	$(call run_stage,cts,$(FLOW_COMMON) $(CTS_SCRIPTS) $(SIGNOFF_SDC_PROCS) $(PNR_DIR)/4_place.odb,\
	  $(PNR_DIR)/5_cts.odb,$(LAYOUT_RUN) flow/cts.tcl)

# Global and detailed routing with repair
ROUTE_SCRIPTS := flow/route.tcl flow/scenes.tcl flow/hooks.tcl flow/clock_report.tcl flow/timing.tcl \
  $(SDC_DIR)/func.sdc $(SDC_DIR)/scan.sdc $(wildcard $(LAYOUT_HOOKS)/*.tcl)

route: cts
	$(call run_stage,route,$(FLOW_COMMON) $(ROUTE_SCRIPTS) $(SIGNOFF_SDC_PROCS) $(PNR_DIR)/5_cts.odb,\
	  $(PNR_DIR)/6_route.odb,$(LAYOUT_RUN) flow/route.tcl)

# ECO on the routed design for the last misses
ECO_SCRIPTS := flow/eco.tcl flow/scenes.tcl flow/hooks.tcl flow/timing.tcl \
  $(SDC_DIR)/func.sdc $(SDC_DIR)/scan.sdc $(wildcard $(LAYOUT_HOOKS)/*.tcl)

# Rounds of repair and routing, each in a session of its own, until the
# extracted wires keep the margins; the last round's database goes on
ECO_ROUNDS ?= 3
ECO_RUN = input=$(PNR_DIR)/6_route; \
  for round in $$(seq 1 $(ECO_ROUNDS)); do \
    ECO_INPUT=$$input ECO_OUTPUT=$(PNR_DIR)/6_eco_$$round ECO_ROUND=$$round $(LAYOUT_RUN) flow/eco.tcl || exit 1; \
    input=$(PNR_DIR)/6_eco_$$round; \
    grep -qx met $$input.status && break; \
  done; \
  cp $$input.spef $(PNR_DIR)/6_eco.spef && cp $$input.odb $(PNR_DIR)/6_eco.odb

repair: route
	$(call run_stage,eco,$(FLOW_COMMON) $(ECO_SCRIPTS) $(SIGNOFF_SDC_PROCS) $(PNR_DIR)/6_route.odb $(PNR_DIR)/6_route.spef,\
	  $(PNR_DIR)/6_eco.odb,$(ECO_RUN))

# Fill, checks and the final DEF and netlist
FINISH_SCRIPTS := flow/finish.tcl flow/scenes.tcl flow/hooks.tcl flow/clock_report.tcl flow/timing.tcl \
  $(SDC_DIR)/func.sdc $(SDC_DIR)/scan.sdc $(wildcard $(LAYOUT_HOOKS)/*.tcl)

finish: repair
	$(call run_stage,finish,$(FLOW_COMMON) $(FINISH_SCRIPTS) $(SIGNOFF_SDC_PROCS) $(PNR_DIR)/6_eco.odb,\
	  $(PNR_DIR)/final.def,$(LAYOUT_RUN) flow/finish.tcl)

# GDS merge in KLayout, from the platform's cell layouts
gds: finish
	$(call run_stage,gds,flow/gds.py $(PNR_DIR)/final.def,$(PNR_DIR)/final.gds,\
	  klayout -b -r flow/gds.py -rd def_file=$(PNR_DIR)/final.def -rd gds_file=$(PNR_DIR)/final.gds)

# Picture of the final layout, drawn by KLayout
picture: finish
	$(call run_stage,picture,flow/picture.py $(PNR_DIR)/final.def,doc/layout.png,\
	  klayout -zz -r flow/picture.py -rd def_file=$(PNR_DIR)/final.def -rd png_file=doc/layout.png)

# Hold the placed design to the floorplan and scan targets
CHECK_DB ?= $(PNR_DIR)/4_place.odb

check-floorplan:
	@CHECK_DB=$(CHECK_DB) $(LAYOUT) -threads $(THREADS) -no_splash -exit flow/check_floorplan.tcl 2>&1 \
	  | grep -E '^(PASS|FAIL|check floorplan|[0-9]+ passed|Error)'; test $${PIPESTATUS[0]} -eq 0
