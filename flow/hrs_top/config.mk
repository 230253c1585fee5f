# ============================================================================
# config.mk : layout settings of the top level
# ============================================================================
HRS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

export DESIGN_NAME     = hrs_top
export DESIGN_NICKNAME = hrs_top
export PLATFORM        = asap7
export FLOW_VARIANT    = base

# ----------------------------------------------------------------------------
# Netlist and constraints
# ----------------------------------------------------------------------------
export VERILOG_FILES       = $(HRS_ROOT)/rtl/top/hrs_top.sv
export SYNTH_NETLIST_FILES = $(HRS_ROOT)/build/hrs_top/synth/hrs_top.v
export SDC_FILE            = $(HRS_ROOT)/constraints/hrs_top_flow.sdc

# ----------------------------------------------------------------------------
# Libraries and corners
# ----------------------------------------------------------------------------
# The slice's views come from its own layout. SLICE_VIEWS may point at an
# abstract made from the planned outline while no placed slice exists.
SLICE_VIEWS ?= $(HRS_ROOT)/build/hrs_slice/views

# Super-low Vt is loaded for the Vt swap on the routed top alone
# (route_flavor.tcl); every other repair keeps it out through
# DONT_USE_CELLS.
export ASAP7_USE_VT    = RVT LVT SLVT
export CORNER          = WC
export ADDITIONAL_LEFS = $(SLICE_VIEWS)/hrs_slice.lef
export ADDITIONAL_LIBS = $(SLICE_VIEWS)/hrs_slice_slow.lib
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(SLICE_VIEWS)/hrs_slice_slow.lib
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(SLICE_VIEWS)/hrs_slice_fast.lib
export GDS_ALLOW_EMPTY = fake.*

# The slice's routed layout is merged into the top's GDS.
SLICE_GDS ?= $(HRS_ROOT)/build/hrs_slice/final/hrs_slice.gds
export ADDITIONAL_GDS = $(SLICE_GDS)

override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* ICG* *_ASAP7_75t_SL

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# Two rows of four slices about a 140 um spine, 10 um channels between the
# columns and 5 um at the die edge. The die follows the slice outline.
SLICE_SIZE := $(shell awk '/^ *SIZE / {print $$2, $$4; exit}' $(SLICE_VIEWS)/hrs_slice.lef 2>/dev/null)
export SLICE_WIDTH   = $(word 1,$(SLICE_SIZE))
export SLICE_HEIGHT  = $(word 2,$(SLICE_SIZE))
export SPINE_HEIGHT  = 140
export DIE_AREA  = $(shell awk -v w=$(SLICE_WIDTH) -v h=$(SLICE_HEIGHT) 'BEGIN {printf "0 0 %.3f %.3f", 4*w + 40, 2*h + 150}')
export CORE_AREA = $(shell awk -v w=$(SLICE_WIDTH) -v h=$(SLICE_HEIGHT) 'BEGIN {printf "2.16 2.16 %.3f %.3f", 4*w + 40 - 2.16, 2*h + 150 - 2.16}')

export FOOTPRINT_TCL     = $(HRS_ROOT)/flow/hrs_top/floorplan.tcl
export POST_FLOORPLAN_TCL = $(HRS_ROOT)/flow/hrs_top/scan_swap.tcl
export MACRO_PLACE_HALO  = 1 1
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1

export PDN_TCL           = $(HRS_ROOT)/flow/hrs_top/pdn.tcl
export POST_PDN_TCL      = $(HRS_ROOT)/flow/hrs_top/power_sources.tcl
export TOP_POWER_SOURCES = $(HRS_ROOT)/build/hrs_top/power_sources.toml

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export SIGNAL_ROUTING_LAYERS = $(MIN_ROUTING_LAYER)-$(MAX_ROUTING_LAYER)

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
export PLACE_DENSITY          = 0.55
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export TNS_END_PERCENT        = 100
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(HRS_ROOT)/flow/hrs_top/scan_stitch.tcl
export POST_RESIZE_TCL        = $(HRS_ROOT)/flow/hrs_top/place_repair.tcl
export POST_DETAIL_PLACE_TCL  = $(HRS_ROOT)/flow/hrs_top/place_reports.tcl

# A buffer at each slice signal pin but clk, within the boundary model's
# reach (pin_buffers.tcl, pin_buffer_check.tcl)
export PIN_BUFFER_REACH       = 12
export HOP_BUFFER_REACH       = 4
export PIN_BUFFERS_PER_SLICE  = 1485

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# clock_tree.tcl builds the H-tree to the slice taps and hangs the top's
# registers on a branch net, which the tree builder builds out with the
# APB clock. cts_repair.tcl then delays the branch to the slices' mean
# register latency from the slice's latency report.
CTS_BUFFERS = BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L \
              BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L

export CTS_ARGS               = -clk_nets {clk_branch_root_out apb_pclk} -max_skew 30 -max_sink_slew 50 \
                                -buf_list {$(CTS_BUFFERS)} -root_buf BUFx24_ASAP7_75t_L -apply_ndr none
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(HRS_ROOT)/tools/hooks/top_pre_cts.tcl
export CLOCK_TREE_TCL         = $(HRS_ROOT)/flow/hrs_top/clock_tree.tcl
export POST_CTS_TCL           = $(HRS_ROOT)/flow/hrs_top/cts_repair.tcl
export TREE_SDC_FILE          = $(HRS_ROOT)/constraints/hrs_top_flow.sdc
export TREE_ROUTE_TCL         = $(HRS_ROOT)/tools/hooks/top_pre_grt.tcl
export SLICE_LATENCY_FILE     = $(SLICE_VIEWS)/clock_latency.tcl
# Routed, the top's registers came 15 to 17 ps later against the slices'
# than the tree step's global-route estimate (R30: 7.4 ps early there,
# 14.0 ps late flat; R31: 1.3 ps early, 16.0 ps late).
export BRANCH_ROUTE_OFFSET    = 16
export SETUP_SLACK_MARGIN     = 10
export HOLD_SLACK_MARGIN      = 5

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
export PRE_GLOBAL_ROUTE_TCL   = $(HRS_ROOT)/tools/hooks/top_pre_grt.tcl
export ROUTE_LAYERS_TCL       = $(HRS_ROOT)/flow/hrs_top/route_layers.tcl
export POST_GLOBAL_ROUTE_TCL  = $(HRS_ROOT)/flow/hrs_top/grt_reroute.tcl
export POST_DETAIL_ROUTE_TCL  = $(HRS_ROOT)/tools/hooks/top_route_repair.tcl
export POST_ROUTED_REPAIR_TCL = $(HRS_ROOT)/flow/hrs_top/route_flavor.tcl
export ROUTED_HOLD_MARGIN     = 3
export ROUTED_SETUP_MARGIN    = 5

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
export PRE_FINAL_REPORT_TCL = $(HRS_ROOT)/flow/hrs_top/final_flavor.tcl
