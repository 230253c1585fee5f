# ============================================================================
# bench.mk : testbench runs of open cases
# ============================================================================
# Poppy runs the top testbench from the RTL with the file list of the
# sign-off bench (design.json) and the project's SRAM models. Included after
# tools/scan.mk, whose model list it reads.

BENCH_DIR     := $(BUILD)/bench
BENCH_THREADS := 4
BENCH_WALL_S  ?= 600

BENCH_FILES := $(SCAN_MACRO_MODELS) $(shell python3 -c 'import json; \
    design = json.load(open("design.json")); print(" ".join(design["files"] + design["bench"]["files"]))')

# ----------------------------------------------------------------------------
# Known misses
# ----------------------------------------------------------------------------
# +test=repeat_fast builds D28 of the design review and is not in the
# sign-off bench. The target passes only while the run fails on that case
# alone: every error is the phase's miss, with a readmission over the limit.
# A pass means the case is mended and must leave the open list.
BENCH_MISSES_DIR  := $(BENCH_DIR)/misses
BENCH_MISSES_LOG  := $(BENCH_MISSES_DIR)/repeat_fast.log
BENCH_MISSES_ARGS ?=
BENCH_MISS_LIMIT  := 3000
BENCH_MISS_LINE   := ^ERROR cycle [0-9]*: D28: containment 8 of 8, [0-9]* cycles apart, readmitted [0-9]* cycles after its CONTAIN write, limit $(BENCH_MISS_LIMIT)$$

.PHONY: bench-misses
bench-misses:
	rm -rf $(BENCH_MISSES_DIR)
	mkdir -p $(BENCH_MISSES_DIR)
	@wall=$(BENCH_WALL_S); \
	timeout $$wall $(POPPY) sim -nospecify --timescale 1ns/1ps --threads $(BENCH_THREADS) \
	    --build-threads $(BENCH_THREADS) --top hrs_tb +incdir+tb $(BENCH_FILES) \
	    +test=repeat_fast $(BENCH_MISSES_ARGS) > $(BENCH_MISSES_LOG) 2>&1 || { \
	    status=$$?; \
	    if [ $$status -eq 124 ]; then \
	        echo "bench-misses: the simulator ran past $$wall s, see $(BENCH_MISSES_LOG)" >&2; \
	    else \
	        echo "bench-misses: the simulator ended with exit $$status, see $(BENCH_MISSES_LOG)" >&2; \
	        grep -m 5 -i 'error' $(BENCH_MISSES_LOG) >&2 || true; \
	    fi; \
	    exit 1; \
	}
	@grep 'D28: .*readmit_cycles' $(BENCH_MISSES_LOG) || true
	@log=$(BENCH_MISSES_LOG); \
	if grep -q '^BENCH PASS$$' $$log; then \
	    echo "bench-misses: repeat_fast passed, so D28 is no longer missed" >&2; exit 1; \
	fi; \
	if ! grep -q '^BENCH FAIL$$' $$log; then \
	    echo "bench-misses: repeat_fast ended without a verdict, see $$log" >&2; exit 1; \
	fi; \
	misses=$$(grep -c -- '$(BENCH_MISS_LINE)' $$log); \
	errors=$$(sed -n 's/^\([0-9]*\) errors$$/\1/p' $$log); \
	if [ "$$misses" -eq 0 ] || [ "$$errors" != "$$misses" ]; then \
	    echo "bench-misses: repeat_fast failed with $${errors:-an unknown number of} errors, $$misses of them the known miss, see $$log" >&2; \
	    grep '^ERROR' $$log | grep -v -- '$(BENCH_MISS_LINE)' | head -n 5 >&2; \
	    exit 1; \
	fi; \
	low=$$(grep -- '$(BENCH_MISS_LINE)' $$log | sed 's/.* readmitted \([0-9]*\) cycles.*/\1/' | sort -n | head -n 1); \
	if [ "$$low" -le $(BENCH_MISS_LIMIT) ]; then \
	    echo "bench-misses: a miss reads $$low cycles, within the limit" >&2; exit 1; \
	fi; \
	echo "bench-misses: D28 still missed in $$misses of the phase's spacings, see $$log"

# ----------------------------------------------------------------------------
# Fault cases
# ----------------------------------------------------------------------------
# Each case runs bench-misses on one bad input and must fail with the
# message named here. expect_failure comes from the Makefile.
BENCH_FAULTS_DIR := $(BENCH_DIR)/faults
BENCH_MAKEFILE   := $(firstword $(MAKEFILE_LIST))
BENCH_FAULT_RUN   = $(MAKE) --no-print-directory -f $(BENCH_MAKEFILE) BENCH_DIR=$(BENCH_FAULTS_DIR)/$(1)

.PHONY: check-bench-faults
check-bench-faults: FAULTS_DIR := $(BENCH_FAULTS_DIR)
check-bench-faults:
	rm -rf $(BENCH_FAULTS_DIR)
	mkdir -p $(BENCH_FAULTS_DIR)

	@# Containments spaced so that the stop is never reached
	@$(call expect_failure,bench_repeat_spaced,repeat_fast passed, \
	    $(call BENCH_FAULT_RUN,bench_repeat_spaced) bench-misses BENCH_MISSES_ARGS="-f tests/cases/bench_repeat_spaced.f")

	@# A run that cannot end
	@$(call expect_failure,bench_time_out,the simulator ran past [0-9.]* s, \
	    $(call BENCH_FAULT_RUN,bench_time_out) bench-misses BENCH_WALL_S=0.05)
