# Synthesis runs in gatesyn, layout in laypnr and equivalence in eqcheck.
GATESYN = gatesyn
LAYPNR = laypnr
EQCHECK = eqcheck

export SYNTH_NETLIST = $(FLOW_DIR)/synth/$(DESIGN_NAME).v
LAYOUT_SCRIPTS = flow/load.tcl flow/config.mk $(CONSTRAINTS)

.PHONY: synth floorplan global_place place cts eqcheck ci-flow

synth:
	$(call stage,1_synth,tools/synth.tcl $(CONSTRAINTS) $(RTL_FILES),\
	  $(GATESYN) tools/synth.tcl $(FLOW_DIR)/synth $(SDC_FILE) $(RTL_FILES) > $(LOG_DIR)/1_synth.log 2>&1,\
	  $(SYNTH_NETLIST),$(WC_LIB_FILES) $(DONT_USE_CELLS))

floorplan: synth
	$(call stage,2_floorplan,$(SYNTH_NETLIST) flow/floorplan.tcl flow/pdn.tcl flow/scan_swap.tcl $(LAYOUT_SCRIPTS),\
	  $(LAYPNR) -threads $(NUM_CORES) -exit flow/floorplan.tcl > $(LOG_DIR)/2_floorplan.log 2>&1,\
	  $(FLOW_DIR)/2_floorplan.odb $(FLOW_DIR)/2_floorplan.def)

global_place: floorplan
	$(call stage,3_1_global_place,$(FLOW_DIR)/2_floorplan.odb flow/global_place.tcl flow/scan_stitch.tcl $(LAYOUT_SCRIPTS),\
	  $(LAYPNR) -threads $(NUM_CORES) -exit flow/global_place.tcl > $(LOG_DIR)/3_1_global_place.log 2>&1,\
	  $(FLOW_DIR)/3_1_global_place.odb $(FLOW_DIR)/3_1_global_place.def $(FLOW_DIR)/3_1_global_place.v)

place: global_place
	$(call stage,3_place,$(FLOW_DIR)/3_1_global_place.odb flow/place.tcl $(LAYOUT_SCRIPTS),\
	  $(LAYPNR) -threads $(NUM_CORES) -exit flow/place.tcl > $(LOG_DIR)/3_place.log 2>&1,\
	  $(FLOW_DIR)/3_place.odb $(FLOW_DIR)/3_place.def)

cts: place
	$(call stage,4_cts,$(FLOW_DIR)/3_place.odb flow/cts.tcl $(LAYOUT_SCRIPTS),\
	  CORNERS="WC BC" REPORT_CORNERS="WC BC" $(LAYPNR) -threads $(NUM_CORES) -exit flow/cts.tcl > $(LOG_DIR)/4_cts.log 2>&1,\
	  $(FLOW_DIR)/4_cts.odb $(FLOW_DIR)/4_cts.def)
