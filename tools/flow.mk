# ============================================================================
# flow.mk : tool commands of the layout flow
# ============================================================================
# Synthesis is gatesyn, layout is the stock flow driven by laypnr. A stage
# is redone when the content of its sources changes, or when the stage
# before it was redone.

SHELL       := bash
.SHELLFLAGS := -eo pipefail -c

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
GATESYN   ?= gatesyn
LAYPNR    ?= /usr/local/bin/laypnr
THREADS   := 8

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------
# $(call content_stamp,STAMP,FILES) names a file that holds the hash of the
# names and contents of FILES. It is rewritten, while make reads this file,
# only when that hash changes, so a fresh checkout or a touched file redoes
# no stage. Stage results in build/ keep ordinary dates.
content_stamp = $(shell mkdir -p $(dir $(1)) && \
    hash=$$(for file in $(sort $(2)); do echo "$$file"; cat "$$file" 2>/dev/null || echo missing; done | sha256sum) && \
    { [ "$$hash" = "$$(cat $(1) 2>/dev/null)" ] || echo "$$hash" > $(1); } && echo $(1))

# ----------------------------------------------------------------------------
# Port slice
# ----------------------------------------------------------------------------
SLICE_DIR     := $(BUILD)/hrs_slice
SLICE_NETLIST := $(SLICE_DIR)/synth/hrs_slice.v
SLICE_RESULTS := $(SLICE_DIR)/results/asap7/hrs_slice/base
SLICE_REPORTS := $(SLICE_DIR)/reports/asap7/hrs_slice/base
SLICE_RTL     := rtl/hrs_pkg.sv $(wildcard rtl/lib/*.sv) $(wildcard rtl/slice/*.sv)
SLICE_SDC     := constraints/hrs_slice_flow.sdc constraints/hrs_slice_common.sdc constraints/hrs_slice_boundary.sdc
SLICE_CONFIG  := flow/hrs_slice/config.mk

SLICE_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(CURDIR)/$(SLICE_CONFIG) WORK_HOME=$(abspath $(SLICE_DIR)) \
    OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(THREADS)

SLICE_FLOORPLAN_HOOKS := $(addprefix flow/hrs_slice/,pins.tcl scan_swap.tcl macros.tcl \
    tapcell.tcl pdn.tcl write_floorplan_def.tcl)
SLICE_PLACE_HOOKS := $(addprefix flow/hrs_slice/,place_repair.tcl output_drivers.tcl write_place_def.tcl)

# Sources of each stage
SLICE_STAMPS          := $(SLICE_DIR)/stamps
SLICE_SYNTH_STAMP     := $(call content_stamp,$(SLICE_STAMPS)/synth,$(SLICE_RTL) $(SLICE_SDC) tools/synth.tcl)
SLICE_DATABASE_STAMP  := $(call content_stamp,$(SLICE_STAMPS)/database,$(SLICE_SDC) $(SLICE_CONFIG))
SLICE_FLOORPLAN_STAMP := $(call content_stamp,$(SLICE_STAMPS)/floorplan,$(SLICE_CONFIG) $(SLICE_FLOORPLAN_HOOKS))
SLICE_GPL_STAMP       := $(call content_stamp,$(SLICE_STAMPS)/gpl,$(SLICE_CONFIG))
SLICE_PLACE_STAMP     := $(call content_stamp,$(SLICE_STAMPS)/place,$(SLICE_CONFIG) $(SLICE_PLACE_HOOKS))

$(SLICE_NETLIST): $(SLICE_SYNTH_STAMP)
	mkdir -p $(@D)
	$(GATESYN) tools/synth.tcl hrs_slice $(@D) 2>&1 | tee $(@D)/synth.log

# The stock flow takes the netlist as its own synthesis result. Each stage
# reads an SDC that sources the committed one, because the copies that
# laypnr writes between stages lose the derates.
SLICE_SDC_STUB = echo "source $(CURDIR)/constraints/hrs_slice_flow.sdc" >

$(SLICE_RESULTS)/1_synth.odb: $(SLICE_NETLIST) $(SLICE_DATABASE_STAMP)
	mkdir -p $(@D)
	cp $(SLICE_NETLIST) $(@D)/1_2_yosys.v
	$(SLICE_SDC_STUB) $(@D)/1_2_yosys.sdc
	$(SLICE_FLOW) do-1_synth
	$(SLICE_SDC_STUB) $(@D)/1_synth.sdc

$(SLICE_RESULTS)/2_floorplan.odb: $(SLICE_RESULTS)/1_synth.odb $(SLICE_FLOORPLAN_STAMP)
	$(SLICE_FLOW) do-floorplan
	$(SLICE_SDC_STUB) $(@D)/2_floorplan.sdc

$(SLICE_RESULTS)/3_3_place_gp.odb: $(SLICE_RESULTS)/2_floorplan.odb $(SLICE_GPL_STAMP)
	$(SLICE_FLOW) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(SLICE_RESULTS)/3_place.odb: $(SLICE_RESULTS)/3_3_place_gp.odb $(SLICE_PLACE_STAMP)
	$(SLICE_FLOW) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

# ----------------------------------------------------------------------------
# Global placement views and checks
# ----------------------------------------------------------------------------
SLICE_GPL_ODB     := $(SLICE_RESULTS)/3_3_place_gp.odb
SLICE_GPL_DEF     := $(SLICE_RESULTS)/3_3_place_gp.def
SLICE_GPL_NETLIST := $(SLICE_RESULTS)/3_3_place_gp.v
SLICE_GPL_CHECKS  := $(SLICE_REPORTS)/3_3_place_checks.rpt
SLICE_GPL_TARGETS := $(SLICE_REPORTS)/3_3_floorplan_targets.rpt
SLICE_CHECK_SDC   := constraints/hrs_slice_func.sdc constraints/hrs_slice_common.sdc constraints/hrs_slice_boundary.sdc

EXPORT_STAMP        := $(call content_stamp,$(SLICE_STAMPS)/export,scripts/export_stage.tcl)
SLICE_CHECKS_STAMP  := $(call content_stamp,$(SLICE_STAMPS)/place_checks,flow/common/place_checks.tcl $(SLICE_CHECK_SDC))
SLICE_TARGETS_STAMP := $(call content_stamp,$(SLICE_STAMPS)/targets,scripts/check_floorplan.py $(SLICE_CONFIG))

# export_stage.tcl: $(call export_stage,FLOW,RESULTS,STAGE,DEF,NETLIST,DROPPED_PORTS)
export_stage = $(1) run RUN_SCRIPT=$(CURDIR)/scripts/export_stage.tcl RUN_LOG_NAME_STEM=$(3)_export$(if $(6),_$(subst *,,$(6))) \
    EXPORT_ODB=$(abspath $(2)/$(3).odb) EXPORT_DEF=$(if $(4),$(abspath $(4))) \
    EXPORT_NETLIST=$(if $(5),$(abspath $(5))) EXPORT_DROP_PORTS='$(6)'

$(SLICE_GPL_DEF) $(SLICE_GPL_NETLIST) &: $(SLICE_GPL_ODB) $(EXPORT_STAMP)
	$(call export_stage,$(SLICE_FLOW),$(SLICE_RESULTS),3_3_place_gp,$(SLICE_GPL_DEF),$(SLICE_GPL_NETLIST))

# place_checks.tcl: $(call place_checks,FLOW,ODB,SDC,REPORT,LOG_STEM)
place_checks = $(1) run RUN_SCRIPT=$(CURDIR)/flow/common/place_checks.tcl RUN_LOG_NAME_STEM=$(5) \
    CHECK_ODB=$(abspath $(2)) CHECK_SDC=$(abspath $(3)) CHECK_REPORT=$(abspath $(4))

# A database edit for a fault case: $(call edit_database,FLOW,SCRIPT,IN,OUT)
edit_database = $(1) run RUN_SCRIPT=$(CURDIR)/$(2) RUN_LOG_NAME_STEM=fault_$(basename $(notdir $(2))) \
    FAULT_IN=$(abspath $(3)) FAULT_OUT=$(abspath $(4))

# The report is moved into place only when every check passed, so that a
# failed check is run again by the next make.
$(SLICE_GPL_CHECKS): $(SLICE_GPL_ODB) $(SLICE_CHECKS_STAMP)
	mkdir -p $(@D)
	$(call place_checks,$(SLICE_FLOW),$<,$(firstword $(SLICE_CHECK_SDC)),$@.partial,3_3_place_checks)
	mv $@.partial $@

$(SLICE_GPL_TARGETS): $(SLICE_GPL_DEF) $(SLICE_TARGETS_STAMP)
	mkdir -p $(@D)
	python3 scripts/check_floorplan.py hrs_slice $< $(SLICE_CONFIG) | tee $@.partial
	mv $@.partial $@

# Views for the top, one laypnr session for each corner
SLICE_VIEWS := $(SLICE_DIR)/views

SLICE_VIEWS_STAMP  := $(call content_stamp,$(SLICE_STAMPS)/views,flow/hrs_slice/write_views.tcl)
SLICE_IR_STAMP     := $(call content_stamp,$(SLICE_STAMPS)/ir,flow/hrs_slice/report_ir.tcl)
SLICE_TIMING_STAMP := $(call content_stamp,$(SLICE_STAMPS)/timing,flow/hrs_slice/report_timing.tcl)

$(SLICE_VIEWS)/hrs_slice.lef $(SLICE_VIEWS)/hrs_slice_slow.lib $(SLICE_VIEWS)/hrs_slice_fast.lib \
        $(SLICE_VIEWS)/hrs_slice_typical.lib &: $(SLICE_RESULTS)/3_place.odb $(SLICE_VIEWS_STAMP)
	for corner in slow fast typical; do \
	    $(SLICE_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/hrs_slice/write_views.tcl RUN_LOG_NAME_STEM=views_$$corner \
	        CORNERS=$$corner VIEW_SOURCE=3_place VIEW_DIR=$(abspath $(SLICE_VIEWS)); \
	done

$(SLICE_REPORTS)/3_place_ir.log: $(SLICE_RESULTS)/3_place.odb $(SLICE_IR_STAMP)
	$(SLICE_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/hrs_slice/report_ir.tcl RUN_LOG_NAME_STEM=3_place_ir \
	    | tee $@

$(SLICE_REPORTS)/3_place_timing.rpt: $(SLICE_RESULTS)/3_place.odb $(SLICE_TIMING_STAMP)
	$(SLICE_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/hrs_slice/report_timing.tcl RUN_LOG_NAME_STEM=3_place_timing

# ----------------------------------------------------------------------------
# Slice clock tree, routing and GDS
# ----------------------------------------------------------------------------
# From the tree on, each stage reads an SDC that marks the tree as built, so
# that the port delays count from the mean register clock arrival.
SLICE_FINAL := $(SLICE_DIR)/final

SLICE_SCAN_STAMP  := $(call content_stamp,$(SLICE_STAMPS)/scan,flow/hrs_slice/scan_stitch.tcl)
SLICE_SEN_STAMP   := $(call content_stamp,$(SLICE_STAMPS)/scan_enable,flow/hrs_slice/scan_enable_tree.tcl)
SLICE_CTS_STAMP   := $(call content_stamp,$(SLICE_STAMPS)/cts,$(SLICE_CONFIG) tools/hooks/output_reference.tcl \
    $(addprefix flow/hrs_slice/,cts_prepare.tcl cts_repair.tcl))
SLICE_ROUTE_STAMP := $(call content_stamp,$(SLICE_STAMPS)/route,$(SLICE_CONFIG) flow/hrs_slice/grt_constraints.tcl)
SLICE_DRT_STAMP   := $(call content_stamp,$(SLICE_STAMPS)/detail_route,tools/hooks/route_repair.tcl \
    flow/hrs_slice/output_flavor.tcl)
SLICE_FINAL_STAMP := $(call content_stamp,$(SLICE_STAMPS)/final,$(SLICE_CONFIG))

$(SLICE_RESULTS)/3_3_place_gp.odb: $(SLICE_SCAN_STAMP)
$(SLICE_RESULTS)/3_place.odb: $(SLICE_SEN_STAMP)

# laypnr reads an output delay's reference pin otherwise than sign-off, so
# output_reference.tcl is sourced ahead of the SDC in these stages. The
# repair after the tree reads tree.sdc.
SLICE_TREE_SDC_STUB = printf 'set ::clock_tree_built 1\nsource %s\nsource %s\n' \
    $(CURDIR)/tools/hooks/output_reference.tcl $(CURDIR)/constraints/hrs_slice_flow.sdc >

$(SLICE_RESULTS)/4_cts.odb: $(SLICE_RESULTS)/3_place.odb $(SLICE_CTS_STAMP)
	$(SLICE_TREE_SDC_STUB) $(SLICE_DIR)/tree.sdc
	$(SLICE_FLOW) do-cts
	$(SLICE_TREE_SDC_STUB) $(@D)/4_cts.sdc

$(SLICE_RESULTS)/5_1_grt.odb: $(SLICE_RESULTS)/4_cts.odb $(SLICE_ROUTE_STAMP)
	$(SLICE_FLOW) do-5_1_grt
	$(SLICE_TREE_SDC_STUB) $(@D)/5_1_grt.sdc

$(SLICE_RESULTS)/5_route.odb: $(SLICE_RESULTS)/5_1_grt.odb $(SLICE_DRT_STAMP)
	$(SLICE_FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

$(SLICE_RESULTS)/6_final.odb $(SLICE_RESULTS)/6_final.def &: $(SLICE_RESULTS)/5_route.odb $(SLICE_FINAL_STAMP)
	$(SLICE_FLOW) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report

$(SLICE_RESULTS)/6_final.gds: $(SLICE_RESULTS)/6_final.def
	$(SLICE_FLOW) do-gds

# Sign-off reads the final DEF and GDS from their own folder.
$(SLICE_FINAL)/hrs_slice.def: $(SLICE_RESULTS)/6_final.def
	mkdir -p $(@D)
	cp $< $@

$(SLICE_FINAL)/hrs_slice.gds: $(SLICE_RESULTS)/6_final.gds
	mkdir -p $(@D)
	cp $< $@

# Views of the routed slice, in the same folder as the placed ones, which
# they replace.
$(SLICE_VIEWS)/routed.done: $(SLICE_RESULTS)/6_final.odb $(SLICE_VIEWS_STAMP)
	for corner in slow fast typical; do \
	    $(SLICE_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/hrs_slice/write_views.tcl RUN_LOG_NAME_STEM=views_final_$$corner \
	        CORNERS=$$corner VIEW_SOURCE=6_final VIEW_DIR=$(abspath $(SLICE_VIEWS)); \
	done
	touch $@

# ----------------------------------------------------------------------------
# Top level
# ----------------------------------------------------------------------------
TOP_DIR     := $(BUILD)/hrs_top
TOP_NETLIST := $(TOP_DIR)/synth/hrs_top.v
TOP_RESULTS := $(TOP_DIR)/results/asap7/hrs_top/base
TOP_REPORTS := $(TOP_DIR)/reports/asap7/hrs_top/base
TOP_RTL     := rtl/hrs_pkg.sv $(wildcard rtl/lib/*.sv) rtl/slice/hrs_slice.sv $(wildcard rtl/top/*.sv)
TOP_SDC     := constraints/hrs_top_flow.sdc
TOP_CONFIG  := flow/hrs_top/config.mk
TOP_THREADS := 6

# TOP_VIEWS on the command line points the top at other slice views, such
# as an abstract of the planned outline. It must not be SLICE_VIEWS, which
# would move the slice's own view rule there.
TOP_VIEWS ?= $(SLICE_VIEWS)

TOP_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(CURDIR)/$(TOP_CONFIG) WORK_HOME=$(abspath $(TOP_DIR)) \
    OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(TOP_THREADS) SLICE_VIEWS=$(abspath $(TOP_VIEWS))

TOP_SLICE_VIEWS := $(addprefix $(TOP_VIEWS)/,hrs_slice.lef hrs_slice_slow.lib hrs_slice_fast.lib)

TOP_FLOORPLAN_HOOKS := $(addprefix flow/hrs_top/,floorplan.tcl scan_swap.tcl pdn.tcl power_sources.tcl)
TOP_PLACE_HOOKS     := $(addprefix flow/hrs_top/,scan_stitch.tcl scan_enable_tree.tcl scan_hop_buffers.tcl \
                       pin_buffers.tcl place_repair.tcl place_reports.tcl)

# Sources of each stage
TOP_STAMPS          := $(TOP_DIR)/stamps
TOP_SYNTH_STAMP     := $(call content_stamp,$(TOP_STAMPS)/synth,$(TOP_RTL) $(TOP_SDC) tools/synth.tcl)
TOP_DATABASE_STAMP  := $(call content_stamp,$(TOP_STAMPS)/database,$(TOP_SDC) $(TOP_CONFIG))
TOP_FLOORPLAN_STAMP := $(call content_stamp,$(TOP_STAMPS)/floorplan,$(TOP_CONFIG) $(TOP_FLOORPLAN_HOOKS))
TOP_PLACE_STAMP     := $(call content_stamp,$(TOP_STAMPS)/place,$(TOP_CONFIG) $(TOP_PLACE_HOOKS))

$(TOP_NETLIST): $(TOP_SYNTH_STAMP)
	mkdir -p $(@D)
	$(GATESYN) tools/synth.tcl hrs_top $(@D) 2>&1 | tee $(@D)/synth.log

TOP_SDC_STUB = echo "source $(CURDIR)/$(TOP_SDC)" >

# The routed slice views replace the placed ones in the same folder, so a
# top on the slice's own views waits for them, and they follow the placed
# ones. A top built after the slice's placement alone had a clk pin of
# 1,800 fF in its views and an H-tree tap of 1.1 ns.
ifeq ($(TOP_VIEWS),$(SLICE_VIEWS))
TOP_SLICE_VIEWS += $(SLICE_VIEWS)/routed.done
$(SLICE_VIEWS)/routed.done: | $(SLICE_VIEWS)/hrs_slice_slow.lib
endif

$(TOP_RESULTS)/1_synth.odb: $(TOP_NETLIST) $(TOP_DATABASE_STAMP) $(TOP_SLICE_VIEWS)
	mkdir -p $(@D)
	cp $(TOP_NETLIST) $(@D)/1_2_yosys.v
	$(TOP_SDC_STUB) $(@D)/1_2_yosys.sdc
	$(TOP_FLOW) do-1_synth
	$(TOP_SDC_STUB) $(@D)/1_synth.sdc

$(TOP_RESULTS)/2_floorplan.odb: $(TOP_RESULTS)/1_synth.odb $(TOP_FLOORPLAN_STAMP)
	$(TOP_FLOW) do-floorplan
	$(TOP_SDC_STUB) $(@D)/2_floorplan.sdc

$(TOP_RESULTS)/3_place.odb: $(TOP_RESULTS)/2_floorplan.odb $(TOP_PLACE_STAMP)
	$(TOP_FLOW) do-place

# ----------------------------------------------------------------------------
# Top clock tree, routing and GDS
# ----------------------------------------------------------------------------
TOP_FINAL := $(TOP_DIR)/final

TOP_CTS_STAMP   := $(call content_stamp,$(TOP_STAMPS)/cts,$(TOP_CONFIG) tools/hooks/top_pre_cts.tcl \
    tools/hooks/top_pre_grt.tcl $(addprefix flow/hrs_top/,clock_tree.tcl cts_repair.tcl route_layers.tcl))
TOP_ROUTE_STAMP := $(call content_stamp,$(TOP_STAMPS)/route,$(TOP_CONFIG) tools/hooks/top_pre_grt.tcl \
    flow/hrs_top/route_layers.tcl flow/hrs_top/grt_reroute.tcl)
TOP_DRT_STAMP   := $(call content_stamp,$(TOP_STAMPS)/detail_route,tools/hooks/top_route_repair.tcl \
    flow/hrs_top/route_flavor.tcl)
TOP_FINAL_STAMP := $(call content_stamp,$(TOP_STAMPS)/final,$(TOP_CONFIG) flow/hrs_top/layer_rc.tcl \
    flow/hrs_top/final_flavor.tcl flow/hrs_top/route_flavor.tcl)

TOP_TREE_SDC_STUB = printf 'set ::clock_tree_built 1\nsource %s\n' $(CURDIR)/$(TOP_SDC) >

# The slice's mean register latency, which the top's branch is matched to
SLICE_LATENCY_STAMP := $(call content_stamp,$(SLICE_STAMPS)/latency,flow/hrs_slice/report_latency.tcl)

$(SLICE_VIEWS)/clock_latency.tcl: $(SLICE_RESULTS)/6_final.odb $(SLICE_LATENCY_STAMP)
	mkdir -p $(@D)
	$(SLICE_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/hrs_slice/report_latency.tcl RUN_LOG_NAME_STEM=latency_slow \
	    CORNERS=slow LATENCY_FILE=$(abspath $@)

$(TOP_RESULTS)/4_cts.odb: $(TOP_RESULTS)/3_place.odb $(TOP_CTS_STAMP) $(SLICE_VIEWS)/clock_latency.tcl
	$(TOP_FLOW) do-cts
	$(TOP_TREE_SDC_STUB) $(@D)/4_cts.sdc

$(TOP_RESULTS)/5_1_grt.odb: $(TOP_RESULTS)/4_cts.odb $(TOP_ROUTE_STAMP)
	$(TOP_FLOW) do-5_1_grt
	$(TOP_TREE_SDC_STUB) $(@D)/5_1_grt.sdc

$(TOP_RESULTS)/5_route.odb: $(TOP_RESULTS)/5_1_grt.odb $(TOP_DRT_STAMP)
	$(TOP_FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

$(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.def &: $(TOP_RESULTS)/5_route.odb $(TOP_FINAL_STAMP)
	$(TOP_FLOW) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report

$(TOP_RESULTS)/6_final.gds: $(TOP_RESULTS)/6_final.def $(SLICE_FINAL)/hrs_slice.gds
	$(TOP_FLOW) do-gds

$(TOP_FINAL)/hrs_top.def: $(TOP_RESULTS)/6_final.def
	mkdir -p $(@D)
	cp $< $@

$(TOP_FINAL)/hrs_top.gds: $(TOP_RESULTS)/6_final.gds
	mkdir -p $(@D)
	cp $< $@

# The sign-off configuration's copy of the feed points must match the
# floorplan's.
$(TOP_DIR)/power_sources.checked: $(TOP_RESULTS)/2_floorplan.odb signoff/hrs_top.power.toml
	diff <(grep -v '^#' $(TOP_DIR)/power_sources.toml) <(grep -v '^#' signoff/hrs_top.power.toml)
	touch $@

$(TOP_FINAL)/hrs_top.def: $(TOP_DIR)/power_sources.checked

# Views of the routed top, one laypnr session for each corner
TOP_VIEW_DIR   := $(TOP_DIR)/views
TOP_VIEW_STAMP := $(call content_stamp,$(TOP_STAMPS)/views,flow/hrs_top/write_views.tcl)

$(TOP_VIEW_DIR)/routed.done: $(TOP_RESULTS)/6_final.odb $(TOP_VIEW_STAMP)
	for corner in slow fast typical; do \
	    $(TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/hrs_top/write_views.tcl RUN_LOG_NAME_STEM=views_final_$$corner \
	        CORNERS=$$corner VIEW_SOURCE=6_final VIEW_DIR=$(abspath $(TOP_VIEW_DIR)) \
	        TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES) $(abspath $(TOP_VIEWS))/hrs_slice_typical.lib'; \
	done
	touch $@

# ----------------------------------------------------------------------------
# Installed tools
# ----------------------------------------------------------------------------
.PHONY: check-tools
check-tools:
	@missing=0; \
	for tool in $(GATESYN) $(LAYPNR) $(EQCHECK) $(POPPY) signoff verilator; do \
	    if ! command -v $$tool >/dev/null; then \
	        echo "check-tools: $$tool is not installed on this machine" >&2; \
	        missing=1; \
	    fi; \
	done; \
	if [ ! -f $(FLOW_HOME)/Makefile ] || [ ! -d $(FLOW_HOME)/platforms/asap7 ]; then \
	    echo "check-tools: no OpenROAD-flow-scripts with the asap7 platform in $(FLOW_HOME)" >&2; \
	    missing=1; \
	fi; \
	[ $$missing -eq 0 ]

include tools/equiv.mk
