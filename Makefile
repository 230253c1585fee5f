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

$(foreach stage,$(LATER),hrs_slice-$(stage)):
	@echo "$@: this stage has no script yet" >&2
	@exit 1

# ----------------------------------------------------------------------------
# All levels
# ----------------------------------------------------------------------------
synth:     hrs_slice-synth
floorplan: hrs_slice-floorplan
place:     hrs_slice-place
cts:       hrs_slice-cts
route:     hrs_slice-route
final:     hrs_slice-final

.PHONY: clean-hrs_slice
clean-hrs_slice:
	rm -rf $(SLICE_DIR)
