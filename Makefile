# ============================================================================
# Makefile : build targets of Morpeth-HRS
# ============================================================================
# Targets are LEVEL-STAGE (hrs_slice-place); a bare stage name builds it on
# every level. Tool commands stand in tools/flow.mk.

BUILD := build

.DEFAULT_GOAL := place

include tools/flow.mk
-include flow/hrs_top/rules.mk
-include model/model.mk
include tools/scan.mk
include tools/flat.mk
include tools/bench.mk

STAGES      := synth floorplan place
LATER       := cts route final
.PHONY: $(STAGES) $(LATER) $(foreach stage,$(STAGES) $(LATER),hrs_slice-$(stage)) hrs_slice-views

# ----------------------------------------------------------------------------
# Port slice
# ----------------------------------------------------------------------------
hrs_slice-synth:     $(SLICE_NETLIST)
hrs_slice-floorplan: $(SLICE_RESULTS)/2_floorplan.odb
hrs_slice-place:     $(SLICE_RESULTS)/3_place.odb $(SLICE_REPORTS)/3_place_timing.rpt \
                     $(SLICE_REPORTS)/3_place_ir.log
hrs_slice-views:     $(SLICE_VIEWS)/hrs_slice.lef

# Global placement with its DEF and netlist, the constraint, macro and supply
# checks, the floorplan targets and equivalence with the RTL
.PHONY: hrs_slice-gpl hrs_slice-targets hrs_slice-equiv
hrs_slice-gpl:       $(SLICE_GPL_DEF) $(SLICE_GPL_NETLIST) $(SLICE_GPL_CHECKS)
hrs_slice-targets:   $(SLICE_GPL_TARGETS)
hrs_slice-equiv:     $(SLICE_EQUIV_REPORT)

# Clock tree, global and detailed routing, then the final DEF and GDS with
# the routed views
.PHONY: hrs_slice-grt
hrs_slice-cts:       $(SLICE_RESULTS)/4_cts.odb
hrs_slice-grt:       $(SLICE_RESULTS)/5_1_grt.odb
hrs_slice-route:     $(SLICE_RESULTS)/5_route.odb
hrs_slice-final:     $(SLICE_FINAL)/hrs_slice.def $(SLICE_FINAL)/hrs_slice.gds $(SLICE_VIEWS)/routed.done

# ----------------------------------------------------------------------------
# All levels
# ----------------------------------------------------------------------------
synth:     hrs_slice-synth
floorplan: hrs_slice-floorplan
place:     hrs_slice-place
cts:       hrs_slice-cts
route:     hrs_slice-route
final:     hrs_slice-final

# ----------------------------------------------------------------------------
# Fault cases
# ----------------------------------------------------------------------------
# Each case gives a check one bad input from tests/cases/, and the check
# must fail with the message named here.
FAULTS_DIR := $(BUILD)/faults

# $(call expect_failure,CASE,MESSAGE,COMMAND)
expect_failure = \
    if ( $(3) ) > $(FAULTS_DIR)/$(1).log 2>&1; then \
        echo "check-faults: $(1) passed, but must fail" >&2; exit 1; \
    fi; \
    if ! grep -q -- "$(2)" $(FAULTS_DIR)/$(1).log; then \
        echo "check-faults: $(1) failed without \"$(2)\", see $(FAULTS_DIR)/$(1).log" >&2; exit 1; \
    fi; \
    echo "check-faults: $(1): $$(grep -m 1 -- "$(2)" $(FAULTS_DIR)/$(1).log)"

