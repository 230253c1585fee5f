# ============================================================================
# bench.mk : the top's bench runs in Poppy
# ============================================================================
# The runs and the clock period are those of design.json's bench, which the
# sign-off command runs in Verilator. tb/hrs_tb_drop_check.sv binds into
# egress, which the sign-off bench may not do, so it is compiled only here.

POPPY         ?= poppy
BENCH_DIR     := $(BUILD)/bench
BENCH_THREADS := 4
BENCH_WALL_S  ?= 600

BENCH_RTL     := rtl/hrs_pkg.sv $(sort $(wildcard rtl/lib/*.sv rtl/slice/*.sv rtl/top/*.sv)) \
                 $(addprefix rtl/models/,ICGx1_ASAP7_75t_R.sv DLLx1_ASAP7_75t_R.sv fakeram7_64x256.sv \
                     fakeram_256x64.sv fakeregfile_128x64.sv)
BENCH_FILES   := $(BENCH_RTL) model/hrs_model.sv tb/hrs_tb_mac.sv tb/hrs_tb_apb.sv tb/hrs_tb.sv \
                 tb/hrs_tb_drop_check.sv
BENCH_PERIOD   = $(shell python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
BENCH_RUNS     = python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))'

# A run passes when the simulator exits 0 and the bench's last line is
# BENCH PASS. A failed assertion or an $error ends the simulator with exit 1.
.PHONY: bench-sim
bench-sim:
	@rm -rf $(BENCH_DIR) && mkdir -p $(BENCH_DIR); \
	runs=$$($(BENCH_RUNS)); \
	[ -n "$$runs" ] || { echo "bench: design.json names no bench runs" >&2; exit 1; }; \
	passed=0; failed=0; \
	while read -r args; do \
	    name=$$(echo "$$args" | tr -d '+' | tr ' ' ','); \
	    log=$(BENCH_DIR)/$$name.log; \
	    start=$$(date +%s%N); \
	    status=0; \
	    timeout $(BENCH_WALL_S) $(POPPY) sim --threads $(BENCH_THREADS) --build-threads $(BENCH_THREADS) \
	        --timescale 1ns/1ps --top hrs_tb +incdir+tb $(BENCH_FILES) $$args +period_ns=$(BENCH_PERIOD) \
	        > $$log 2>&1 || status=$$?; \
	    tenths=$$(( ($$(date +%s%N) - start) / 100000000 )); \
	    if [ $$status -eq 0 ] && [ "$$(tail -n 1 $$log)" = "BENCH PASS" ]; then \
	        passed=$$((passed + 1)); \
	        printf 'bench: %-20s passed in %d.%d s\n' $$name $$((tenths / 10)) $$((tenths % 10)); \
	    else \
	        failed=$$((failed + 1)); \
	        printf 'bench: %-20s FAILED in %d.%d s (exit %d), see %s\n' $$name $$((tenths / 10)) $$((tenths % 10)) $$status $$log; \
	        grep -m 3 'ERROR' $$log || true; \
	    fi; \
	done <<< "$$runs"; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ] && [ $$passed -gt 0 ]
