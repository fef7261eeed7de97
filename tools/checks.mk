# Own checks

CHECKS_DIR := $(BUILD)/checks
CHECKS_PNR := $(BUILD)/pnr
CHECKS_THREADS ?= 2
CHECKS_LAYOUT = PLATFORM_DIR=$(PLATFORM_DIR) $(LAYOUT) -threads $(CHECKS_THREADS) -no_splash -exit
CHECKS_SIMULATE = poppy sim --threads $(CHECKS_THREADS) --seed 1

# Databases: the last of the flow, the routed one and those with a clock tree
LAST_DB ?= $(firstword $(wildcard $(addprefix $(CHECKS_PNR)/,7_finish.odb 6_route.odb 5_cts.odb 4_place.odb)))
ROUTED_DB ?= $(firstword $(wildcard $(addprefix $(CHECKS_PNR)/,7_finish.odb 6_route.odb)))
PLACED_DB ?= $(CHECKS_PNR)/4_place.odb
SCAN_DB ?= $(PLACED_DB)

# Netlist of the last database, or one given
CHECKS_NETLIST ?= $(CHECKS_DIR)/netlist.v

# Keep the progress lines of a tool's output, and its errors
PROGRESS = grep --line-buffered -E

.PHONY: checks-netlist clock-report utilization slvt-share check-scan xcheck scan-shift equiv equiv-netlist

# Stop with a FAIL line when a database is missing
define need_file
	@test -n "$(1)" -a -f "$(1)" || { echo "$(2): no $(or $(1),$(4)) to read"; echo "$(3) FAIL"; exit 1; }
endef

checks-netlist:
	$(call need_file,$(LAST_DB),write netlist,WRITE NETLIST,placed or later database)
	@mkdir -p $(CHECKS_DIR)
	@NETLIST_DB=$(LAST_DB) NETLIST_FILE=$(CHECKS_DIR)/netlist.v $(CHECKS_LAYOUT) scripts/write_netlist.tcl 2>&1 \
	  | $(PROGRESS) '^(write netlist|Error)'; test $${PIPESTATUS[0]} -eq 0

# Clock tree of the routed database at SS, TT and FF, one laypnr session for
# each corner with that corner's views alone. The report goes to
# CLOCK_REPORT_DIR, the sessions' logs and tables to CLOCK_LOG_DIR.
CLOCK_DB ?= $(CHECKS_PNR)/7_finish.odb
CLOCK_SPEF ?= $(CHECKS_PNR)/7_finish.spef
CLOCK_REPORT_DIR ?= $(CHECKS_DIR)
CLOCK_LOG_DIR ?= $(CHECKS_DIR)/clock
CLOCK_CORNERS := SS TT FF
CLOCK_REPORT := $(CLOCK_REPORT_DIR)/finfoot_ssc_clock.rpt
CLOCK_EXCERPT := $(CLOCK_REPORT_DIR)/finfoot_ssc_clock_ss.rst

# Every warning or error in a session's log fails the report, except the
# notice that the scan mode starts from empty constraints
CLOCK_LOG_FAULTS := '^\[(WARNING|ERROR)|^(Error|Warning)'
CLOCK_LOG_EXPECTED := 'STA-3451'

