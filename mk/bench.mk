# ==============================================================================
# bench.mk
# Verilator build and runs of the top-level testbench
# ==============================================================================

RTL_FILES ?= $(sort $(wildcard rtl/*.sv))

BENCH_DIR    := build/bench
BENCH_FILES  := model/csa_model_pkg.sv tb/csa_tb.sv
BENCH_MODELS := sim/fakeregfile_128x64.sv sim/ICGx2_ASAP7_75t_R.sv
BENCH_BIN    := $(BENCH_DIR)/obj/csa_tb
BENCH_PERIOD := 1.111

# ------------------------------------------------------------------------------
# Runs
# ------------------------------------------------------------------------------

# Every run starts from a random state of the design, so that a flop left out
# of its reset shows in the first cycles after the reset.

BENCH_RUNS := workload hot_context one_bank queue starve resets reset_handshake \
              ahb indirect filter random_1 random_2 contention overflow walk

bench_args_workload        := +test=workload +seed=1 +verilator+rand+reset+2 +verilator+seed+1
bench_args_hot_context     := +test=hot_context +seed=2 +verilator+rand+reset+2 +verilator+seed+2
bench_args_one_bank        := +test=one_bank +seed=3 +verilator+rand+reset+2 +verilator+seed+3
bench_args_queue           := +test=queue +seed=4 +verilator+rand+reset+2 +verilator+seed+4
bench_args_starve          := +test=starve +seed=5 +verilator+rand+reset+2 +verilator+seed+5
bench_args_resets          := +test=resets +seed=6 +verilator+rand+reset+2 +verilator+seed+6
bench_args_reset_handshake := +test=reset_handshake +seed=7 +verilator+rand+reset+2 +verilator+seed+7
bench_args_ahb             := +test=ahb +seed=8 +verilator+rand+reset+2 +verilator+seed+8
bench_args_indirect        := +test=indirect +seed=9 +verilator+rand+reset+2 +verilator+seed+9
bench_args_filter          := +test=filter +seed=10 +verilator+rand+reset+2 +verilator+seed+10
bench_args_random_1        := +test=random +seed=11 +verilator+rand+reset+2 +verilator+seed+11
bench_args_random_2        := +test=random +seed=12 +verilator+rand+reset+2 +verilator+seed+12
bench_args_contention      := +test=contention +seed=13 +verilator+rand+reset+2 +verilator+seed+13
bench_args_overflow        := +test=overflow +seed=14 +verilator+rand+reset+2 +verilator+seed+14
bench_args_walk            := +test=walk +seed=15 +verilator+rand+reset+2 +verilator+seed+15

# ------------------------------------------------------------------------------
# Build and run
# ------------------------------------------------------------------------------

.PHONY: bench $(addprefix bench-,$(BENCH_RUNS))

$(BENCH_BIN): $(RTL_FILES) $(BENCH_FILES) $(BENCH_MODELS)
	@mkdir -p $(BENCH_DIR)
	verilator --binary --timing -Wno-fatal -j 4 --timescale 1ns/1ps --top-module csa_tb \
	  -Mdir $(BENCH_DIR)/obj -o csa_tb $(BENCH_MODELS) $(RTL_FILES) $(BENCH_FILES) \
	  > $(BENCH_DIR)/build.log 2>&1

# A run passes when its last line before the simulator's report is BENCH PASS
# and no line reports a failure.
$(addprefix bench-,$(BENCH_RUNS)): bench-%: $(BENCH_BIN)
	@timeout 120 $(BENCH_BIN) $(bench_args_$*) +period_ns=$(BENCH_PERIOD) \
	  > $(BENCH_DIR)/$*.log 2>&1 || true
	@if grep -v '^- ' $(BENCH_DIR)/$*.log | tail -n 1 | grep -qx 'BENCH PASS' && \
	    ! grep -Eq 'BENCH FAIL|%Error|Assertion failed' $(BENCH_DIR)/$*.log; then \
	  echo "bench $*: PASS"; \
	else \
	  echo "bench $*: FAIL (see $(BENCH_DIR)/$*.log)"; exit 1; \
	fi

bench: $(BENCH_BIN)
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) bench-$$run || failed=1; \
	done; \
	exit $$failed
