# ============================================================================
# flow.mk : tool commands of the layout flow
# ============================================================================
# Synthesis is gatesyn, layout is the stock flow driven by laypnr. Stage
# results are ordinary files, so make restarts from the stage that changed.

SHELL       := bash
.SHELLFLAGS := -eo pipefail -c

FLOW_HOME ?= /opt/orfs/flow
GATESYN   ?= gatesyn
LAYPNR    ?= /usr/local/bin/laypnr
THREADS   := 8

# ----------------------------------------------------------------------------
# Port slice
# ----------------------------------------------------------------------------
SLICE_DIR     := $(BUILD)/hrs_slice
SLICE_NETLIST := $(SLICE_DIR)/synth/hrs_slice.v
SLICE_RESULTS := $(SLICE_DIR)/results/asap7/hrs_slice/base
SLICE_REPORTS := $(SLICE_DIR)/reports/asap7/hrs_slice/base
SLICE_RTL     := rtl/hrs_pkg.sv $(wildcard rtl/lib/*.sv) $(wildcard rtl/slice/*.sv)
SLICE_SDC     := constraints/hrs_slice_flow.sdc constraints/hrs_slice_common.sdc
SLICE_CONFIG  := flow/hrs_slice/config.mk

SLICE_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(CURDIR)/$(SLICE_CONFIG) WORK_HOME=$(abspath $(SLICE_DIR)) \
    OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(THREADS)

SLICE_FLOORPLAN_HOOKS := $(addprefix flow/hrs_slice/,pins.tcl scan_swap.tcl macros.tcl \
    tapcell.tcl pdn.tcl write_floorplan_def.tcl)
SLICE_PLACE_HOOKS := $(addprefix flow/hrs_slice/,place_repair.tcl write_place_def.tcl)

$(SLICE_NETLIST): $(SLICE_RTL) $(SLICE_SDC) tools/synth.tcl
	mkdir -p $(@D)
	$(GATESYN) tools/synth.tcl hrs_slice $(@D) 2>&1 | tee $(@D)/synth.log

# The stock flow takes the netlist as its own synthesis result. Each stage
# reads an SDC that sources the committed one, because the copies that
# laypnr writes between stages lose the derates.
SLICE_SDC_STUB = echo "source $(CURDIR)/constraints/hrs_slice_flow.sdc" >

$(SLICE_RESULTS)/1_synth.odb: $(SLICE_NETLIST) $(SLICE_SDC) $(SLICE_CONFIG)
	mkdir -p $(@D)
	cp $(SLICE_NETLIST) $(@D)/1_2_yosys.v
	$(SLICE_SDC_STUB) $(@D)/1_2_yosys.sdc
	$(SLICE_FLOW) do-1_synth
	$(SLICE_SDC_STUB) $(@D)/1_synth.sdc

$(SLICE_RESULTS)/2_floorplan.odb: $(SLICE_RESULTS)/1_synth.odb $(SLICE_CONFIG) $(SLICE_FLOORPLAN_HOOKS)
	$(SLICE_FLOW) do-floorplan
	$(SLICE_SDC_STUB) $(@D)/2_floorplan.sdc

$(SLICE_RESULTS)/3_place.odb: $(SLICE_RESULTS)/2_floorplan.odb $(SLICE_CONFIG) $(SLICE_PLACE_HOOKS)
	$(SLICE_FLOW) do-place

# Views for the top, one laypnr session for each corner
SLICE_VIEWS := $(SLICE_DIR)/views

$(SLICE_VIEWS)/hrs_slice.lef $(SLICE_VIEWS)/hrs_slice_slow.lib $(SLICE_VIEWS)/hrs_slice_fast.lib &: \
        $(SLICE_RESULTS)/3_place.odb flow/hrs_slice/write_views.tcl
	for corner in slow fast; do \
	    $(SLICE_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/hrs_slice/write_views.tcl RUN_LOG_NAME_STEM=views_$$corner \
	        CORNERS=$$corner VIEW_SOURCE=3_place VIEW_DIR=$(abspath $(SLICE_VIEWS)); \
	done

$(SLICE_REPORTS)/3_place_ir.log: $(SLICE_RESULTS)/3_place.odb flow/hrs_slice/report_ir.tcl
	$(SLICE_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/hrs_slice/report_ir.tcl RUN_LOG_NAME_STEM=3_place_ir \
	    | tee $@

$(SLICE_REPORTS)/3_place_timing.rpt: $(SLICE_RESULTS)/3_place.odb flow/hrs_slice/report_timing.tcl
	$(SLICE_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/hrs_slice/report_timing.tcl RUN_LOG_NAME_STEM=3_place_timing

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
TOP_THREADS := 4

# TOP_VIEWS on the command line points the top at other slice views, such
# as an abstract of the planned outline. It must not be SLICE_VIEWS, which
# would move the slice's own view rule there.
TOP_VIEWS ?= $(SLICE_VIEWS)

TOP_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(CURDIR)/$(TOP_CONFIG) WORK_HOME=$(abspath $(TOP_DIR)) \
    OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(TOP_THREADS) SLICE_VIEWS=$(abspath $(TOP_VIEWS))

TOP_SLICE_VIEWS := $(addprefix $(TOP_VIEWS)/,hrs_slice.lef hrs_slice_slow.lib hrs_slice_fast.lib)

TOP_FLOORPLAN_HOOKS := $(addprefix flow/hrs_top/,floorplan.tcl pdn.tcl power_sources.tcl)
TOP_PLACE_HOOKS     := $(addprefix flow/hrs_top/,place_repair.tcl place_reports.tcl)

$(TOP_NETLIST): $(TOP_RTL) $(TOP_SDC) tools/synth.tcl
	mkdir -p $(@D)
	$(GATESYN) tools/synth.tcl hrs_top $(@D) 2>&1 | tee $(@D)/synth.log

TOP_SDC_STUB = echo "source $(CURDIR)/$(TOP_SDC)" >

$(TOP_RESULTS)/1_synth.odb: $(TOP_NETLIST) $(TOP_SDC) $(TOP_CONFIG) $(TOP_SLICE_VIEWS)
	mkdir -p $(@D)
	cp $(TOP_NETLIST) $(@D)/1_2_yosys.v
	$(TOP_SDC_STUB) $(@D)/1_2_yosys.sdc
	$(TOP_FLOW) do-1_synth
	$(TOP_SDC_STUB) $(@D)/1_synth.sdc

$(TOP_RESULTS)/2_floorplan.odb: $(TOP_RESULTS)/1_synth.odb $(TOP_CONFIG) $(TOP_FLOORPLAN_HOOKS)
	$(TOP_FLOW) do-floorplan
	$(TOP_SDC_STUB) $(@D)/2_floorplan.sdc

$(TOP_RESULTS)/3_place.odb: $(TOP_RESULTS)/2_floorplan.odb $(TOP_CONFIG) $(TOP_PLACE_HOOKS)
	$(TOP_FLOW) do-place