clock-report:
	$(call need_file,$(CLOCK_DB),clock report,CLOCK REPORT,routed database)
	$(call need_file,$(CLOCK_SPEF),clock report,CLOCK REPORT,SPEF of the routed database)
	@mkdir -p $(CLOCK_REPORT_DIR) $(CLOCK_LOG_DIR)
	@rm -f $(CLOCK_REPORT) $(CLOCK_EXCERPT)
	@status=0; for corner in $(CLOCK_CORNERS); do \
	  table=$(CLOCK_LOG_DIR)/$$corner.txt; log=$(CLOCK_LOG_DIR)/$$corner.log; rm -f $$table; \
	  echo "clock report: $$corner session on $(CLOCK_DB) with $(CLOCK_SPEF)"; \
	  CLOCK_CORNER=$$corner CLOCK_DB=$(CLOCK_DB) CLOCK_SPEF=$(CLOCK_SPEF) CLOCK_TABLE=$$table \
	    CLOCK_EXCERPT=$$(test $$corner = SS && echo $(CLOCK_EXCERPT)) \
	    $(CHECKS_LAYOUT) scripts/clock_report.tcl 2>&1 | tee $$log | $(PROGRESS) '^(clock report|Error)'; \
	  code=$${PIPESTATUS[0]}; \
	  unread=$$(grep -E $(CLOCK_LOG_FAULTS) $$log | grep -v -E $(CLOCK_LOG_EXPECTED)); \
	  test -z "$$unread" || { echo "clock report: $$corner log has $$(echo "$$unread" | wc -l) warnings or errors, first:"; \
	    echo "$$unread" | head -3 | sed "s/^/  /"; }; \
	  if [ $$code -ne 0 ] || [ -n "$$unread" ] || [ ! -s $$table ]; then \
	    echo "clock report: $$corner failed, see $$log"; status=1; \
	  fi; \
	done; \
	verdict=$$(test $$status -eq 0 && echo "CLOCK REPORT PASS" || echo "CLOCK REPORT FAIL"); \
	{ echo "Finfoot-SSC clock tree of $(CLOCK_DB) with $(CLOCK_SPEF)"; \
	  echo "Written by make clock-report, one session of scripts/clock_report.tcl for each corner"; echo; \
	  for corner in $(CLOCK_CORNERS); do cat $(CLOCK_LOG_DIR)/$$corner.txt 2>/dev/null || { echo "Corner $$corner: no table"; echo; }; done; \
	  echo "$$verdict"; } > $(CLOCK_REPORT); \
	echo "clock report: $(CLOCK_REPORT)"; \
	echo "$$verdict"; exit $$status

# Utilization of the routed database, with the placed one beside it
utilization:
	$(call need_file,$(PLACED_DB),utilization,UTILIZATION,placed database)
	@UTIL_DB=$(PLACED_DB) UTIL_HOLD=0 $(CHECKS_LAYOUT) scripts/utilization.tcl 2>&1 \
	  | $(PROGRESS) '^(utilization|  |Error)'; test $${PIPESTATUS[0]} -eq 0
	$(call need_file,$(ROUTED_DB),utilization,UTILIZATION,routed database (6_route.odb or 7_finish.odb))
	@UTIL_DB=$(ROUTED_DB) UTIL_HOLD=1 $(CHECKS_LAYOUT) scripts/utilization.tcl 2>&1 \
	  | $(PROGRESS) '^(utilization|  |UTILIZATION|Error)'; test $${PIPESTATUS[0]} -eq 0

# SLVT share of the last database
slvt-share:
	$(call need_file,$(LAST_DB),slvt share,SLVT SHARE,placed or later database)
	@SLVT_DB=$(LAST_DB) $(CHECKS_LAYOUT) scripts/slvt_share.tcl 2>&1 \
	  | $(PROGRESS) '^(slvt share|SLVT SHARE|Error)'; test $${PIPESTATUS[0]} -eq 0

# Scan chains of the placed database, beside check-floorplan's chain checks
check-scan:
	$(call need_file,$(SCAN_DB),check scan,CHECK SCAN,placed database)
	@SCAN_DB=$(SCAN_DB) $(CHECKS_LAYOUT) scripts/check_scan.tcl 2>&1 \
	  | $(PROGRESS) '^(check scan|PASS|FAIL|CHECK SCAN|[0-9]+ passed|Error)'; test $${PIPESTATUS[0]} -eq 0

# Simulation copies of the kit's cell models, which come in RVT alone: each
# file again under the LVT and SLVT names
CELL_MODEL_DIR := $(CHECKS_DIR)/cells
CELL_MODELS := $(foreach vt,R L SL,$(foreach group,AO INVBUF OA SEQ SIMPLE,$(CELL_MODEL_DIR)/$(group)_$(vt).v))

