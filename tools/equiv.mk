# ============================================================================
# equiv.mk : eqcheck of the placed slice netlist
# ============================================================================
EQCHECK      ?= eqcheck
EQUIV_WALL_S := 1200

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# Every threshold voltage that the flow may use, at the slow corner, with
# the memories last.
EQUIV_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQUIV_LIBS    := $(foreach vt,RVT LVT SLVT,$(foreach group,AO INVBUF OA SEQ SIMPLE, \
                     $(wildcard $(EQUIV_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*))) \
                 $(addprefix $(EQUIV_LIB_DIR)/,fakeram7_64x256.lib fakeram_256x64.lib fakeregfile_128x64.lib)
comma          := ,
EQUIV_LIB_LIST := [$(subst ' ','$(comma) ',$(patsubst %,'%',$(strip $(EQUIV_LIBS))))]

# ----------------------------------------------------------------------------
# Port slice
# ----------------------------------------------------------------------------
SLICE_EQUIV_DIR    := $(SLICE_DIR)/equiv
SLICE_EQUIV_REPORT := $(SLICE_EQUIV_DIR)/proved.json
SLICE_EQUIV_STAMP  := $(call content_stamp,$(SLICE_STAMPS)/equiv,$(SLICE_RTL) tools/equiv.mk tools/eqcheck_slice.yaml)

# The reference has no scan outputs, and the netlist copy loses them too.
# eqcheck refuses a path through a symbolic link and inputs in its working
# folder, so it runs in the folder's real path with the inputs in in/.
$(SLICE_EQUIV_REPORT): $(SLICE_GPL_ODB) $(SLICE_EQUIV_STAMP) $(EXPORT_STAMP)
	rm -rf $(SLICE_EQUIV_DIR)
	mkdir -p $(SLICE_EQUIV_DIR)/in
	$(GATESYN) ref --top hrs_slice $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port scan_out \
	    --findings $(SLICE_EQUIV_DIR)/in/ref.findings -o $(SLICE_EQUIV_DIR)/in/ref.v $(SLICE_RTL) \
	    2>&1 | tee $(SLICE_EQUIV_DIR)/ref.log
	$(call export_stage,$(SLICE_FLOW),$(SLICE_RESULTS),3_3_place_gp,,$(SLICE_EQUIV_DIR)/in/net.v,scan_out*)
	sed -e "s|@LIBERTY_FILES@|$(EQUIV_LIB_LIST)|" -e "s|@THREADS@|$(THREADS)|" \
	    -e "s|@WALL_S@|$(EQUIV_WALL_S)|" tools/eqcheck_slice.yaml > $(SLICE_EQUIV_DIR)/job.yaml
	cd "$$(realpath $(SLICE_EQUIV_DIR))" && \
	    timeout $$(( $(EQUIV_WALL_S) + 120 )) $(EQCHECK) --config job.yaml || { \
	        status=$$?; \
	        echo "equivalence: eqcheck exit $$status (1 not equivalent, 2 no answer, 3 to 5 refused or not run, 124 past the wall budget)" >&2; \
	        exit 1; \
	    }
	cp $(SLICE_EQUIV_DIR)/report.json $@

# ----------------------------------------------------------------------------
# Fault case
# ----------------------------------------------------------------------------
# The same job on a netlist with one gate changed must end NOT-EQUIVALENT.
SLICE_EQUIV_FAULT_DIR := $(BUILD)/faults/equiv
EQUIV_DIFFERENT       := Verdict: NOT-EQUIVALENT
SLICE_EQUIV_FAULT      = rm -rf $(SLICE_EQUIV_FAULT_DIR) && mkdir -p $(SLICE_EQUIV_FAULT_DIR)/in && \
    cp $(SLICE_EQUIV_DIR)/in/* $(SLICE_EQUIV_FAULT_DIR)/in/ && cp $(SLICE_EQUIV_DIR)/job.yaml $(SLICE_EQUIV_FAULT_DIR)/ && \
    sed -i -f tests/cases/netlist_gate.sed $(SLICE_EQUIV_FAULT_DIR)/in/net.v && \
    ! cmp -s $(SLICE_EQUIV_DIR)/in/net.v $(SLICE_EQUIV_FAULT_DIR)/in/net.v && \
    cd "$$(realpath $(SLICE_EQUIV_FAULT_DIR))" && timeout $$(( $(EQUIV_WALL_S) + 120 )) $(EQCHECK) --config job.yaml
