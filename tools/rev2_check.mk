# SRAM leaf clock gate check of revision 2 in Verilator and in Poppy

SRAM_CLOCK_SOURCE ?= $(REV2_SOURCE)
SRAM_CLOCK_DIR ?= $(REV2_BUILD)/clock_check
SRAM_CLOCK_RTL_DIR ?= $(SRAM_CLOCK_SOURCE)/rtl
SRAM_CLOCK_NETLIST ?= $(REV2_BUILD)/pnr/final.v
SRAM_CLOCK_RUNS ?= $(BENCH_RUNS)
SRAM_CLOCK_JOBS ?= 4
SRAM_CLOCK_THREADS ?= 2
SRAM_CLOCK_TIMEOUT ?= 7200
SRAM_CLOCK_MACROS := 24

SRAM_CLOCK_SOURCES := rev2/sram_clock_check.sv
SRAM_CLOCK_BIND := rev2/sram_clock_bind.sv
SRAM_CLOCK_BENCH = $(addprefix $(SRAM_CLOCK_SOURCE)/,$(BENCH_FILES))
SRAM_CLOCK_RTL = $(SRAM_CLOCK_RTL_DIR)/ssc_pkg.sv \
  $(filter-out $(SRAM_CLOCK_RTL_DIR)/ssc_pkg.sv,$(sort $(wildcard $(SRAM_CLOCK_RTL_DIR)/*.sv)))

# SRAM models and the kit's cell models in revision 2's own build folder
SRAM_CLOCK_MODELS = $(REV2_BUILD)/models/fakeram_256x64.v $(REV2_BUILD)/models/fakeram7_256x32.v
SRAM_CLOCK_CELLS = $(foreach vt,R L SL,$(foreach group,AO INVBUF OA SEQ SIMPLE,$(REV2_BUILD)/checks/cells/$(group)_$(vt).v))
SRAM_CLOCK_CELLS_2STATE = $(foreach vt,R L SL,$(foreach group,AO INVBUF OA SIMPLE,$(REV2_BUILD)/checks/cells/$(group)_$(vt).v) \
  $(REV2_BUILD)/checks/cells/two_state/SEQ_$(vt).v)

SRAM_CLOCK_VERILATOR = verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --x-assign unique --x-initial unique \
  -I$(SRAM_CLOCK_SOURCE)/tb -I$(SRAM_CLOCK_RTL_DIR) --top-module $(BENCH_TOP) -o sim -j $(SRAM_CLOCK_THREADS)

.PHONY: rev2-clock-check rev2-clock-check-4state rev2-clock-check-netlist-2state rev2-clock-check-netlist \
  rev2-clock-check-models

rev2-clock-check-models:
	@$(MAKE) --no-print-directory BUILD=$(REV2_BUILD) $(SRAM_CLOCK_MODELS) $(SRAM_CLOCK_CELLS) $(SRAM_CLOCK_CELLS_2STATE) > /dev/null

# Stop with a FAIL line on a missing input
define sram_clock_inputs
	@for file in $(1); do \
	  test -f $$file || { echo "sram clock check: no $$file"; echo "REV2 CLOCK CHECK FAIL"; exit 1; }; \
	done
endef

# Run the bench runs, SRAM_CLOCK_JOBS at a time, in the bench's source copy,
# because the bench reads its cases by relative path. A run that times out
# exits 124 and fails. Arguments: folder, simulator command, start state
# options of reset_all.
define sram_clock_runs
	@mkdir -p $(1)
	@folder=$$(readlink -f $(1)); \
	for run in $(SRAM_CLOCK_RUNS); do \
	  while [ $$(jobs -rp | wc -l) -ge $(SRAM_CLOCK_JOBS) ]; do wait -n; done; \
	  case $$run in reset_all) extra="$(BENCH_ARGS_reset_all) $(3)";; *) extra="";; esac; \
	  echo "sram clock check: starting $$run"; rm -f $$folder/$$run.log $$folder/$$run.code; \
	  ( cd $(SRAM_CLOCK_SOURCE) && timeout $(SRAM_CLOCK_TIMEOUT) $(2) +test=$$run $$extra +period_ns=$(BENCH_PERIOD_NS) > $$folder/$$run.log 2>&1; \
	    echo $$? > $$folder/$$run.code ) & \
	done; wait
	@$(call sram_clock_summary,$(1))
endef

# One line for each run, then every macro's pulses over all runs. A run
# passes with exit 0, BENCH PASS, no error line, a count line from each of
# the 24 macros with no error and at least one pulse in all.
define sram_clock_summary
	status=0; rm -f $(1)/counts.txt; \
	for run in $(SRAM_CLOCK_RUNS); do \
	  log=$(1)/$$run.log; code=$$(cat $(1)/$$run.code 2>/dev/null || echo none); \
	  sed -nE 's/^sram clock check: (.*): ([0-9]+) pulses checked, ([0-9]+) regional clock edges, ([0-9]+) core edges, ([0-9]+) errors$$/\1 \2 \3 \4 \5/p' \
	    $$log 2>/dev/null > $(1)/$$run.counts; \
	  sed "s/^/$$run /" $(1)/$$run.counts >> $(1)/counts.txt; \
	  bench=$$(grep -E '^BENCH (PASS|FAIL)' $$log 2>/dev/null | tail -1); \
	  read macros pulses errors <<< $$(awk '{ n++; p += $$2; e += $$5 } END { print n + 0, p + 0, e + 0 }' $(1)/$$run.counts); \
	  first=$$(grep -m1 -E '%Error|^ERROR|^Error' $$log 2>/dev/null | cut -c1-400); \
	  summary="$${bench:-no BENCH line}, $$macros macros, $$pulses pulses checked, $$errors errors, exit $$code"; \
	  if [ "$$code" = 0 ] && [ "$$bench" = "BENCH PASS" ] && [ -z "$$first" ] && [ $$macros -eq $(SRAM_CLOCK_MACROS) ] \
	     && [ $$errors -eq 0 ] && [ $$pulses -gt 0 ]; then \
	    echo "$$run: CLOCK CHECK PASS: $$summary"; \
	  else \
	    echo "$$run: CLOCK CHECK FAIL: $$summary"; status=1; \
	    test -z "$$first" || echo "  $$first"; \
	  fi; \
	done; \
	read macros idle total <<< $$(awk '{ sum[$$2] += $$3 } END { n = 0; z = 0; t = 0; \
	  for (m in sum) { n++; t += sum[m]; if (sum[m] == 0) z++ } print n, z, t }' $(1)/counts.txt); \
	awk '{ sum[$$2] += $$3 } END { for (m in sum) if (sum[m] == 0) print "sram clock check: no pulse in any run at " m }' $(1)/counts.txt; \
	test $$macros -eq $(SRAM_CLOCK_MACROS) -a $$idle -eq 0 || status=1; \
	echo "sram clock check: $$macros macros, $$idle without a pulse in any run, $$total pulses checked in all"; \
	if [ $$status -eq 0 ]; then echo "REV2 CLOCK CHECK PASS"; else echo "REV2 CLOCK CHECK FAIL"; fi; \
	exit $$status
endef

# RTL in Verilator
$(SRAM_CLOCK_DIR)/rtl/files.f: $(SRAM_CLOCK_RTL) $(SRAM_CLOCK_BENCH) $(SRAM_CLOCK_SOURCES) $(SRAM_CLOCK_BIND) | rev2-clock-check-models
	@mkdir -p $(dir $@)
	@printf '%s\n' $(SRAM_CLOCK_RTL) $(SRAM_CLOCK_SOURCE)/tb/models/kit_cells.sv $(SRAM_CLOCK_MODELS) $(SRAM_CLOCK_BENCH) \
	  $(SRAM_CLOCK_SOURCES) $(SRAM_CLOCK_BIND) > $@

$(SRAM_CLOCK_DIR)/rtl/verilator/sim: $(SRAM_CLOCK_DIR)/rtl/files.f
	@echo "sram clock check: building the RTL bench in Verilator"
	@$(SRAM_CLOCK_VERILATOR) -Mdir $(dir $@) -f $< > $(SRAM_CLOCK_DIR)/rtl/verilator.log 2>&1 \
	  || { tail -20 $(SRAM_CLOCK_DIR)/rtl/verilator.log; echo "REV2 CLOCK CHECK FAIL"; exit 1; }

rev2-clock-check:
	$(call sram_clock_inputs,$(SRAM_CLOCK_RTL_DIR)/ssc_sram_256x32.sv $(SRAM_CLOCK_RTL_DIR)/ssc_sram_256x64.sv $(SRAM_CLOCK_BENCH))
	@$(MAKE) --no-print-directory $(SRAM_CLOCK_DIR)/rtl/verilator/sim
	$(call sram_clock_runs,$(SRAM_CLOCK_DIR)/rtl,$$folder/verilator/sim +verilator+quiet,$(BENCH_VERILATOR_START_reset_all))

# RTL in four states
rev2-clock-check-4state:
	$(call sram_clock_inputs,$(SRAM_CLOCK_RTL_DIR)/ssc_sram_256x32.sv $(SRAM_CLOCK_RTL_DIR)/ssc_sram_256x64.sv $(SRAM_CLOCK_BENCH))
	@$(MAKE) --no-print-directory $(SRAM_CLOCK_DIR)/rtl/files.f
	@mkdir -p $(SRAM_CLOCK_DIR)/rtl_4state
	@sed 's|^\([^/]\)|$(CURDIR)/\1|' $(SRAM_CLOCK_DIR)/rtl/files.f > $(SRAM_CLOCK_DIR)/rtl_4state/files.f
	$(call sram_clock_runs,$(SRAM_CLOCK_DIR)/rtl_4state,poppy sim -f $$folder/files.f -I$(CURDIR)/$(SRAM_CLOCK_SOURCE)/tb \
	  -I$(CURDIR)/$(SRAM_CLOCK_RTL_DIR) --top $(BENCH_TOP) --seed 1 --threads 1,$(BENCH_POPPY_START_reset_all))

# Final netlist in Verilator, with one check for each macro bound into the
# top by the macro's flat name. Copy the netlist first, so that the checks
# and the build read the same one while the flow may write a new one.
$(SRAM_CLOCK_DIR)/netlist/final.v: $(SRAM_CLOCK_NETLIST)
	@mkdir -p $(dir $@)
	@cp $< $@
	@echo "sram clock check: netlist $< ($$(sha256sum $@ | cut -c1-16))"

$(SRAM_CLOCK_DIR)/netlist/bind.sv: $(SRAM_CLOCK_DIR)/netlist/final.v rev2/sram_clock_bind.py
	@$(PYTHON) rev2/sram_clock_bind.py $< $@ --macros $(SRAM_CLOCK_MACROS) | tee $(dir $@)bind.log | grep -v ' behind '; \
	  test $${PIPESTATUS[0]} -eq 0 || { echo "REV2 CLOCK CHECK FAIL"; exit 1; }

$(SRAM_CLOCK_DIR)/netlist/files.f: $(SRAM_CLOCK_DIR)/netlist/bind.sv $(SRAM_CLOCK_BENCH) $(SRAM_CLOCK_SOURCES) | rev2-clock-check-models
	@printf '%s\n' $(SRAM_CLOCK_CELLS) $(SRAM_CLOCK_MODELS) $(SRAM_CLOCK_DIR)/netlist/final.v $(SRAM_CLOCK_BENCH) \
	  $(SRAM_CLOCK_SOURCES) $(SRAM_CLOCK_DIR)/netlist/bind.sv > $@

# Verilator reads the two-state sequential models, the four-state simulator
# the kit's own
$(SRAM_CLOCK_DIR)/netlist/files_2state.f: $(SRAM_CLOCK_DIR)/netlist/files.f $(TWO_STATE_CELLS) | rev2-clock-check-models
	@printf '%s\n' $(SRAM_CLOCK_CELLS_2STATE) $(TWO_STATE_CELLS) $(SRAM_CLOCK_MODELS) $(SRAM_CLOCK_DIR)/netlist/final.v \
	  $(SRAM_CLOCK_BENCH) $(SRAM_CLOCK_SOURCES) $(SRAM_CLOCK_DIR)/netlist/bind.sv > $@

$(SRAM_CLOCK_DIR)/netlist/verilator/sim: $(SRAM_CLOCK_DIR)/netlist/files_2state.f
	@echo "sram clock check: building the netlist bench in Verilator"
	@$(SRAM_CLOCK_VERILATOR) --output-split-cfuncs 2000 -Mdir $(dir $@) -f $< > $(SRAM_CLOCK_DIR)/netlist/verilator.log 2>&1 \
	  || { tail -20 $(SRAM_CLOCK_DIR)/netlist/verilator.log; echo "REV2 CLOCK CHECK FAIL"; exit 1; }

rev2-clock-check-netlist-2state:
	$(call sram_clock_inputs,$(SRAM_CLOCK_NETLIST) $(SRAM_CLOCK_BENCH))
	@$(MAKE) --no-print-directory $(SRAM_CLOCK_DIR)/netlist/verilator/sim
	$(call sram_clock_runs,$(SRAM_CLOCK_DIR)/netlist,$$folder/verilator/sim +verilator+quiet,$(BENCH_VERILATOR_START_reset_all))

# Final netlist in four states, from unknown flops and latches
rev2-clock-check-netlist:
	$(call sram_clock_inputs,$(SRAM_CLOCK_NETLIST) $(SRAM_CLOCK_BENCH))
	@$(MAKE) --no-print-directory $(SRAM_CLOCK_DIR)/netlist/files.f
	@mkdir -p $(SRAM_CLOCK_DIR)/netlist_4state
	@sed 's|^\([^/]\)|$(CURDIR)/\1|' $(SRAM_CLOCK_DIR)/netlist/files.f > $(SRAM_CLOCK_DIR)/netlist_4state/files.f
	$(call sram_clock_runs,$(SRAM_CLOCK_DIR)/netlist_4state,poppy sim -f $$folder/files.f -I$(CURDIR)/$(SRAM_CLOCK_SOURCE)/tb \
	  -nospecify --top $(BENCH_TOP) --seed 1 --threads 1,$(BENCH_POPPY_START_reset_all))
