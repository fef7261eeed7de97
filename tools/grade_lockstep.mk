# Grade against release 2.0 in lockstep, in Verilator

GRADE_LOCKSTEP_RTL ?= $(GRADE_SOURCE)/rtl
GRADE_LOCKSTEP_REFERENCE = $(REV2_SOURCE)/rtl
GRADE_LOCKSTEP_DIR ?= $(GRADE_BUILD)/lockstep/check
GRADE_LOCKSTEP_RUNS ?= $(BENCH_RUNS)
GRADE_LOCKSTEP_JOBS ?= 3
GRADE_LOCKSTEP_THREADS ?= 3
GRADE_LOCKSTEP_TIMEOUT ?= 5400

GRADE_LOCKSTEP_BENCH = $(addprefix $(REV2_SOURCE)/,$(BENCH_FILES) $(BENCH_INCLUDES))
GRADE_LOCKSTEP_MODELS = $(REV2_SOURCE)/tb/models/kit_cells.sv $(REV2_BUILD)/models/fakeram_256x64.v \
  $(REV2_BUILD)/models/fakeram7_256x32.v

.PHONY: grade-lockstep grade-lockstep-models

# Release 2.0's SRAM models in its own build folder, which a clean checkout
# has not made before this check
grade-lockstep-models:
	@$(MAKE) --no-print-directory BUILD=$(REV2_BUILD) $(filter $(REV2_BUILD)/models/%,$(GRADE_LOCKSTEP_MODELS)) > /dev/null

# Stop with a FAIL line on a missing input, then write the wrapper and
# both prefixed copies
grade-lockstep: grade-lockstep-models
	@for file in $(GRADE_LOCKSTEP_RTL)/finfoot_ssc.sv $(GRADE_LOCKSTEP_REFERENCE)/finfoot_ssc.sv \
	    $(GRADE_LOCKSTEP_BENCH) $(GRADE_LOCKSTEP_MODELS); do \
	  test -f $$file || { echo "grade lockstep: no $$file"; echo "GRADE LOCKSTEP FAIL"; exit 1; }; \
	done
	@mkdir -p $(GRADE_LOCKSTEP_DIR)
	@echo "grade lockstep: $(GRADE_LOCKSTEP_RTL) against $(GRADE_LOCKSTEP_REFERENCE) in $(GRADE_LOCKSTEP_DIR)"
	@$(PYTHON) grade/lockstep/lockstep.py --grade $(GRADE_LOCKSTEP_RTL) --reference $(GRADE_LOCKSTEP_REFERENCE) \
	  --out $(GRADE_LOCKSTEP_DIR)/src || { echo "GRADE LOCKSTEP FAIL"; exit 1; }

	@# Build the bench with the wrapper as its DUT
	@folder=$$(readlink -f $(GRADE_LOCKSTEP_DIR)); \
	{ cat $$folder/src/files.f; for file in $(GRADE_LOCKSTEP_MODELS) $(addprefix $(REV2_SOURCE)/,$(BENCH_FILES)); do \
	    readlink -f $$file; done; } > $$folder/files.f; \
	echo "grade lockstep: building the bench in Verilator"; \
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --x-assign unique --x-initial unique \
	  -I$(REV2_SOURCE)/tb --top-module $(BENCH_TOP) -Mdir $$folder/verilator -o sim -j $(GRADE_LOCKSTEP_THREADS) \
	  -f $$folder/files.f > $$folder/verilator.log 2>&1 \
	  || { tail -20 $$folder/verilator.log; echo "GRADE LOCKSTEP FAIL"; exit 1; }

	@# Run from the source copy's root, because the bench reads its cases by
	@# relative path. A run that times out exits 124 and fails.
	@folder=$$(readlink -f $(GRADE_LOCKSTEP_DIR)); \
	for run in $(GRADE_LOCKSTEP_RUNS); do \
	  while [ $$(jobs -rp | wc -l) -ge $(GRADE_LOCKSTEP_JOBS) ]; do wait -n; done; \
	  case $$run in reset_all) extra="$(BENCH_ARGS_reset_all) $(BENCH_VERILATOR_START_reset_all)";; *) extra="";; esac; \
	  echo "grade lockstep: starting $$run"; rm -f $$folder/$$run.log $$folder/$$run.code; \
	  ( cd $(REV2_SOURCE) && timeout $(GRADE_LOCKSTEP_TIMEOUT) $$folder/verilator/sim +test=$$run $$extra \
	      +verilator+quiet +period_ns=$(GRADE_PERIOD_NS) > $$folder/$$run.log 2>&1; \
	    code=$$?; echo $$code > $$folder/$$run.code; echo "grade lockstep: $$run ended with exit $$code" ) & \
	done; wait

	@# One line for each run. A run passes with exit 0, BENCH PASS as its last
	@# bench line, no error line, and a count line with compared edges and no
	@# mismatch. Only the run from a random state may leave slices open.
	@folder=$(GRADE_LOCKSTEP_DIR); status=0; \
	for run in $(GRADE_LOCKSTEP_RUNS); do \
	  log=$$folder/$$run.log; code=$$(cat $$folder/$$run.code 2>/dev/null || echo none); \
	  bench=$$(grep -E '^BENCH (PASS|FAIL)' $$log 2>/dev/null | tail -1); \
	  counts=$$(sed -nE 's/^LOCKSTEP ([0-9]+) core edges compared, ([0-9]+) core edges before every reset, ([0-9]+) APB edges compared, ([0-9]+) open slices, ([0-9]+) mismatches$$/\1 \2 \3 \4 \5/p' \
	    $$log 2>/dev/null | tail -1); \
	  read compared skipped apb open mismatches <<< "$${counts:-none none none none none}"; \
	  case $$run in reset_all) open_allowed=yes;; *) open_allowed=no;; esac; \
	  first=$$(grep -m1 -E 'LOCKSTEP MISMATCH|BENCH FAIL|%Error|^ERROR' $$log 2>/dev/null | cut -c1-300); \
	  summary="$${bench:-no BENCH line}, $$compared core edges compared, $$skipped before every reset, $$apb APB edges, $$open open slices, $$mismatches mismatches, exit $$code"; \
	  if [ "$$code" = 0 ] && [ "$$bench" = "BENCH PASS" ] && [ -z "$$first" ] && [ -n "$$counts" ] \
	     && [ "$$mismatches" = 0 ] && [ "$$compared" -gt 0 ] && { [ "$$open" = 0 ] || [ $$open_allowed = yes ]; }; then \
	    echo "$$run: LOCKSTEP PASS: $$summary"; \
	  else \
	    echo "$$run: LOCKSTEP FAIL: $$summary"; status=1; \
	    test -z "$$first" || echo "  $$first"; \
	  fi; \
	done; \
	if [ $$status -eq 0 ]; then echo "GRADE LOCKSTEP PASS"; else echo "GRADE LOCKSTEP FAIL"; fi; \
	exit $$status
