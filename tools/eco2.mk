# Release 1.2: power recovery on the routed database of release 1.1, in its
# own build folder, which the sub-make below takes as its BUILD. The layout
# sessions run in laypnr, one a stage, as in the flow.

ECO2_BUILD := $(BUILD)/eco2
ECO2_START := $(ECO_BUILD)/pnr
ECO2_MAKE = $(MAKE) --no-print-directory BUILD=$(ECO2_BUILD) RTL_DIR=$(ECO_SOURCE)/rtl ECO2_START=$(ECO2_START)
ECO2_SCRIPTS := eco/power.tcl eco/power_lib.tcl eco/power_settings.tcl flow/scenes.tcl flow/timing.tcl \
  constraints/func.sdc constraints/scan.sdc

.PHONY: eco2 eco2-stages eco2-downsize eco2-plan eco2-power eco2-repair eco2-finish eco2-gds eco2-handoff \
  eco2-handoff-release eco2-power-report

# The power recovery on release 1.1's database, from its routed DEF to GDS
eco2: eco
	$(ECO2_MAKE) eco2-stages

eco2-stages: eco2-gds

# Smaller sizes that keep every routed landing, from release 1.1's DEF
eco2-downsize:
	$(call run_stage,eco2_downsize,eco/downsize.py $(ECO2_START)/final.def $(ECO_LEFS),$(PNR_DIR)/downsize.txt,\
	  $(PYTHON) eco/downsize.py $(ECO2_START)/final.def $(PNR_DIR)/downsize.txt $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef))

# Each candidate's slack before any change, for the plan's estimates
eco2-plan: eco2-downsize
	@mkdir -p $(PNR_DIR)/reports
	PNR_DIR=$(PNR_DIR) ECO2_START=$(ECO2_START)/6_eco.odb ECO2_SPEF=$(ECO2_START)/7_finish.spef ECO2_OUTPUT=$(PNR_DIR)/6_plan \
	  ECO2_DOWNSIZE=$(PNR_DIR)/downsize.txt \
	  ECO2_PLAN_ONLY=1 $(LAYOUT) -threads $(THREADS) -no_splash -exit eco/power.tcl 2>&1 | grep -E '^(power|Error)'; \
	  test $${PIPESTATUS[0]} -eq 0

# Threshold swaps and downsizing on 1.1's database before fill, timed on
# 1.1's final extraction, which stands for the changed database too: no
# wire changes
eco2-power: eco2-downsize
	$(call run_stage,eco2_power,$(FLOW_COMMON) $(ECO2_SCRIPTS) $(SIGNOFF_SDC_PROCS) $(ECO2_START)/6_eco.odb \
	  $(ECO2_START)/7_finish.spef $(PNR_DIR)/downsize.txt,$(PNR_DIR)/6_power.odb,\
	  ECO2_START=$(ECO2_START)/6_eco.odb ECO2_SPEF=$(ECO2_START)/7_finish.spef ECO2_OUTPUT=$(PNR_DIR)/6_power \
	  ECO2_DOWNSIZE=$(PNR_DIR)/downsize.txt $(LAYOUT_RUN) eco/power.tcl && cp $(ECO2_START)/7_finish.spef $(PNR_DIR)/6_power.spef)

# Repair rounds on extracted wires, as in the flow; they change nothing
# while the flow's margins stand
eco2-repair: eco2-power
	$(call run_stage,eco2_repair,$(FLOW_COMMON) $(ECO_SCRIPTS) $(SIGNOFF_SDC_PROCS) $(PNR_DIR)/6_power.odb $(PNR_DIR)/6_power.spef,\
	  $(PNR_DIR)/6_eco.odb,$(subst 6_change,6_power,$(subst 6_repair,6_eco,$(ECO_REPAIR_RUN))))

# Fill, final checks and views as in the flow, then release 1.1's margins
# held on the final extraction
eco2-finish: eco2-repair
	$(call run_stage,finish,$(FLOW_COMMON) $(FINISH_SCRIPTS) eco/power_check.tcl eco/power_lib.tcl $(SIGNOFF_SDC_PROCS) \
	  $(PNR_DIR)/6_eco.odb $(PNR_DIR)/6_power.margins,$(PNR_DIR)/final.def,\
	  $(LAYOUT_RUN) flow/finish.tcl && $(LAYOUT_RUN) eco/power_check.tcl)

