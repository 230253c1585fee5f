# ============================================================================
# rules.mk : build targets of the top level
# ============================================================================
# The top takes the slice as a hardened block, by the views that
# tools/flow.mk names. Its floorplan and placement wait for those views.

.PHONY: hrs_top-synth hrs_top-floorplan hrs_top-place clean-hrs_top
.PHONY: hrs_top-cts hrs_top-route hrs_top-final

hrs_top-synth:     $(TOP_NETLIST)
hrs_top-floorplan: $(TOP_RESULTS)/2_floorplan.odb
hrs_top-place:     $(TOP_RESULTS)/3_place.odb

hrs_top-cts hrs_top-route hrs_top-final:
	@echo "$@: this stage has no script yet" >&2
	@exit 1

synth: hrs_top-synth

clean-hrs_top:
	rm -rf $(TOP_DIR)
