# Speed grade 1.5625 GHz (release 3.0): release 2.0's sources with one
# further patch, laid out anew from synthesis at the 640 ps core period in
# its own build folder, which the sub-make below takes as its BUILD, with the
# constraints of its source copy. Release 1.2's threshold recovery, the
# repair rounds, fill and GDS run as in revision 2.

GRADE_PATCH := grade/speed_grade.patch
GRADE_PERIOD_NS := 0.64
GRADE_BUILD := $(BUILD)/100g
GRADE_SOURCE := $(GRADE_BUILD)/src
GRADE_SDC := $(GRADE_SOURCE)/constraints
GRADE_MAKE = $(MAKE) --no-print-directory BUILD=$(GRADE_BUILD) RTL_DIR=$(GRADE_SOURCE)/rtl SDC_DIR=$(GRADE_SDC) SIGNOFF_TIMING=1 KEEP_INPUT_BUFFERS=1
# The trial: release 2.0's RTL at the grade's period, through the clock tree
GRADE_TRIAL_MAKE = $(MAKE) --no-print-directory BUILD=$(GRADE_BUILD)/trial RTL_DIR=$(REV2_SOURCE)/rtl SDC_DIR=$(GRADE_SDC)

.PHONY: grade grade-source grade-test grade-trial grade-route grade-handoff grade-handoff-release

grade-source: rev2-source
	$(call run_stage,grade_source,grade/source.sh $(GRADE_PATCH) constraints/func.sdc constraints/scan.sdc \
	  $(shell find $(REV2_SOURCE) -type f | sort),$(GRADE_BUILD)/design.json,\
	  grade/source.sh $(REV2_SOURCE) $(GRADE_PATCH) $(GRADE_PERIOD_NS) $(GRADE_SOURCE))

# Model tests, cases and every bench run at the grade's core period
grade-test: grade-source
	$(MAKE) --no-print-directory -C $(GRADE_SOURCE) BUILD=build BENCH_PERIOD_NS=$(GRADE_PERIOD_NS) test

# The trial's endpoints under 32 ps at SS by class, at placement and behind
# the built tree
GRADE_TRIAL := $(GRADE_BUILD)/trial
GRADE_TRIAL_ENDS = PNR_DIR=$(GRADE_TRIAL)/pnr SDC_DIR=$(GRADE_SDC) ENDS_BOUND=32 $(LAYOUT) -threads $(THREADS) -no_splash -exit

grade-trial: grade-source
	$(GRADE_TRIAL_MAKE) cts
	ENDS_DB=$(GRADE_TRIAL)/pnr/4_place.odb ENDS_TREE=0 ENDS_FILE=$(GRADE_TRIAL)/ends_place.txt $(GRADE_TRIAL_ENDS) grade/trial_ends.tcl \
	  > $(GRADE_TRIAL)/ends_place.log 2>&1 || { tail -5 $(GRADE_TRIAL)/ends_place.log; exit 1; }
	ENDS_DB=$(GRADE_TRIAL)/pnr/5_cts.odb ENDS_TREE=1 ENDS_FILE=$(GRADE_TRIAL)/ends_cts.txt $(GRADE_TRIAL_ENDS) grade/trial_ends.tcl \
	  > $(GRADE_TRIAL)/ends_cts.log 2>&1 || { tail -5 $(GRADE_TRIAL)/ends_cts.log; exit 1; }
	$(PYTHON) grade/trial_classes.py $(GRADE_TRIAL)/ends_place.txt --label placement | tee $(GRADE_TRIAL)/classes.txt
	$(PYTHON) grade/trial_classes.py $(GRADE_TRIAL)/ends_cts.txt --label "behind the tree" | tee -a $(GRADE_TRIAL)/classes.txt

# The flow from synthesis through detailed routing and its repair rounds
grade-route: grade-source
	$(GRADE_MAKE) repair

# Then the threshold recovery, repair rounds, fill and GDS
grade: grade-route
	$(GRADE_MAKE) rev2-stages

# Hand-off views of the grade from its database
grade-handoff:
	$(GRADE_MAKE) handoff