.PHONY: check-faults
check-faults: $(SLICE_GPL_ODB) $(SLICE_GPL_DEF) $(SLICE_EQUIV_REPORT)
	rm -rf $(FAULTS_DIR)
	mkdir -p $(FAULTS_DIR)

	@# Constraints
	@$(call expect_failure,sdc_unmatched,FAIL  sdc/unmatched, \
	    $(call place_checks,$(SLICE_FLOW),$(SLICE_GPL_ODB),tests/cases/sdc_unmatched.sdc,$(FAULTS_DIR)/sdc_unmatched.rpt,fault_sdc_unmatched))
	@$(call expect_failure,sdc_unconstrained,FAIL  timing/unconstrained, \
	    $(call place_checks,$(SLICE_FLOW),$(SLICE_GPL_ODB),tests/cases/sdc_unconstrained.sdc,$(FAULTS_DIR)/sdc_unconstrained.rpt,fault_sdc_unconstrained))

	@# Macros and supplies
	@for case in macro_overlap:'FAIL  macros/legal.*overlaps' macro_outside:'FAIL  macros/legal.*outside the core' \
	             supply_open:'FAIL  supply/connected'; do \
	    name=$${case%%:*}; message=$${case#*:}; \
	    $(call expect_failure,$$name,$$message, \
	        $(call edit_database,$(SLICE_FLOW),tests/cases/$$name.tcl,$(SLICE_GPL_ODB),$(FAULTS_DIR)/$$name.odb) && \
	        $(call place_checks,$(SLICE_FLOW),$(FAULTS_DIR)/$$name.odb,$(firstword $(SLICE_CHECK_SDC)),$(FAULTS_DIR)/$$name.rpt,fault_$$name)); \
	done

	@# Floorplan targets
	@$(call expect_failure,pin_off_edge,FAIL  pins/south_edge, \
	    python3 tests/cases/pin_off_edge.py $(SLICE_GPL_DEF) $(FAULTS_DIR)/pin_off_edge.def && \
	    python3 scripts/check_floorplan.py hrs_slice $(FAULTS_DIR)/pin_off_edge.def $(SLICE_CONFIG))

	@# Equivalence
	@$(call expect_failure,netlist_gate,$(EQUIV_DIFFERENT),$(SLICE_EQUIV_FAULT))

# ----------------------------------------------------------------------------
# Hand-off package
# ----------------------------------------------------------------------------
# Each level's GDS (the top's merged with the slice's), abstract LEF, one
# Liberty view for each corner (flow.mk writes each in a session of its
# own from an SDC whose driving cells are skipped), the routed netlist and
# database, the SPEF for each corner and the SDC for each mode, then what
# chip integration takes over: the H-tree script, the slice budgets in the
# eight placements and the pin order of the slice's spine edge.
HANDOFF_DIR  := $(BUILD)/handoff
HANDOFF_LIST := $(HANDOFF_DIR)/contents.txt

# Layouts in build/, by their names in runs/runs.rst
SLICE_LAYOUT_RUN := R88
TOP_LAYOUT_RUN   := R88

# The kit's extraction rules have one process corner, so the SPEF of each
# timing corner is the same extraction under the corner's name.
SPEF_CORNERS := slow fast

# The final stage writes the netlist and SPEF beside its database.
$(SLICE_RESULTS)/6_final.v $(SLICE_RESULTS)/6_final.spef: $(SLICE_RESULTS)/6_final.odb ;
$(TOP_RESULTS)/6_final.v $(TOP_RESULTS)/6_final.spef: $(TOP_RESULTS)/6_final.odb ;

# Flat timing ends FAIL while a budget misses, and its budget files are
# still written, so only their presence is required here.
HANDOFF_BUDGETS := $(addsuffix /budgets.csv,$(addprefix $(FLAT_RUN_DIR)/,$(FLAT_TIMING_RUNS)))

$(HANDOFF_BUDGETS) &: $(FLAT_INPUTS)
	-$(MAKE) --no-print-directory flat-timing
	@for file in $(HANDOFF_BUDGETS); do \
	    [ -s $$file ] || { echo "handoff: flat timing wrote no $$file" >&2; exit 1; }; \
	done

.PHONY: handoff hrs_slice-handoff hrs_top-handoff handoff-integration
handoff: hrs_slice-handoff hrs_top-handoff handoff-integration
	python3 scripts/handoff_list.py $(HANDOFF_DIR) --skip $(notdir $(HANDOFF_LIST)) --skip $(notdir $(HANDOFF_LIST)).partial \
	    --source "$$(git describe --always --dirty 2>/dev/null || echo unknown)" \
	    --origin 'hrs_slice/hrs_slice.gds=slice final stage, $(SLICE_LAYOUT_RUN)' \
	    --origin 'hrs_slice/hrs_slice.odb=slice final stage, $(SLICE_LAYOUT_RUN)' \
	    --origin 'hrs_slice/hrs_slice.v=slice final stage, $(SLICE_LAYOUT_RUN)' \
	    --origin 'hrs_slice/hrs_slice_*.spef=slice final stage extraction, $(SLICE_LAYOUT_RUN)' \
	    --origin 'hrs_slice/hrs_slice.lef=slice routed views, slow session, $(SLICE_LAYOUT_RUN)' \
	    --origin 'hrs_slice/hrs_slice_*.lib=slice routed views, own session, $(SLICE_LAYOUT_RUN)' \
	    --origin 'hrs_slice/*.sdc=constraints/ of the source commit' \
	    --origin 'hrs_top/hrs_top.gds=top final stage with the slice GDS, $(TOP_LAYOUT_RUN)' \
	    --origin 'hrs_top/hrs_top.odb=top final stage, $(TOP_LAYOUT_RUN)' \
	    --origin 'hrs_top/hrs_top.v=top final stage, $(TOP_LAYOUT_RUN)' \
	    --origin 'hrs_top/hrs_top_*.spef=top final stage extraction, $(TOP_LAYOUT_RUN)' \
	    --origin 'hrs_top/hrs_top.lef=top routed views, slow session, $(TOP_LAYOUT_RUN)' \
	    --origin 'hrs_top/hrs_top_*.lib=top routed views, own session, $(TOP_LAYOUT_RUN)' \
	    --origin 'hrs_top/*.sdc=constraints/ of the source commit' \
	    --origin 'integration/clock_tree.tcl=flow/hrs_top/ of the source commit, built $(TOP_LAYOUT_RUN)' \
	    --origin 'integration/slice_budgets.rst=flat timing of $(TOP_LAYOUT_RUN)' \
	    --origin 'integration/slice_pin_order.csv=slice routed LEF, $(SLICE_LAYOUT_RUN)' \
	    > $(HANDOFF_LIST).partial
	mv $(HANDOFF_LIST).partial $(HANDOFF_LIST)
	cat $(HANDOFF_LIST)

hrs_slice-handoff: hrs_slice-final
	rm -rf $(HANDOFF_DIR)/hrs_slice
	mkdir -p $(HANDOFF_DIR)/hrs_slice
	cp $(SLICE_FINAL)/hrs_slice.gds $(SLICE_VIEWS)/hrs_slice.lef $(SLICE_VIEWS)/hrs_slice_*.lib \
	    $(HANDOFF_DIR)/hrs_slice/
	cp $(SLICE_RESULTS)/6_final.v $(HANDOFF_DIR)/hrs_slice/hrs_slice.v
	cp $(SLICE_RESULTS)/6_final.odb $(HANDOFF_DIR)/hrs_slice/hrs_slice.odb
	for corner in $(SPEF_CORNERS); do \
	    cp $(SLICE_RESULTS)/6_final.spef $(HANDOFF_DIR)/hrs_slice/hrs_slice_$$corner.spef; \
	done
	cp constraints/hrs_slice_func.sdc constraints/hrs_slice_shift.sdc constraints/hrs_slice_common.sdc \
	    constraints/hrs_slice_boundary.sdc $(HANDOFF_DIR)/hrs_slice/

hrs_top-handoff: hrs_top-final $(TOP_VIEW_DIR)/routed.done
	rm -rf $(HANDOFF_DIR)/hrs_top
	mkdir -p $(HANDOFF_DIR)/hrs_top
	cp $(TOP_FINAL)/hrs_top.gds $(TOP_VIEW_DIR)/hrs_top.lef $(TOP_VIEW_DIR)/hrs_top_*.lib $(HANDOFF_DIR)/hrs_top/
	cp $(TOP_RESULTS)/6_final.v $(HANDOFF_DIR)/hrs_top/hrs_top.v
	cp $(TOP_RESULTS)/6_final.odb $(HANDOFF_DIR)/hrs_top/hrs_top.odb
	for corner in $(SPEF_CORNERS); do \
	    cp $(TOP_RESULTS)/6_final.spef $(HANDOFF_DIR)/hrs_top/hrs_top_$$corner.spef; \
	done
	cp constraints/hrs_top_func.sdc constraints/hrs_top_shift.sdc $(HANDOFF_DIR)/hrs_top/

handoff-integration: $(HANDOFF_BUDGETS) $(SLICE_VIEWS)/routed.done $(TOP_RESULTS)/6_final.spef
	rm -rf $(HANDOFF_DIR)/integration
	mkdir -p $(HANDOFF_DIR)/integration
	cp flow/hrs_top/clock_tree.tcl $(HANDOFF_DIR)/integration/
	python3 scripts/slice_budgets.py $(FLAT_RUN_DIR) --common-sdc constraints/hrs_slice_common.sdc \
	    --top-spef $(TOP_RESULTS)/6_final.spef --run "$(TOP_LAYOUT_RUN) (slice $(SLICE_LAYOUT_RUN))" \
	    > $(HANDOFF_DIR)/integration/slice_budgets.rst
	python3 scripts/slice_pin_order.py $(SLICE_VIEWS)/hrs_slice.lef > $(HANDOFF_DIR)/integration/slice_pin_order.csv

# ----------------------------------------------------------------------------
# Physical figures
# ----------------------------------------------------------------------------
# Hold-buffer and SLVT shares, utilization, channels, chain lengths and the
# drop split, from the final layouts and the sign-off runs' drop reports.
PHYSICAL_REPORT := python3 scripts/physical_report.py

.PHONY: physical hrs_slice-physical hrs_top-physical hrs_top-channels check-physical-faults
physical: hrs_slice-physical hrs_top-physical

# The top's own drop comes from the spread analysis, which stands in for the
# sign-off drop item (a tool row in signoff/pending).
hrs_top-physical: PHYSICAL_ARGS = --drop-spread $(IR_SPREAD_DIR)

hrs_slice-physical hrs_top-physical: %-physical:
	mkdir -p $(BUILD)/$*
	$(PHYSICAL_REPORT) $* $(PHYSICAL_ARGS) > $(BUILD)/$*/physical.rpt; \
	status=$$?; cat $(BUILD)/$*/physical.rpt; exit $$status

hrs_top-channels: $(TOP_RESULTS)/3_place.def
	$(PHYSICAL_REPORT) hrs_top --def $< --only channels

PHYSICAL_CASE := $(PHYSICAL_REPORT) hrs_slice --def tests/cases/phys_slice.def
PHYSICAL_TOP_IR_CASE := $(PHYSICAL_REPORT) hrs_top --def tests/cases/phys_channel_wide.def \
    --slice-lef tests/cases/phys_slice.lef --slice-def tests/cases/phys_slice.def \
    --slice-signoff tests/cases/phys_ir_high --only ir
IR_SPREAD_CASE := python3 scripts/ir_spread_report.py --limits signoff/hrs_top.limits.toml --volts 0.7 --rail VDD

check-physical-faults:
	mkdir -p $(FAULTS_DIR)
	@$(PHYSICAL_CASE) --netlist tests/cases/phys_slice.v --floorplan-def tests/cases/phys_slice.def \
	    --chains tests/cases/phys_chains.txt --only hold,slvt,utilization,chains > $(FAULTS_DIR)/phys_slice.log
	@$(call expect_failure,phys_hold_share,missed (hold_share), \
	    $(PHYSICAL_REPORT) hrs_slice --def tests/cases/phys_hold_share.def --only hold)
	@$(call expect_failure,phys_slvt_share,missed (slvt_share), \
	    $(PHYSICAL_REPORT) hrs_slice --def tests/cases/phys_slvt_share.def --only slvt)
	@$(call expect_failure,phys_utilization,missed (utilization_synthesis), \
	    $(PHYSICAL_CASE) --netlist tests/cases/phys_slice.v --floorplan-def tests/cases/phys_utilization.def --only utilization)
	@$(call expect_failure,phys_chain_long,missed (chain_length), \
	    $(PHYSICAL_CASE) --chains tests/cases/phys_chain_long.txt --only chains)
	@$(call expect_failure,phys_ir_high,missed (ir_drop_VDD), \
	    $(PHYSICAL_CASE) --signoff tests/cases/phys_ir_high --only ir)
	@$(call expect_failure,phys_ir_partial,PHYSICAL ERROR: .*no IR report section, \
	    $(PHYSICAL_CASE) --signoff tests/cases/phys_ir_partial --only ir)
	@$(call expect_failure,phys_def_unparsed,PHYSICAL ERROR: .*cannot read the placement, \
	    $(PHYSICAL_REPORT) hrs_slice --def tests/cases/phys_def_unparsed.def --only hold)
	@$(call expect_failure,phys_spread_high,missed .ir_drop_VDD_top, \
	    $(PHYSICAL_TOP_IR_CASE) --drop-spread tests/cases/phys_spread_high)
	@$(call expect_failure,phys_spread_other,PHYSICAL ERROR: .*the analysis read tests/cases/phys_slice.def, \
	    $(PHYSICAL_TOP_IR_CASE) --drop-spread tests/cases/phys_spread_other)
	@$(call expect_failure,phys_spread_stale,PHYSICAL ERROR: .*another version of tests/cases/phys_channel_wide.def, \
	    $(PHYSICAL_TOP_IR_CASE) --drop-spread tests/cases/phys_spread_stale)
	@$(call expect_failure,phys_channel_wide,missed (channel_width), \
	    $(PHYSICAL_REPORT) hrs_top --def tests/cases/phys_channel_wide.def --slice-lef tests/cases/phys_slice.lef --only channels)
	@$(call expect_failure,ir_spread_high,missed (ir_spread_VDD), \
	    $(IR_SPREAD_CASE) tests/cases/ir_spread_high.csv tests/cases/ir_spread_ok.log)
	@$(call expect_failure,ir_spread_unparsed,IR SPREAD ERROR: .*unparsed line, \
	    $(IR_SPREAD_CASE) tests/cases/ir_spread_unparsed.csv tests/cases/ir_spread_ok.log)
	@$(call expect_failure,ir_spread_unfinished,IR SPREAD ERROR: .*did not finish, \
	    $(IR_SPREAD_CASE) tests/cases/ir_spread_high.csv tests/cases/ir_spread_unfinished.log)
	@$(call expect_failure,split_pins_missing,has no rectangle, \
	    python3 scripts/split_supply_pins.py tests/cases/phys_slice.lef $(FAULTS_DIR)/split.lef --pins VDD VSS VDDX)

# ----------------------------------------------------------------------------
# Top drop with the slices' current spread over their pins
# ----------------------------------------------------------------------------
# The sign-off drop analysis feeds each slice's current in at the middle of
# each of its supply straps, which cross the whole slice, so all of it
# enters the top grid along the slice's centre column. This analysis reads
# the same layout, feed points and powers (the top's sign-off power report
# and the slice's own power figure) with each strap cut into pieces of at
# most 6 um (scripts/split_supply_pins.py), one terminal each.
IR_SPREAD_DIR  := $(BUILD)/ir_spread
IR_PLATFORM    := $(FLOW_HOME)/platforms/asap7
IR_SPREAD_ENV   = IR_TECH_LEF=$(IR_PLATFORM)/lef/asap7_tech_1x_201209.lef \
    IR_CELL_LEFS="$(addprefix $(IR_PLATFORM)/lef/asap7sc7p5t_28_,R_1x_220121a.lef L_1x_220121a.lef SL_1x_220121a.lef)" \
    IR_SLICE_LEF=$(abspath $(IR_SPREAD_DIR)/hrs_slice_split.lef) IR_DEF=$(abspath $(TOP_FINAL)/hrs_top.def) \
    IR_RC=$(IR_PLATFORM)/setRC.tcl IR_POWER_TSV=$(abspath $(SIGNOFF_DIR)/hrs_top/power/instances.tsv) \
    IR_SOURCES=$(abspath signoff/hrs_top.power.toml) IR_VOLTS=0.7 IR_FEED_UM=1.6 IR_THREADS=2

.PHONY: ir-spread
ir-spread:
	rm -rf $(IR_SPREAD_DIR)
	mkdir -p $(IR_SPREAD_DIR)
	sha256sum $(TOP_FINAL)/hrs_top.def > $(IR_SPREAD_DIR)/def.sha256
	python3 scripts/split_supply_pins.py $(SLICE_VIEWS)/hrs_slice.lef $(IR_SPREAD_DIR)/hrs_slice_split.lef
	slice_w=$$(python3 -c 'import json,sys; print(json.load(open(sys.argv[1]))["checks"]["power"]["figures"]["power_mw"]["value"] / 1000.0)' \
	    $(SIGNOFF_DIR)/hrs_slice/report.json) || exit 2; \
	for rail in VDD VSS; do \
	    ( cd $(IR_SPREAD_DIR) && $(IR_SPREAD_ENV) IR_SLICE_POWER_W=$$slice_w IR_NET=$$rail \
	      IR_VOLTAGE_FILE=$$rail.csv timeout 3600 openroad -no_init -no_splash -exit \
	      $(CURDIR)/scripts/ir_spread.tcl > $$rail.log 2>&1 ) & \
	done; \
	wait
	python3 scripts/ir_spread_report.py --limits signoff/hrs_top.limits.toml --volts 0.7 \
	    --rail VDD $(IR_SPREAD_DIR)/VDD.csv $(IR_SPREAD_DIR)/VDD.log \
	    --rail VSS $(IR_SPREAD_DIR)/VSS.csv $(IR_SPREAD_DIR)/VSS.log > $(IR_SPREAD_DIR)/report.rpt; \
	status=$$?; cat $(IR_SPREAD_DIR)/report.rpt; exit $$status

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
# Steps run in this order and stop at the first failure. Each sign-off run
# has its own output folder under build/ci/.
CI_DIR          := $(BUILD)/ci
CI_STEPS        := slice-gpl slice-targets slice-equiv faults physical-faults slice-early \
                   top-early slice-function top-function bench-sim
FUNCTION_CHECKS := lock,design,bench,coverage,mutants

# $(call signoff_run,LEVEL,OPTIONS,OUT,VERDICTS): VERDICTS is a case pattern
# that the last line of the run must match.
signoff_run = mkdir -p $(CI_DIR) && \
    signoff run signoff/$(1).toml $(2) -j $(THREADS) --out $(CI_DIR)/$(3) 2>&1 | tee $(CI_DIR)/$(3).log && \
    verdict=$$(tail -n 1 $(CI_DIR)/$(3).log) && \
    case "$$verdict" in \
        $(4)) ;; \
        *) echo "$(3): the verdict is not accepted here: $$verdict" >&2; exit 1 ;; \
    esac

