# ============================================================================
# flat.mk : flat timing and clock figures of both levels
# ============================================================================
# Both levels are linked flat in laypnr from their netlists, with the
# slice's SPEF read once for each instance. Each session loads one corner.
# Included after tools/flow.mk, whose level folders it reads.

FLAT_DIR     := $(BUILD)/flat
FLAT_THREADS := 3
FLAT_TIMEOUT := 1800

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# The platform's lists for one corner, every threshold voltage, with the
# memories' single view last.
FLAT_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
flat_libs = $(foreach vt,RVT LVT SLVT,$(addprefix $(FLAT_LIB_DIR)/asap7sc7p5t_, \
        AO_$(vt)_$(1)_nldm_211120.lib.gz INVBUF_$(vt)_$(1)_nldm_220122.lib.gz OA_$(vt)_$(1)_nldm_211120.lib.gz \
        SEQ_$(vt)_$(1)_nldm_220123.lib SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)) \
    $(addprefix $(FLAT_LIB_DIR)/,fakeram7_64x256.lib fakeram_256x64.lib fakeregfile_128x64.lib)
FLAT_LIBS_slow := $(call flat_libs,SS)
FLAT_LIBS_fast := $(call flat_libs,FF)

# ----------------------------------------------------------------------------
# Netlists and parasitics
# ----------------------------------------------------------------------------
# FLAT_TOP_STAGE names the top's database. The routed top brings its own
# extracted SPEF; an earlier stage, such as 3_place, is timed on a netlist
# and a placement estimate of its wires written here.
FLAT_TOP_STAGE ?= 6_final
FLAT_RUN_DIR   := $(FLAT_DIR)/$(FLAT_TOP_STAGE)

FLAT_SLICE_NETLIST := $(SLICE_RESULTS)/6_final.v
FLAT_SLICE_SPEF    := $(SLICE_RESULTS)/6_final.spef

ifeq ($(FLAT_TOP_STAGE),6_final)
FLAT_TOP_NETLIST := $(TOP_RESULTS)/6_final.v
FLAT_TOP_SPEF    := $(TOP_RESULTS)/6_final.spef
else
FLAT_TOP_NETLIST := $(FLAT_RUN_DIR)/hrs_top.v
FLAT_TOP_SPEF    := $(FLAT_RUN_DIR)/hrs_top_estimate.spef

$(FLAT_TOP_NETLIST) $(FLAT_TOP_SPEF) &: $(TOP_RESULTS)/$(FLAT_TOP_STAGE).odb flow/common/flat_estimate.tcl
	mkdir -p $(@D)
	FLAT_LIBS="$(FLAT_LIBS_slow)" FLAT_ODB=$(abspath $<) FLAT_NETLIST=$(abspath $(FLAT_TOP_NETLIST)) FLAT_SPEF=$(abspath $(FLAT_TOP_SPEF)) \
	    FLAT_PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 FLAT_THREADS=$(FLAT_THREADS) \
	    timeout $(FLAT_TIMEOUT) $(LAYPNR) -exit flow/common/flat_estimate.tcl > $(FLAT_RUN_DIR)/estimate.log 2>&1
endif

FLAT_INPUTS := $(FLAT_SLICE_NETLIST) $(FLAT_SLICE_SPEF) $(FLAT_TOP_NETLIST) $(FLAT_TOP_SPEF)

# ----------------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------------
# $(call flat_session,SCRIPT,MODE,CORNER,OUT[,VARIABLE=VALUE ...]): one
# laypnr session of a flow/common script; the last words replace inputs.
flat_session = mkdir -p $(4) && \
    env FLAT_LIBS="$(FLAT_LIBS_$(3))" FLAT_CORNER=$(3) FLAT_MODE=$(2) FLAT_OUT=$(abspath $(4)) FLAT_THREADS=$(FLAT_THREADS) \
        FLAT_SDC=$(CURDIR)/constraints/hrs_top_$(2).sdc FLAT_BUDGET_SDC=$(CURDIR)/constraints/hrs_slice_$(2).sdc \
        FLAT_SLICE_NETLIST=$(abspath $(FLAT_SLICE_NETLIST)) FLAT_SLICE_SPEF=$(abspath $(FLAT_SLICE_SPEF)) \
        FLAT_TOP_NETLIST=$(abspath $(FLAT_TOP_NETLIST)) FLAT_TOP_SPEF=$(abspath $(FLAT_TOP_SPEF)) $(5) \
        timeout $(FLAT_TIMEOUT) $(LAYPNR) -exit $(CURDIR)/flow/common/$(1) > $(4)/session.log 2>&1

