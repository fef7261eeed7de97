# Testbench in Verilator and in Poppy

BENCH_TOP := finfoot_ssc_tb
BENCH_FILES := tb/ssc_tb_pkg.sv tb/ssc_tb_line.sv tb/finfoot_ssc_tb.sv
BENCH_INCLUDES := tb/finfoot_ssc_tb_tests.svh
BENCH_DIR := $(BUILD)/tb
BENCH_PERIOD_NS := 0.711111
BENCH_THREADS ?= 2

# Runs as design.json names them; the sign-off adds the core period last
BENCH_RUNS := workload lane_gating reset_each reset_all crossing_resets skew_sweep burst_lengths \
              tod_corrections beacon_errors table_collisions backpressure calendar_sweep
BENCH_ARGS_reset_all := +seed=1

# Random start state of every flop, for the run that asks for one
BENCH_VERILATOR_START_reset_all := +verilator+rand+reset+2 +verilator+seed+1
BENCH_POPPY_START_reset_all := --two-state=random:1 --two-state-module finfoot_ssc

.PHONY: bench bench-sim bench-build

$(BENCH_DIR)/files.f: $(RTL_FILES) $(BENCH_FILES) | models
	@mkdir -p $(BENCH_DIR)
	@printf '%s\n' $(RTL_FILES) $(SIM_MODELS) $(BENCH_FILES) > $@

$(BENCH_DIR)/verilator/sim: $(BENCH_DIR)/files.f $(BENCH_FILES) $(BENCH_INCLUDES) $(SIM_MODELS)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --x-assign unique --x-initial unique \
	  -Itb -Irtl --top-module $(BENCH_TOP) -Mdir $(BENCH_DIR)/verilator -o sim -j $(BENCH_THREADS) \
	  -f $(BENCH_DIR)/files.f > $(BENCH_DIR)/verilator.log 2>&1 || { tail -20 $(BENCH_DIR)/verilator.log; exit 1; }

bench-build: $(BENCH_DIR)/verilator/sim

# Every run, each with its last line; fails if any run does
bench: $(BENCH_DIR)/verilator/sim
	@status=0; for run in $(BENCH_RUNS); do \
	  case $$run in reset_all) extra="$(BENCH_ARGS_reset_all) $(BENCH_VERILATOR_START_reset_all)";; *) extra="";; esac; \
	  $(BENCH_DIR)/verilator/sim +test=$$run $$extra +verilator+quiet +period_ns=$(BENCH_PERIOD_NS) \
	    > $(BENCH_DIR)/$$run.log 2>&1; \
	  line=$$(grep -E '^BENCH (PASS|FAIL)' $(BENCH_DIR)/$$run.log | tail -1); \
	  echo "$$run: $${line:-no BENCH line}"; \
	  grep -q '^BENCH PASS$$' $(BENCH_DIR)/$$run.log && ! grep -qE 'BENCH FAIL|%Error' $(BENCH_DIR)/$$run.log \
	    || status=1; \
	done; exit $$status

# The same runs in four states
bench-sim: $(BENCH_DIR)/files.f
	@status=0; for run in $(BENCH_RUNS); do \
	  case $$run in reset_all) extra="$(BENCH_ARGS_reset_all)"; start="$(BENCH_POPPY_START_reset_all)";; \
	    *) extra=""; start="";; esac; \
	  poppy sim -f $(BENCH_DIR)/files.f -Itb -Irtl --top $(BENCH_TOP) --seed 1 --threads $(BENCH_THREADS) $$start \
	    +test=$$run $$extra +period_ns=$(BENCH_PERIOD_NS) > $(BENCH_DIR)/$$run.poppy.log 2>&1; code=$$?; \
	  line=$$(grep -E '^BENCH (PASS|FAIL)' $(BENCH_DIR)/$$run.poppy.log | tail -1); \
	  echo "$$run: $${line:-no BENCH line}"; \
	  test $$code -eq 0 && grep -q '^BENCH PASS$$' $(BENCH_DIR)/$$run.poppy.log || status=1; \
	done; exit $$status
