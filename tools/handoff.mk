# Hand-off views

HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_THREADS ?= 3
HANDOFF_WORK = $(HANDOFF_DIR)/work
HANDOFF_CORNERS := ss ff
HANDOFF_MODES := func scan
HANDOFF_SPEF_CORNERS := ss tt ff
HANDOFF_RELEASE := finfoot_ssc.lef finfoot_ssc_ss.lib finfoot_ssc_ff.lib finfoot_ssc_clock.rpt
HANDOFF_COMMITTED ?= handoff

# The database as given, relative to the checkout when it lies inside it, so
# that the views' headers read the same wherever the checkout is
HANDOFF_DB = $(patsubst $(CURDIR)/%,%,$(abspath $(PNR_DIR)))/7_finish.odb
HANDOFF_INPUTS = $(HANDOFF_DB) $(PNR_DIR)/7_finish.spef $(PNR_DIR)/final.def $(PNR_DIR)/final.v $(PNR_DIR)/final.gds
HANDOFF_LAYOUT = $(LAYOUT) -threads $(HANDOFF_THREADS) -no_splash -exit

.PHONY: handoff handoff-release

# Every view from the final database of PNR_DIR into HANDOFF_DIR. Each
# layout session logs to the work folder and shows its progress lines.
handoff:
	@for file in $(HANDOFF_INPUTS); do \
	  test -s $$file || { echo "handoff: missing $$file"; echo "HANDOFF FAIL"; exit 1; }; \
	done; \
	rm -rf $(HANDOFF_DIR); mkdir -p $(HANDOFF_WORK); \
	session() { \
	  name=$$1; shift; echo "handoff: $$name"; \
	  env PLATFORM_DIR=$(PLATFORM_DIR) HANDOFF_DB=$(HANDOFF_DB) HANDOFF_WORK=$(HANDOFF_WORK) "$$@" \
	    > $(HANDOFF_WORK)/$$name.log 2>&1; code=$$?; \
	  grep -E '^(handoff|HANDOFF|Error)' $(HANDOFF_WORK)/$$name.log; \
	  test $$code -eq 0 || { echo "handoff: $$name failed, see $(HANDOFF_WORK)/$$name.log"; echo "HANDOFF FAIL"; exit 1; }; \
	}; \
	echo "handoff: GDS, netlist and SPEF from $(PNR_DIR)"; \
	cp $(PNR_DIR)/final.gds $(HANDOFF_DIR)/finfoot_ssc.gds && cp $(PNR_DIR)/final.v $(HANDOFF_DIR)/finfoot_ssc.v || exit 1; \
	for corner in $(HANDOFF_SPEF_CORNERS); do \
	  cp $(PNR_DIR)/7_finish.spef $(HANDOFF_DIR)/finfoot_ssc_$$corner.spef || exit 1; \
	done; \
	session abstract HANDOFF_LEF=$(HANDOFF_DIR)/finfoot_ssc.lef HANDOFF_PINS=$(HANDOFF_DIR)/finfoot_ssc_pins.csv \
	  $(HANDOFF_LAYOUT) scripts/handoff_abstract.tcl; \
	for corner in $(HANDOFF_CORNERS); do \
	  for mode in $(HANDOFF_MODES); do \
	    for step in sdc sdc_credit sdc_check; do \
	      session $${step}_$${mode}_$$corner HANDOFF_CORNER=$$corner HANDOFF_MODE=$$mode \
	        HANDOFF_SPEF=$(HANDOFF_DIR)/finfoot_ssc_$$corner.spef HANDOFF_SDC=$(HANDOFF_DIR)/finfoot_ssc_$${mode}_$$corner.sdc \
	        $(HANDOFF_LAYOUT) scripts/handoff_$$step.tcl; \
	    done; \
	  done; \
	  session model_$$corner HANDOFF_CORNER=$$corner HANDOFF_SPEF=$(HANDOFF_DIR)/finfoot_ssc_$$corner.spef \
	    HANDOFF_SDC=$(HANDOFF_DIR)/finfoot_ssc_func_$$corner.sdc HANDOFF_LIBERTY=$(HANDOFF_DIR)/finfoot_ssc_$$corner.lib \
	    $(HANDOFF_LAYOUT) scripts/handoff_model.tcl; \
	done; \
	$(PYTHON) scripts/handoff_check.py $(PNR_DIR)/final.def --lef $(HANDOFF_DIR)/finfoot_ssc.lef \
	  --pins $(HANDOFF_DIR)/finfoot_ssc_pins.csv --gds $(HANDOFF_DIR)/finfoot_ssc.gds --netlist $(HANDOFF_DIR)/finfoot_ssc.v \
	  --liberty $(foreach corner,$(HANDOFF_CORNERS),$(corner)=$(HANDOFF_DIR)/finfoot_ssc_$(corner).lib) \
	  --spef $(foreach corner,$(HANDOFF_SPEF_CORNERS),$(HANDOFF_DIR)/finfoot_ssc_$(corner).spef) || { echo "HANDOFF FAIL"; exit 1; }; \
	$(MAKE) --no-print-directory clock-report CLOCK_REPORT_DIR=$(HANDOFF_DIR) CLOCK_LOG_DIR=$(HANDOFF_WORK)/clock \
	  CLOCK_DB=$(HANDOFF_DB) CLOCK_SPEF=$(PNR_DIR)/7_finish.spef; clock=$$?; \
	test -s $(HANDOFF_DIR)/finfoot_ssc_clock.rpt && ! grep -q ': no table$$' $(HANDOFF_DIR)/finfoot_ssc_clock.rpt \
	  || { echo "handoff: no complete clock report"; echo "HANDOFF FAIL"; exit 1; }; \
	test $$clock -eq 0 || echo "handoff: the clock report is written but misses a limit, see $(HANDOFF_DIR)/finfoot_ssc_clock.rpt"; \
	echo "HANDOFF PASS: $(HANDOFF_DIR) from $(HANDOFF_DB)"

# Renew the committed abstract, timing models and clock-tree report. They
# must come from the database that sign-off reads, so another PNR_DIR is
# refused.
handoff-release: handoff
	@test "$(HANDOFF_DB)" = "$(BUILD)/pnr/7_finish.odb" -a "$(HANDOFF_DIR)" = "$(BUILD)/handoff" \
	  || { echo "handoff release: views of $(HANDOFF_DB) in $(HANDOFF_DIR) are not the sign-off's"; exit 1; }
	@mkdir -p $(HANDOFF_COMMITTED)
	@for view in $(HANDOFF_RELEASE); do \
	  if cmp -s $(HANDOFF_DIR)/$$view $(HANDOFF_COMMITTED)/$$view; then echo "handoff release: $(HANDOFF_COMMITTED)/$$view unchanged"; \
	  else cp $(HANDOFF_DIR)/$$view $(HANDOFF_COMMITTED)/$$view && echo "handoff release: $(HANDOFF_COMMITTED)/$$view renewed"; fi; \
	done
