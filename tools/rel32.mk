# Release 3.2: release 3.1's sources with the mend of a correction of 0 that
# counted as an unlocked difference, laid out anew from synthesis at the
# 640 ps core period in its own build folder, as release 3.1 is, with
# release 1.2's threshold recovery, the repair rounds, fill and GDS

REL32_PATCH := rel32/grid_zero_correction.patch
REL32_BUILD := $(BUILD)/rel32
REL32_SOURCE := $(REL32_BUILD)/src
REL32_SDC := $(REL32_SOURCE)/constraints
REL32_MAKE = $(MAKE) --no-print-directory BUILD=$(REL32_BUILD) RTL_DIR=$(REL32_SOURCE)/rtl SDC_DIR=$(REL32_SDC) SIGNOFF_TIMING=1 KEEP_INPUT_BUFFERS=1 \
  CTS_CLUSTER_SIZE=$(REL32_CLUSTER_SIZE)

.PHONY: rel32 rel32-source rel32-test rel32-route rel32-handoff rel32-handoff-release

# Release 3.1's sources, its own build folder left out, with the patch
rel32-source: rel31-source
	$(call run_stage,rel32_source,grade/source.sh $(REL32_PATCH) constraints/func.sdc constraints/scan.sdc \
	  $(shell find $(REL31_SOURCE) -path $(REL31_SOURCE)/build -prune -o -type f -print 2>/dev/null | sort),$(REL32_BUILD)/design.json,\
	  grade/source.sh $(REL31_SOURCE) $(REL32_PATCH) $(GRADE_PERIOD_NS) $(REL32_SOURCE))

# Model tests, cases and every bench run at the core period of 640 ps
rel32-test: rel32-source
	$(MAKE) --no-print-directory -C $(REL32_SOURCE) BUILD=build BENCH_PERIOD_NS=$(GRADE_PERIOD_NS) test

# The flow from synthesis through detailed routing and its repair rounds,
# with the release's layout settings
rel32-route: rel32-source
	@test -n "$(REL32_CLUSTER_SIZE)" || { echo "rel32: REL32_CLUSTER_SIZE is not set (rel32/layout.mk)"; exit 1; }
	$(REL32_MAKE) repair

# Then the threshold recovery, repair rounds, fill and GDS
rel32: rel32-route
	$(REL32_MAKE) rev2-stages

# Hand-off views from its database
rel32-handoff:
	$(REL32_MAKE) handoff

rel32-handoff-release:
	$(REL32_MAKE) handoff-release HANDOFF_COMMITTED=handoff/3.2

# Release 2.0's SRAM clock check on its RTL and final netlist, with its own
# bench, at 640 ps
REL32_CLOCK_ARGS = SRAM_CLOCK_SOURCE=$(REL32_SOURCE) SRAM_CLOCK_DIR=$(REL32_BUILD)/clock_check BENCH_PERIOD_NS=$(GRADE_PERIOD_NS)

.PHONY: rel32-clock-check rel32-clock-check-netlist rel32-clock-check-netlist-2state

rel32-clock-check:
	$(MAKE) --no-print-directory rev2-clock-check SRAM_CLOCK_RTL_DIR=$(REL32_SOURCE)/rtl $(REL32_CLOCK_ARGS)

rel32-clock-check-netlist:
	$(MAKE) --no-print-directory rev2-clock-check-netlist SRAM_CLOCK_NETLIST=$(REL32_BUILD)/pnr/final.v $(REL32_CLOCK_ARGS)

rel32-clock-check-netlist-2state:
	$(MAKE) --no-print-directory rev2-clock-check-netlist-2state SRAM_CLOCK_NETLIST=$(REL32_BUILD)/pnr/final.v $(REL32_CLOCK_ARGS)