eco2-gds: eco2-finish
	$(call run_stage,gds,flow/gds.py $(PNR_DIR)/final.def,$(PNR_DIR)/final.gds,\
	  klayout -b -r flow/gds.py -rd def_file=$(PNR_DIR)/final.def -rd gds_file=$(PNR_DIR)/final.gds)

# Hand-off views of release 1.2 from its database, beside those of 1.0 and 1.1
eco2-handoff:
	$(ECO2_MAKE) handoff

eco2-handoff-release:
	$(ECO2_MAKE) handoff-release HANDOFF_COMMITTED=handoff/1.2

# Power report at one corner (POWER_CORNER, default SS) of a routed database,
# by cell, for the plan and the run record: class, region, threshold and
# leakage
POWER_CORNER ?= SS
POWER_PNR ?= $(ECO2_BUILD)/pnr
POWER_OUTPUT ?= $(POWER_PNR)/reports/power_$(POWER_CORNER)

eco2-power-report:
	@mkdir -p $(dir $(POWER_OUTPUT))
	@POWER_CORNER=$(POWER_CORNER) POWER_DB=$(POWER_PNR)/7_finish.odb POWER_SPEF=$(POWER_PNR)/7_finish.spef \
	  POWER_OUTPUT=$(POWER_OUTPUT) PLATFORM_DIR=$(PLATFORM_DIR) $(LAYOUT) -threads $(THREADS) -no_splash -exit \
	  eco/power_report.tcl 2>&1 | grep -E '^(power report|Error)'; test $${PIPESTATUS[0]} -eq 0

# Tables of the plan's power section and of the run record of release 1.2,
# from release 1.1's and 1.2's routed databases and whole sign-off runs
POWER_SIGNOFF_1_1 ?= $(BUILD)/signoff/full_eco1
POWER_SIGNOFF_1_2 ?= $(BUILD)/signoff/full_eco2
POWER_TABLES := $(ECO2_BUILD)/tables
POWER_TABLE = $(PYTHON) eco/power_table.py
CORE_CLOCK_HZ := 1.40625e9

.PHONY: eco2-tables-plan eco2-tables-record

eco2-tables-plan:
	@mkdir -p $(POWER_TABLES)
	$(MAKE) --no-print-directory eco2-power-report POWER_CORNER=SS POWER_PNR=$(ECO_BUILD)/pnr POWER_OUTPUT=$(POWER_TABLES)/1.1_SS
	$(ECO2_MAKE) eco2-plan
	$(POWER_TABLE) breakdown $(POWER_TABLES)/1.1_SS.cells.tsv $(POWER_SIGNOFF_1_1)/power/instances.tsv \
	  $(POWER_TABLES)/1.1_SS.instances.json > $(POWER_TABLES)/breakdown_1.1.rst
	$(POWER_TABLE) estimate $(ECO2_BUILD)/pnr/reports/6_power_slack.tsv $(POWER_TABLES)/1.1_SS.cells.tsv \
	  $(POWER_SIGNOFF_1_1)/power/instances.tsv $(POWER_TABLES)/1.1_SS.instances.json $(PLATFORM_DIR)/lib/NLDM \
	  $$(sed -n 's/^set recovery_setup_margin //p' eco/power_settings.tcl) > $(POWER_TABLES)/estimate.rst
	$(POWER_TABLE) sram $(POWER_SIGNOFF_1_1)/power/instances.tsv $(POWER_SIGNOFF_1_1)/activity/activity.tcl \
	  $(CORE_CLOCK_HZ) > $(POWER_TABLES)/sram.rst
	@echo "power tables: $(POWER_TABLES)"

eco2-tables-record:
	@mkdir -p $(POWER_TABLES)
	$(MAKE) --no-print-directory eco2-power-report POWER_CORNER=SS POWER_PNR=$(ECO_BUILD)/pnr POWER_OUTPUT=$(POWER_TABLES)/1.1_SS
	$(MAKE) --no-print-directory eco2-power-report POWER_CORNER=SS POWER_PNR=$(ECO2_BUILD)/pnr POWER_OUTPUT=$(POWER_TABLES)/1.2_SS
	$(POWER_TABLE) compare $(POWER_TABLES)/1.1_SS.cells.tsv $(POWER_SIGNOFF_1_1)/power/instances.tsv $(POWER_TABLES)/1.1_SS.instances.json \
	  $(POWER_TABLES)/1.2_SS.cells.tsv $(POWER_SIGNOFF_1_2)/power/instances.tsv $(POWER_TABLES)/1.2_SS.instances.json \
	  > $(POWER_TABLES)/compare.rst
	@echo "power tables: $(POWER_TABLES)"