grade-handoff-release:
	$(GRADE_MAKE) handoff-release HANDOFF_COMMITTED=handoff/3.0

# Release 2.0's SRAM clock check on the grade's RTL and final netlist, at
# the grade's period
GRADE_CLOCK_ARGS = SRAM_CLOCK_DIR=$(GRADE_BUILD)/clock_check BENCH_PERIOD_NS=$(GRADE_PERIOD_NS)

.PHONY: grade-clock-check grade-clock-check-netlist grade-clock-check-netlist-2state

grade-clock-check:
	$(MAKE) --no-print-directory rev2-clock-check SRAM_CLOCK_RTL_DIR=$(GRADE_SOURCE)/rtl $(GRADE_CLOCK_ARGS)

grade-clock-check-netlist:
	$(MAKE) --no-print-directory rev2-clock-check-netlist SRAM_CLOCK_NETLIST=$(GRADE_BUILD)/pnr/final.v $(GRADE_CLOCK_ARGS)

grade-clock-check-netlist-2state:
	$(MAKE) --no-print-directory rev2-clock-check-netlist-2state SRAM_CLOCK_NETLIST=$(GRADE_BUILD)/pnr/final.v $(GRADE_CLOCK_ARGS)

# Power tables of the grade's run record against release 2.0: both SS
# reports, then 2.0 against 3.0 by threshold and class, and the grade's
# SRAM classes at its clock. Point POWER_SIGNOFF_3_0 at another whole run
# of the grade's configuration where the release run is not there yet.
POWER_SIGNOFF_3_0 ?= $(BUILD)/signoff/full_100g
GRADE_TABLES ?= $(GRADE_BUILD)/tables
GRADE_CLOCK_HZ := 1.5625e9
GRADE_TABLES_INPUTS = $(foreach pnr,$(REV2_BUILD)/pnr $(GRADE_BUILD)/pnr,$(pnr)/7_finish.odb $(pnr)/7_finish.spef) \
  $(foreach run,$(POWER_SIGNOFF_2_0) $(POWER_SIGNOFF_3_0),$(run)/power/instances.tsv $(run)/activity/activity.tcl)

.PHONY: grade-tables-record

grade-tables-record:
	@missing=0; \
	for input in $(GRADE_TABLES_INPUTS); do \
	  if [ ! -s $$input ]; then echo "grade tables: missing input $$input"; missing=1; fi; \
	done; \
	test $$missing -eq 0
	@mkdir -p $(GRADE_TABLES)
	$(MAKE) --no-print-directory eco2-power-report POWER_CORNER=SS POWER_PNR=$(REV2_BUILD)/pnr POWER_OUTPUT=$(GRADE_TABLES)/2.0_SS
	$(MAKE) --no-print-directory eco2-power-report POWER_CORNER=SS POWER_PNR=$(GRADE_BUILD)/pnr POWER_OUTPUT=$(GRADE_TABLES)/3.0_SS \
	  SDC_DIR=$(GRADE_SDC)
	@echo "grade tables: 2.0 -> 3.0 by threshold and class"
	$(POWER_TABLE) compare $(GRADE_TABLES)/2.0_SS.cells.tsv $(POWER_SIGNOFF_2_0)/power/instances.tsv $(GRADE_TABLES)/2.0_SS.instances.json \
	  $(GRADE_TABLES)/3.0_SS.cells.tsv $(POWER_SIGNOFF_3_0)/power/instances.tsv $(GRADE_TABLES)/3.0_SS.instances.json 2.0 3.0 \
	  > $(GRADE_TABLES)/compare.rst.tmp
	mv $(GRADE_TABLES)/compare.rst.tmp $(GRADE_TABLES)/compare.rst
	$(POWER_TABLE) sram $(POWER_SIGNOFF_3_0)/power/instances.tsv $(POWER_SIGNOFF_3_0)/activity/activity.tcl $(GRADE_CLOCK_HZ) 3.0 \
	  > $(GRADE_TABLES)/sram_3.0.rst.tmp
	mv $(GRADE_TABLES)/sram_3.0.rst.tmp $(GRADE_TABLES)/sram_3.0.rst
	@echo "grade tables: $(GRADE_TABLES)"
