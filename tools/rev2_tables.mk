# Power tables of revision 2 against release 1.2

# Point POWER_SIGNOFF_2_0 at another whole sign-off run of the revision-2
# configuration where the release run is not there yet
POWER_SIGNOFF_2_0 ?= $(BUILD)/signoff/full_rev2
REV2_TABLES ?= $(REV2_BUILD)/tables
REV2_TABLES_INPUTS = $(foreach pnr,$(ECO2_BUILD)/pnr $(REV2_BUILD)/pnr,$(pnr)/7_finish.odb $(pnr)/7_finish.spef) \
  $(foreach run,$(POWER_SIGNOFF_1_2) $(POWER_SIGNOFF_2_0),$(run)/power/instances.tsv $(run)/activity/activity.tcl)

.PHONY: rev2-tables-record

# Tables of the run record of revision 2: both SS reports, then release 1.2
# against 2.0 by threshold and class, and the SRAM classes of each
rev2-tables-record:
	@missing=0; \
	for input in $(REV2_TABLES_INPUTS); do \
	  if [ ! -s $$input ]; then echo "rev2 tables: missing input $$input"; missing=1; fi; \
	done; \
	test $$missing -eq 0
	@mkdir -p $(REV2_TABLES)
	$(MAKE) --no-print-directory eco2-power-report POWER_CORNER=SS POWER_PNR=$(ECO2_BUILD)/pnr POWER_OUTPUT=$(REV2_TABLES)/1.2_SS
	$(MAKE) --no-print-directory eco2-power-report POWER_CORNER=SS POWER_PNR=$(REV2_BUILD)/pnr POWER_OUTPUT=$(REV2_TABLES)/2.0_SS
	@echo "rev2 tables: 1.2 -> 2.0 by threshold and class"
	$(POWER_TABLE) compare $(REV2_TABLES)/1.2_SS.cells.tsv $(POWER_SIGNOFF_1_2)/power/instances.tsv $(REV2_TABLES)/1.2_SS.instances.json \
	  $(REV2_TABLES)/2.0_SS.cells.tsv $(POWER_SIGNOFF_2_0)/power/instances.tsv $(REV2_TABLES)/2.0_SS.instances.json 1.2 2.0 \
	  > $(REV2_TABLES)/compare.rst.tmp
	mv $(REV2_TABLES)/compare.rst.tmp $(REV2_TABLES)/compare.rst
	@echo "rev2 tables: SRAMs of each release"
	$(POWER_TABLE) sram $(POWER_SIGNOFF_1_2)/power/instances.tsv $(POWER_SIGNOFF_1_2)/activity/activity.tcl $(CORE_CLOCK_HZ) 1.2 \
	  > $(REV2_TABLES)/sram_1.2.rst.tmp
	mv $(REV2_TABLES)/sram_1.2.rst.tmp $(REV2_TABLES)/sram_1.2.rst
	$(POWER_TABLE) sram $(POWER_SIGNOFF_2_0)/power/instances.tsv $(POWER_SIGNOFF_2_0)/activity/activity.tcl $(CORE_CLOCK_HZ) 2.0 \
	  > $(REV2_TABLES)/sram_2.0.rst.tmp
	mv $(REV2_TABLES)/sram_2.0.rst.tmp $(REV2_TABLES)/sram_2.0.rst
	$(POWER_TABLE) sram-compare $(POWER_SIGNOFF_1_2)/power/instances.tsv $(POWER_SIGNOFF_1_2)/activity/activity.tcl \
	  $(POWER_SIGNOFF_2_0)/power/instances.tsv $(POWER_SIGNOFF_2_0)/activity/activity.tcl $(CORE_CLOCK_HZ) 1.2 2.0 \
	  > $(REV2_TABLES)/sram.rst.tmp
	mv $(REV2_TABLES)/sram.rst.tmp $(REV2_TABLES)/sram.rst
	@echo "rev2 tables: $(REV2_TABLES)"