$(CELL_MODEL_DIR)/%.v:
	@mkdir -p $(dir $@)
	@group=$(word 1,$(subst _, ,$*)); vt=$(word 2,$(subst _, ,$*)); \
	source=$$(ls $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_$${group}_RVT_TT_*.v | head -1); \
	test -f "$$source" || { echo "cell models: no RVT model of $$group"; exit 1; }; \
	sed -E "s/^(module [A-Za-z0-9_]+_ASAP7_75t_)R\b/\1$$vt/" $$source > $@

# Two-state copies of the sequential models for Verilator, with the flops and
# latches of scripts/two_state_cells.sv in place of the kit's UDPs. Verilator
# runs a UDP flop as blocking code ahead of the clocked processes of its time
# step, so in a zero-delay netlist an SRAM model behind a clock gate sampled
# its inputs after their flops had changed.
TWO_STATE_CELLS := scripts/two_state_cells.sv
CELL_MODELS_2STATE := $(filter-out $(CELL_MODEL_DIR)/SEQ_%,$(CELL_MODELS)) \
  $(foreach vt,R L SL,$(CELL_MODEL_DIR)/two_state/SEQ_$(vt).v)

$(CELL_MODEL_DIR)/two_state/SEQ_%.v: $(CELL_MODEL_DIR)/SEQ_%.v
	@mkdir -p $(dir $@)
	@sed -E -e '/^\s*altos_dff(_sr)?_err /d' -e 's/^(\s*)altos_(dff|dff_sr_0|latch) \(/\1two_state_\2 u_\2 (/' $< > $@
	@! grep -qE '^\s*altos_' $@ || { echo "cell models: a UDP is left in $@"; rm -f $@; exit 1; }

SIMULATION_LINES = '^(xcheck|XCHECK|scan shift|SCAN SHIFT)|[Ee]rror|FATAL'