.PHONY: ci $(addprefix ci-,$(CI_STEPS))
ci:
	@passed=0; failed=0; skipped=""; \
	for step in $(CI_STEPS); do \
	    if [ $$failed -ne 0 ]; then \
	        skipped="$$skipped $$step"; \
	        continue; \
	    fi; \
	    start=$$(date +%s); \
	    if $(MAKE) --no-print-directory ci-$$step; then \
	        passed=$$((passed + 1)); \
	        echo "ci: $$step passed in $$(( $$(date +%s) - start )) s"; \
	    else \
	        failed=$$((failed + 1)); \
	        echo "ci: $$step FAILED after $$(( $$(date +%s) - start )) s"; \
	    fi; \
	done; \
	if [ -n "$$skipped" ]; then \
	    echo "ci: not run after the failure:$$skipped"; \
	fi; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

ci-slice-gpl:     hrs_slice-gpl
ci-slice-targets: hrs_slice-targets
ci-slice-equiv:   hrs_slice-equiv
ci-faults:        check-faults
ci-physical-faults: check-physical-faults check-verdict-faults
ci-bench-sim:      bench-sim

ci-slice-early: $(SLICE_GPL_DEF)
	$(call signoff_run,hrs_slice,--early $<,hrs_slice-early,"SIGNOFF PARTIAL "*)

