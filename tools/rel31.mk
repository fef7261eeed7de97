# Release 3.1: release 3.0's sources with the repairs of the slot grid after
# a fast lock and of two losses of received bursts, laid out anew from
# synthesis at the 640 ps core period in its own build folder, as release
# 3.0 is, with release 1.2's threshold recovery, the repair rounds, fill and
# GDS

REL31_PATCH := rel31/grid_rx_repairs.patch
REL31_BUILD := $(BUILD)/rel31
REL31_SOURCE := $(REL31_BUILD)/src
REL31_SDC := $(REL31_SOURCE)/constraints
REL31_MAKE = $(MAKE) --no-print-directory BUILD=$(REL31_BUILD) RTL_DIR=$(REL31_SOURCE)/rtl SDC_DIR=$(REL31_SDC) SIGNOFF_TIMING=1 KEEP_INPUT_BUFFERS=1 \
  CTS_CLUSTER_SIZE=$(REL31_CLUSTER_SIZE)

.PHONY: rel31 rel31-source rel31-test rel31-route rel31-handoff rel31-handoff-release

rel31-source: grade-source
	$(call run_stage,rel31_source,grade/source.sh $(REL31_PATCH) constraints/func.sdc constraints/scan.sdc \
	  $(shell find $(GRADE_SOURCE) -path $(GRADE_SOURCE)/build -prune -o -type f -print 2>/dev/null | sort),$(REL31_BUILD)/design.json,\
	  grade/source.sh $(GRADE_SOURCE) $(REL31_PATCH) $(GRADE_PERIOD_NS) $(REL31_SOURCE))

# Model tests, cases and every bench run at the core period of 640 ps
rel31-test: rel31-source
	$(MAKE) --no-print-directory -C $(REL31_SOURCE) BUILD=build BENCH_PERIOD_NS=$(GRADE_PERIOD_NS) test

# The flow from synthesis through detailed routing and its repair rounds,
# with the release's layout settings
rel31-route: rel31-source
	@test -n "$(REL31_CLUSTER_SIZE)" || { echo "rel31: REL31_CLUSTER_SIZE is not set (rel31/layout.mk)"; exit 1; }
	$(REL31_MAKE) repair

# Then the threshold recovery, repair rounds, fill and GDS
rel31: rel31-route
	$(REL31_MAKE) rev2-stages

# Hand-off views from its database
rel31-handoff:
	$(REL31_MAKE) handoff

rel31-handoff-release:
	$(REL31_MAKE) handoff-release HANDOFF_COMMITTED=handoff/3.1

# Release 2.0's SRAM clock check on its RTL and final netlist, with its own
# bench, at 640 ps
REL31_CLOCK_ARGS = SRAM_CLOCK_SOURCE=$(REL31_SOURCE) SRAM_CLOCK_DIR=$(REL31_BUILD)/clock_check BENCH_PERIOD_NS=$(GRADE_PERIOD_NS)

.PHONY: rel31-clock-check rel31-clock-check-netlist rel31-clock-check-netlist-2state

rel31-clock-check:
	$(MAKE) --no-print-directory rev2-clock-check SRAM_CLOCK_RTL_DIR=$(REL31_SOURCE)/rtl $(REL31_CLOCK_ARGS)

rel31-clock-check-netlist:
	$(MAKE) --no-print-directory rev2-clock-check-netlist SRAM_CLOCK_NETLIST=$(REL31_BUILD)/pnr/final.v $(REL31_CLOCK_ARGS)

rel31-clock-check-netlist-2state:
	$(MAKE) --no-print-directory rev2-clock-check-netlist-2state SRAM_CLOCK_NETLIST=$(REL31_BUILD)/pnr/final.v $(REL31_CLOCK_ARGS)