# Four-state reset check on the RTL and on the netlist of the last database
XCHECK_RTL ?= $(RTL_DIR)/ssc_pkg.sv $(filter-out $(RTL_DIR)/ssc_pkg.sv,$(sort $(wildcard $(RTL_DIR)/*.sv)))

xcheck: models $(CELL_MODELS) checks-netlist
	@mkdir -p $(CHECKS_DIR)/xcheck
	@printf '%s\n' $(XCHECK_RTL) $(SIM_MODELS) scripts/xcheck_tb.sv > $(CHECKS_DIR)/xcheck/rtl.f
	@printf '%s\n' $(CELL_MODELS) $(MODEL_FILES) $(CHECKS_NETLIST) scripts/xcheck_tb.sv > $(CHECKS_DIR)/xcheck/netlist.f
	@status=0; for run in rtl netlist; do \
	  echo "xcheck: $$run from $$(grep -c . $(CHECKS_DIR)/xcheck/$$run.f) files"; \
	  $(CHECKS_SIMULATE) -f $(CHECKS_DIR)/xcheck/$$run.f $$(test $$run = netlist && echo -nospecify) --top xcheck_tb 2>&1 \
	    | tee $(CHECKS_DIR)/xcheck/$$run.log | $(PROGRESS) $(SIMULATION_LINES); code=$${PIPESTATUS[0]}; \
	  grep -q '^XCHECK PASS' $(CHECKS_DIR)/xcheck/$$run.log && test $$code -eq 0 || { echo "xcheck: $$run failed"; status=1; }; \
	done; \
	if [ $$status -eq 0 ]; then echo "XCHECK PASS: RTL and netlist"; else echo "XCHECK FAIL"; fi; exit $$status

# Scan shift through every chain of the netlist of the last database. The
# clock pin of each of the 24 SRAM macros must rise at every core_clk shift
# edge, through its open clock gates.
SCAN_MACROS := 24
SCAN_SHIFT_TIMEOUT := 1800

scan-shift: models $(CELL_MODELS) checks-netlist
	@mkdir -p $(CHECKS_DIR)/scan
	@rm -f $(addprefix $(CHECKS_DIR)/scan/,scan_chains.svh scan_macros.svh chains.txt sim.log)
	@$(PYTHON) scripts/scan_chains.py $(CHECKS_NETLIST) --include $(CHECKS_DIR)/scan/scan_chains.svh \
	  --table $(CHECKS_DIR)/scan/chains.txt $(addprefix --macro-model ,$(MODEL_FILES)) --macros $(SCAN_MACROS) \
	  --macro-include $(CHECKS_DIR)/scan/scan_macros.svh | grep -v -E '^scan chains: chain '; \
	test $${PIPESTATUS[0]} -eq 0 || { echo "SCAN SHIFT FAIL"; exit 1; }
	@printf '%s\n' $(CELL_MODELS) $(MODEL_FILES) $(CHECKS_NETLIST) scripts/scan_shift_tb.sv > $(CHECKS_DIR)/scan/files.f
	@timeout $(SCAN_SHIFT_TIMEOUT) $(CHECKS_SIMULATE) -f $(CHECKS_DIR)/scan/files.f -I $(CHECKS_DIR)/scan -nospecify \
	  --top scan_shift_tb 2>&1 | tee $(CHECKS_DIR)/scan/sim.log | $(PROGRESS) $(SIMULATION_LINES); code=$${PIPESTATUS[0]}; \
	test $$code -ne 124 || echo "scan shift: simulation stopped after $(SCAN_SHIFT_TIMEOUT) s"; \
	echo "scan shift: log $(CHECKS_DIR)/scan/sim.log"; \
	grep -q '^SCAN SHIFT PASS' $(CHECKS_DIR)/scan/sim.log && test $$code -eq 0 || { echo "SCAN SHIFT FAIL"; exit 1; }

# Equivalence of the last netlist with the RTL. The checker refuses paths
# through links and inputs in its working folder, so it runs in the resolved
# build folder with its inputs one folder below. Synthesis runs again for its
# stages, the checker's hints; its netlist must equal the flow's, which also
# shows that the RTL is the one that was built.
EQUIV_JOB := tools/eqcheck/finfoot_ssc.yaml
SYNTH_REFERENCE ?= $(BUILD)/synth/finfoot_ssc.v
EQUIV_LIBRARIES := $(foreach vt,LVT RVT SLVT,$(foreach group,AO INVBUF OA SEQ SIMPLE,$(group)_$(vt)))

equiv: checks-netlist
	@mkdir -p $(CHECKS_DIR)/equiv
	@set -e; run=$$(readlink -f $(CHECKS_DIR)/equiv); rm -rf $$run/in $$run/synth $$run/proof.*; mkdir -p $$run/in/lib $$run/synth; \
	echo "equiv: synthesis with stages in $$run/synth"; \
	SYNTH_RTL='$(SYNTH_RTL)' SYNTH_PARAMETERS='$(if $(SCAN_CHAINS),SCAN_CHAINS=$(SCAN_CHAINS))' SYNTH_SDC=$(SDC_DIR)/func.sdc \
	  SYNTH_NETLIST=$$run/synth/finfoot_ssc.v SYNTH_REPORTS=$$run/synth THREADS=$(CHECKS_THREADS) \
	  $(if $(SYNTH_LIKE),SYNTH_LIKE=$(abspath $(SYNTH_LIKE))) $(SYNTHESIS) $(SYNTH_SCRIPT) > $$run/synth/log 2>&1 || { echo "equiv: synthesis failed, see $$run/synth/log"; echo "EQUIV FAIL"; exit 1; }; \
	cmp -s $$run/synth/finfoot_ssc.v $(SYNTH_REFERENCE) || \
	  { echo "equiv: synthesis of $(RTL_DIR) differs from $(SYNTH_REFERENCE); give the flow's RTL_DIR and SCAN_CHAINS"; echo "EQUIV FAIL"; exit 1; }; \
	mv $$run/synth/stages $$run/in/stages; \
	for name in $(EQUIV_LIBRARIES); do \
	  group=$${name%_*}; vt=$${name#*_}; \
	  source=$$(ls $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$${group}_$${vt}_SS_nldm_*.lib* | sort | head -1); \
	  zcat -f $$source > $$run/in/lib/$$name.lib; \
	done; \
	cp $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib $$run/in/lib/; \
	echo "equiv: reference from $(RTL_DIR) without scan_out"; \
	$(SYNTHESIS) ref --top $(TOP) $(if $(SCAN_CHAINS),-G SCAN_CHAINS=$(SCAN_CHAINS)) $$(for file in $$run/in/lib/*.lib; do echo --lib $$file; done) \
	  --remove-port scan_out -o $$run/in/ref.v --findings $$run/in/findings.txt $(SYNTH_RTL) > $$run/ref.log 2>&1 \
	  || { echo "equiv: reference failed, see $$run/ref.log"; echo "EQUIV FAIL"; exit 1; }; \
	$(PYTHON) scripts/remove_ports.py $(CHECKS_NETLIST) $$run/in/net.v --port scan_out || { echo "EQUIV FAIL"; exit 1; }; \
	cp $(EQUIV_JOB) $$run/job.yaml; \
	echo "equiv: proving $(CHECKS_NETLIST) against the RTL, at most 1800 s"; \
	cd $$run; eqcheck --config job.yaml 2>&1 | tee proof.out | cut -c1-400; code=$${PIPESTATUS[0]}; \
	if [ $$code -eq 0 ]; then echo "EQUIV PASS"; else echo "equiv: exit $$code, see $$run/proof.log"; echo "EQUIV FAIL"; exit 1; fi

# Equivalence of the last netlist with another netlist of the same design,
# EQUIV_GOLDEN, in every mode: both keep every port, scan included, so no
# input is held. The golden netlist becomes the checker's reference as the
# RTL does above.
EQUIV_GOLDEN ?=
EQUIV_NETLIST_JOB := tools/eqcheck/netlist.yaml

equiv-netlist: checks-netlist
	$(call need_file,$(EQUIV_GOLDEN),equiv netlist,EQUIV NETLIST,golden netlist (EQUIV_GOLDEN))
	@mkdir -p $(CHECKS_DIR)/equiv_netlist
	@set -e; run=$$(readlink -f $(CHECKS_DIR)/equiv_netlist); rm -rf $$run/in $$run/proof.*; mkdir -p $$run/in/lib; \
	for name in $(EQUIV_LIBRARIES); do \
	  group=$${name%_*}; vt=$${name#*_}; \
	  source=$$(ls $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$${group}_$${vt}_SS_nldm_*.lib* | sort | head -1); \
	  zcat -f $$source > $$run/in/lib/$$name.lib; \
	done; \
	cp $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib $$run/in/lib/; \
	echo "equiv netlist: reference from $(EQUIV_GOLDEN)"; \
	$(SYNTHESIS) ref --top $(TOP) $$(for file in $$run/in/lib/*.lib; do echo --lib $$file; done) \
	  -o $$run/in/ref.v --findings $$run/in/findings.txt $(EQUIV_GOLDEN) > $$run/ref.log 2>&1 \
	  || { echo "equiv netlist: reference failed, see $$run/ref.log"; echo "EQUIV NETLIST FAIL"; exit 1; }; \
	cp $(CHECKS_NETLIST) $$run/in/net.v; \
	cp $(EQUIV_NETLIST_JOB) $$run/job.yaml; \
	echo "equiv netlist: proving $(CHECKS_NETLIST) against $(EQUIV_GOLDEN), at most 1800 s"; \
	cd $$run; eqcheck --config job.yaml 2>&1 | tee proof.out | cut -c1-400; code=$${PIPESTATUS[0]}; \
	if [ $$code -eq 0 ]; then echo "EQUIV NETLIST PASS"; else echo "equiv netlist: exit $$code, see $$run/proof.log"; echo "EQUIV NETLIST FAIL"; exit 1; fi