# The top's configuration takes the slice by its placed views.
ci-top-early: $(TOP_NETLIST) $(addprefix $(SLICE_VIEWS)/,hrs_slice.lef hrs_slice_slow.lib hrs_slice_fast.lib hrs_slice_typical.lib)
	$(call signoff_run,hrs_top,--early $<,hrs_top-early,"SIGNOFF PARTIAL "*)

ci-slice-function:
	$(call signoff_run,hrs_slice,--only $(FUNCTION_CHECKS),hrs_slice-function,"SIGNOFF PARTIAL "*|"SIGNOFF OPEN "*)

ci-top-function:
	$(call signoff_run,hrs_top,--only $(FUNCTION_CHECKS),hrs_top-function,"SIGNOFF PARTIAL "*|"SIGNOFF OPEN "*)

.PHONY: clean-hrs_slice
clean-hrs_slice:
	rm -rf $(SLICE_DIR)

# ----------------------------------------------------------------------------
# Release
# ----------------------------------------------------------------------------
# Every level to GDS, then its whole sign-off run, slice first. The top
# stops at placement until its clock tree and routing stages exist.
.PHONY: signoff signoff-steps hrs_slice-signoff hrs_top-signoff signoff-verdicts

# make signoff builds both levels to GDS and runs the sign-off command on
# each, the slice first since the top's level check reads its run, then the
# project's own scripts. The recipe shell stops at the first failing
# command, so each step's status is caught and the next step runs, and -k
# lets a step finish its other targets (the slice's physical report must not
# stop the top's). Each step's exit status goes to steps.txt, and the last
# step fails the target if any step failed or left no status.
SIGNOFF_DIR   := $(BUILD)/signoff
SIGNOFF_STEPS := ir-spread physical scan-checks flat-timing clock-figures

