# ============================================================================
# config.mk : layout settings of the port slice
# ============================================================================
HRS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

export DESIGN_NAME     = hrs_slice
export DESIGN_NICKNAME = hrs_slice
export PLATFORM        = asap7
export FLOW_VARIANT    = base

# ----------------------------------------------------------------------------
# Netlist and constraints
# ----------------------------------------------------------------------------
export VERILOG_FILES = $(HRS_ROOT)/rtl/slice/hrs_slice.sv
export SDC_FILE      = $(HRS_ROOT)/constraints/hrs_slice_flow.sdc

# ----------------------------------------------------------------------------
# Libraries and corners
# ----------------------------------------------------------------------------
SRAM_NAMES = fakeram7_64x256 fakeram_256x64 fakeregfile_128x64

export ASAP7_USE_VT    = RVT LVT SLVT
export CORNER          = WC
export ADDITIONAL_LEFS = $(foreach name,$(SRAM_NAMES),$(PLATFORM_DIR)/lef/$(name).lef)
export ADDITIONAL_LIBS = $(foreach name,$(SRAM_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(name).lib)
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Typical libraries serve only the typical timing view that the top reads.
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export GDS_ALLOW_EMPTY = fake.*

# DFFHQx4 has no scan equivalent, and the platform's own list would bar the scan
# flops that replace every register after floorplan.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* ICG*

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# Outline at 1.6:1 with the long edge on the spine, sized at RTL freeze from
# the synthesized area of cells and macros at 54% utilization and snapped to
# the rows. It is given here as laid out, so that another netlist keeps the
# outline, the macro places and the pin order that the top is built on.
export DIE_AREA  = 0 0 175.131 109.862
export CORE_AREA = 0.54 0.54 174.582 109.080

export FOOTPRINT_TCL       = $(HRS_ROOT)/flow/hrs_slice/pins.tcl
export POST_FLOORPLAN_TCL  = $(HRS_ROOT)/flow/hrs_slice/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(HRS_ROOT)/flow/hrs_slice/macros.tcl
export TAPCELL_TCL         = $(HRS_ROOT)/flow/hrs_slice/tapcell.tcl
export PDN_TCL             = $(HRS_ROOT)/flow/hrs_slice/pdn.tcl
export POST_PDN_TCL        = $(HRS_ROOT)/flow/hrs_slice/write_floorplan_def.tcl

# The macro placer's keep-out matches the 1 um row cut of the tap step.
export MACRO_PLACE_HALO    = 1 1

export MIN_ROUTING_LAYER   = M2
export MAX_ROUTING_LAYER   = M6
export IO_PLACER_V         = M5

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
export PLACE_DENSITY          = 0.60
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export TNS_END_PERCENT        = 100
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(HRS_ROOT)/flow/hrs_slice/scan_stitch.tcl
export POST_RESIZE_TCL        = $(HRS_ROOT)/flow/hrs_slice/place_repair.tcl
export POST_DETAIL_PLACE_TCL  = $(HRS_ROOT)/flow/hrs_slice/write_place_def.tcl

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# Port delays count from the mean register arrival with no credit for a
# shared clock path, so the 5% derate falls on the whole insertion delay.
# SLVT buffers keep that delay short. Weak buffers in the tree made some
# branches late at SS and early at FF against the mean, which the lock-up
# latches of scan_out could not absorb, so the tree uses BUFx10 and up.
CTS_BUFFERS = BUFx10_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL

# Repair waits for cts_repair.tcl, which reads the SDC again so that the
# port delays follow the built tree.
export CTS_ARGS               = -max_skew 30 -max_sink_slew 50 -buf_list {$(CTS_BUFFERS)} \
                                -root_buf BUFx24_ASAP7_75t_SL
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(HRS_ROOT)/flow/hrs_slice/cts_prepare.tcl
export POST_CTS_TCL           = $(HRS_ROOT)/flow/hrs_slice/cts_repair.tcl
export TREE_SDC_FILE          = $(WORK_HOME)/tree.sdc
export SETUP_SLACK_MARGIN     = 10
export HOLD_SLACK_MARGIN      = 5

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
export PRE_GLOBAL_ROUTE_TCL   = $(HRS_ROOT)/flow/hrs_slice/grt_constraints.tcl
export POST_DETAIL_ROUTE_TCL  = $(HRS_ROOT)/tools/hooks/route_repair.tcl
export POST_ROUTED_REPAIR_TCL = $(HRS_ROOT)/flow/hrs_slice/output_flavor.tcl
export ROUTED_HOLD_MARGIN     = 3
export ROUTED_SETUP_MARGIN    = 6
export OUTPUT_HOLD_TARGET     = 36
# The router's timing read scan_out hold at FF up to 13 ps above sign-off
# on the first slice of release 1.2, so scan_out aims that much higher.
export SCAN_OUT_HOLD_TARGET   = 16