# Verdict lines of every session, or a pointer to the log of one that
# ended without them.
flat_verdicts = for summary in $(1); do \
        run=$$(basename $$(dirname $$summary)); \
        grep -E '^(PASS|FAIL)  ' $$summary 2>/dev/null | sed "s|^|$$run  |" || \
            echo "$$run  no verdicts, see $$(dirname $$summary)/session.log"; \
    done

.PHONY: flat-timing clock-figures

# Setup, hold, slice budgets and scan hops: both modes at both corners
FLAT_TIMING_RUNS := $(foreach mode,func shift,$(foreach corner,slow fast,$(mode)_$(corner)))

flat-timing: $(FLAT_INPUTS)
	@rm -rf $(addprefix $(FLAT_RUN_DIR)/,$(FLAT_TIMING_RUNS))
	@failed=""; \
	$(foreach run,$(FLAT_TIMING_RUNS), \
	    start=$$(date +%s); \
	    if $(call flat_session,flat_timing.tcl,$(word 1,$(subst _, ,$(run))),$(word 2,$(subst _, ,$(run))),$(FLAT_RUN_DIR)/$(run)); \
	    then echo "flat-timing: $(run) passed in $$(( $$(date +%s) - start )) s"; \
	    else echo "flat-timing: $(run) FAILED after $$(( $$(date +%s) - start )) s"; failed="$$failed $(run)"; fi;) \
	$(call flat_verdicts,$(addsuffix /summary.rpt,$(addprefix $(FLAT_RUN_DIR)/,$(FLAT_TIMING_RUNS)))); \
	if ( $(call boundary_check,$(BOUNDARY_MODEL),$(FLAT_RUN_DIR)/boundary_loads) ); \
	then echo "flat-timing: boundary model passed"; else failed="$$failed boundary"; fi; \
	[ -z "$$failed" ] || { echo "flat-timing: failed in$$failed" >&2; exit 1; }

# Tap spread, skew and insertion delay, one corner a session
CLOCK_RUNS := $(addprefix clock_,slow fast)

clock-figures: $(FLAT_INPUTS)
	@rm -rf $(addprefix $(FLAT_RUN_DIR)/,$(CLOCK_RUNS))
	@failed=""; \
	$(foreach run,$(CLOCK_RUNS), \
	    start=$$(date +%s); \
	    if $(call flat_session,clock_figures.tcl,func,$(word 2,$(subst _, ,$(run))),$(FLAT_RUN_DIR)/$(run)); \
	    then echo "clock-figures: $(run) passed in $$(( $$(date +%s) - start )) s"; \
	    else echo "clock-figures: $(run) FAILED after $$(( $$(date +%s) - start )) s"; failed="$$failed $(run)"; fi;) \
	$(call flat_verdicts,$(addsuffix /summary.rpt,$(addprefix $(FLAT_RUN_DIR)/,$(CLOCK_RUNS)))); \
	for run in $(CLOCK_RUNS); do sed -n '/^Clock figures/,/^$$/p' $(FLAT_RUN_DIR)/$$run/summary.rpt 2>/dev/null || true; done; \
	[ -z "$$failed" ] || { echo "clock-figures: failed in$$failed" >&2; exit 1; }

# Loads and drivers that the slice pins see in the routed top, by port
# group, held to the slice's boundary model. The input slews come from the
# last func_slow run of flat-timing, where there is one.
BOUNDARY_SLEWS := $(wildcard $(FLAT_DIR)/6_final/func_slow/budgets.csv)
BOUNDARY_MODEL := constraints/hrs_slice_common.sdc constraints/hrs_slice_boundary.sdc

boundary_check = python3 scripts/boundary_loads.py --slice-netlist $(FLAT_SLICE_NETLIST) \
    --top-netlist $(TOP_RESULTS)/6_final.v --top-spef $(TOP_RESULTS)/6_final.spef \
    --lib $(FLAT_LIBS_slow) $(if $(BOUNDARY_SLEWS),--slews $(BOUNDARY_SLEWS)) \
    --model $(1) --csv $(2).csv > $(2).rpt; \
    status=$$?; cat $(2).rpt; [ $$status -eq 0 ]

.PHONY: boundary-loads
boundary-loads: $(FLAT_SLICE_NETLIST) $(TOP_RESULTS)/6_final.v $(TOP_RESULTS)/6_final.spef
	mkdir -p $(FLAT_DIR)
	$(call boundary_check,$(BOUNDARY_MODEL),$(FLAT_DIR)/boundary_loads)