signoff: hrs_slice-signoff hrs_top-signoff
	$(MAKE) --no-print-directory signoff-steps
	$(MAKE) --no-print-directory signoff-verdicts

signoff-steps:
	mkdir -p $(SIGNOFF_DIR)
	rm -f $(SIGNOFF_DIR)/steps.txt
	@for step in $(SIGNOFF_STEPS); do \
	    code=0; \
	    $(MAKE) --no-print-directory -k $$step || code=$$?; \
	    echo "$$step $$code" >> $(SIGNOFF_DIR)/steps.txt; \
	done

# SIGNOFF_FLAGS passes --record or --release to both levels' runs.
SIGNOFF_FLAGS ?=

hrs_slice-signoff hrs_top-signoff: %-signoff: %-handoff
	mkdir -p $(SIGNOFF_DIR)
	signoff run signoff/$*.toml -j $(THREADS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_DIR)/$* 2>&1 | tee $(SIGNOFF_DIR)/$*.log \
	    || true

hrs_top-signoff: | hrs_slice-signoff

# Each sign-off run must end OPEN or PASS, each physical report must pass,
# and each step of SIGNOFF_STEPS must have exited 0. The fault cases give it
# a folder of their own (VERDICT_DIR) and report paths.
VERDICT_DIR      ?= $(SIGNOFF_DIR)
VERDICT_PHYSICAL ?= $(BUILD)/hrs_slice/physical.rpt $(BUILD)/hrs_top/physical.rpt

signoff-verdicts:
	@status=0; \
	for level in hrs_slice hrs_top; do \
	    verdict=$$(tail -n 1 $(VERDICT_DIR)/$$level.log 2>/dev/null); \
	    echo "$$level: $${verdict:-no sign-off run}"; \
	    case "$$verdict" in "SIGNOFF PASS "*|"SIGNOFF OPEN "*) ;; *) status=1 ;; esac; \
	done; \
	for report in $(VERDICT_PHYSICAL); do \
	    echo "$$report: $$(tail -n 1 $$report 2>/dev/null)"; \
	    grep -q '^PHYSICAL PASS' $$report 2>/dev/null || status=1; \
	done; \
	for step in $(SIGNOFF_STEPS); do \
	    code=$$(awk -v step=$$step '$$1 == step { print $$2 }' $(VERDICT_DIR)/steps.txt 2>/dev/null | tail -n 1); \
	    case "$$code" in \
	        0) echo "$$step: passed" ;; \
	        "") echo "$$step: FAILED, no exit status"; status=1 ;; \
	        *) echo "$$step: FAILED, exit status $$code"; status=1 ;; \
	    esac; \
	done; \
	if [ $$status -ne 0 ]; then echo "signoff: FAILED"; else echo "signoff: passed"; fi; \
	exit $$status