# ----------------------------------------------------------------------------
# Fault cases
# ----------------------------------------------------------------------------
# Each session is given one bad input from tests/cases/ and must fail with
# the message named here, which its summary prints. check-faults can run
# the same lines with its own FAULTS_DIR.
flat_fault = $(call flat_session,$(1),$(2),$(3),$(FAULTS_DIR)/$(4),$(5)) || { cat $(FAULTS_DIR)/$(4)/summary.rpt; false; }

flat_fault_top_empty    = $(call expect_failure,flat_top_empty,FAIL  flat/annotated, \
    $(call flat_fault,flat_timing.tcl,func,fast,flat_top_empty,FLAT_TOP_SPEF=$(CURDIR)/tests/cases/flat_top_empty.spef))
flat_fault_budget_tight = $(call expect_failure,flat_budget_tight,FAIL  flat/budget_output, \
    $(call flat_fault,flat_timing.tcl,func,slow,flat_budget_tight,FLAT_BUDGET_SDC=$(CURDIR)/tests/cases/flat_budget_tight.sdc))
flat_fault_budget_input = $(call expect_failure,flat_budget_input,FAIL  flat/budget_input, \
    $(call flat_fault,flat_timing.tcl,func,slow,flat_budget_input,FLAT_BUDGET_SDC=$(CURDIR)/tests/cases/flat_budget_input.sdc))
flat_fault_budget_reset = $(call expect_failure,flat_budget_reset,FAIL  flat/budget_reset, \
    $(call flat_fault,flat_timing.tcl,func,slow,flat_budget_reset,FLAT_BUDGET_SDC=$(CURDIR)/tests/cases/flat_budget_reset.sdc))
flat_fault_budget_early = $(call expect_failure,flat_budget_early,FAIL  flat/budget_early, \
    $(call flat_fault,flat_timing.tcl,func,fast,flat_budget_early,FLAT_BUDGET_SDC=$(CURDIR)/tests/cases/flat_budget_early.sdc))
flat_fault_scan_output  = $(call expect_failure,flat_scan_output,FAIL  flat/budget_scan_output, \
    $(call flat_fault,flat_timing.tcl,shift,slow,flat_scan_output,FLAT_BUDGET_SDC=$(CURDIR)/tests/cases/flat_budget_scan.sdc))
flat_fault_scan_input   = $(call expect_failure,flat_scan_input,FAIL  flat/budget_scan_input, \
    $(call flat_fault,flat_timing.tcl,shift,slow,flat_scan_input,FLAT_BUDGET_SDC=$(CURDIR)/tests/cases/flat_budget_scan.sdc))
flat_fault_hop_hold     = $(call expect_failure,flat_hop_hold,FAIL  flat/scan_hops, \
    $(call flat_fault,flat_timing.tcl,shift,fast,flat_hop_hold,FLAT_SDC=$(CURDIR)/tests/cases/flat_hop_hold.sdc))
flat_fault_tap_latency  = $(call expect_failure,clock_tap_latency,FAIL  clock/tap_spread, \
    $(call flat_fault,clock_figures.tcl,func,fast,clock_tap_latency,FLAT_SDC=$(CURDIR)/tests/cases/clock_tap_latency.sdc))
flat_fault_unreached    = $(call expect_failure,clock_unreached,FAIL  clock/measured, \
    $(call flat_fault,clock_figures.tcl,func,fast,clock_unreached,FLAT_SDC=$(CURDIR)/tests/cases/clock_unreached.sdc))

flat_fault_boundary     = $(call expect_failure,boundary_tight,FAIL  boundary/model, \
    mkdir -p $(FAULTS_DIR)/boundary_tight; \
    ( $(call boundary_check,constraints/hrs_slice_common.sdc $(CURDIR)/tests/cases/boundary_tight.sdc,$(FAULTS_DIR)/boundary_tight/boundary_loads) ) \
    || { cat $(FAULTS_DIR)/boundary_tight/boundary_loads.rpt; false; })

.PHONY: flat-faults
flat-faults: FAULTS_DIR := $(FLAT_RUN_DIR)/faults
flat-faults: $(FLAT_INPUTS)
	rm -rf $(FAULTS_DIR)
	mkdir -p $(FAULTS_DIR)
	@$(flat_fault_top_empty)
	@$(flat_fault_budget_tight)
	@$(flat_fault_budget_input)
	@$(flat_fault_budget_reset)
	@$(flat_fault_budget_early)
	@$(flat_fault_scan_output)
	@$(flat_fault_scan_input)
	@$(flat_fault_hop_hold)
	@$(flat_fault_tap_latency)
	@$(flat_fault_boundary)
	@$(flat_fault_unreached)