# Verdicts of a finished run with every step passed, then with one failing
# step and with one step missing, each of which must fail.
VERDICT_CASES := tests/cases/verdicts

.PHONY: check-verdict-faults
check-verdict-faults:
	mkdir -p $(FAULTS_DIR)
	@$(MAKE) --no-print-directory signoff-verdicts VERDICT_DIR=$(VERDICT_CASES)/passed \
	    VERDICT_PHYSICAL="$(VERDICT_CASES)/physical_pass.rpt" > $(FAULTS_DIR)/verdicts_passed.log 2>&1 || { \
	    echo "check-verdict-faults: the passing run failed, see $(FAULTS_DIR)/verdicts_passed.log" >&2; exit 1; }
	@$(call expect_failure,verdicts_step_failed,flat-timing: FAILED.*exit status 2, \
	    $(MAKE) --no-print-directory signoff-verdicts VERDICT_DIR=$(VERDICT_CASES)/step_failed \
	        VERDICT_PHYSICAL="$(VERDICT_CASES)/physical_pass.rpt")
	@$(call expect_failure,verdicts_step_missing,clock-figures: FAILED.*no exit status, \
	    $(MAKE) --no-print-directory signoff-verdicts VERDICT_DIR=$(VERDICT_CASES)/step_missing \
	        VERDICT_PHYSICAL="$(VERDICT_CASES)/physical_pass.rpt")
	@rm -rf $(FAULTS_DIR)/steps
	@$(MAKE) --no-print-directory signoff-steps SIGNOFF_DIR=$(FAULTS_DIR)/steps \
	    SIGNOFF_STEPS="step-case-pair step-case-pass" > $(FAULTS_DIR)/steps.log 2>&1 || { \
	    echo "check-verdict-faults: the step loop stopped, see $(FAULTS_DIR)/steps.log" >&2; exit 1; }
	@printf 'step-case-pair 2\nstep-case-pass 0\n' | cmp -s - $(FAULTS_DIR)/steps/steps.txt || { \
	    echo "check-verdict-faults: a failing step kept the next from running or lost its status:" >&2; \
	    cat $(FAULTS_DIR)/steps/steps.txt >&2; exit 1; }
	@[ -f $(FAULTS_DIR)/steps/second_target ] || { \
	    echo "check-verdict-faults: a step's failing target kept its second target from running" >&2; exit 1; }
	@echo "check-verdict-faults: a failing step is recorded (make's status 2), its other target and the next step run"

# Steps for the loop's own case: a step of two targets whose first fails,
# as physical is when the slice's report misses, and a passing step.
.PHONY: step-case-pair step-case-fail step-case-second step-case-pass
step-case-pair: step-case-fail step-case-second
step-case-fail:
	@exit 3
step-case-second:
	@touch $(FAULTS_DIR)/steps/second_target
step-case-pass:
	@true
