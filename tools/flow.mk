# Synthesis runs in gatesyn, layout in laypnr and equivalence in eqcheck.
GATESYN = gatesyn
LAYPNR = laypnr
EQCHECK = eqcheck

export SYNTH_NETLIST = $(FLOW_DIR)/synth/$(DESIGN_NAME).v
LAYOUT_SCRIPTS = flow/load.tcl flow/config.mk $(if $(SLOT),flow/slot_$(SLOT).mk) $(CONSTRAINTS)

.PHONY: synth floorplan global_place spares place cts global_route route eco final handoff equivalence checks ci-flow \
  eco-start eco-patch eco-frozen eco-metal eco-metal-frozen

synth: $(if $(ECO),eco-source)
	$(call stage,1_synth,tools/synth.tcl $(CONSTRAINTS) $(RTL_FILES),\
	  $(GATESYN) tools/synth.tcl $(FLOW_DIR)/synth $(SDC_FILE) $(RTL_FILES) > $(LOG_DIR)/1_synth.log 2>&1,\
	  $(SYNTH_NETLIST),$(WC_LIB_FILES) $(DONT_USE_CELLS))

floorplan: synth
	$(call stage,2_floorplan,$(SYNTH_NETLIST) flow/floorplan.tcl flow/pdn.tcl flow/scan_swap.tcl $(PIN_PLACES) \
	  $(LAYOUT_SCRIPTS),\
	  $(LAYPNR) -threads $(NUM_CORES) -exit flow/floorplan.tcl > $(LOG_DIR)/2_floorplan.log 2>&1,\
	  $(FLOW_DIR)/2_floorplan.odb $(FLOW_DIR)/2_floorplan.def)

global_place: floorplan
	$(call stage,3_1_global_place,$(FLOW_DIR)/2_floorplan.odb flow/global_place.tcl flow/scan_stitch.tcl $(LAYOUT_SCRIPTS),\
	  $(LAYPNR) -threads $(NUM_CORES) -exit flow/global_place.tcl > $(LOG_DIR)/3_1_global_place.log 2>&1,\
	  $(FLOW_DIR)/3_1_global_place.odb $(FLOW_DIR)/3_1_global_place.def $(FLOW_DIR)/3_1_global_place.v \
	  $(FLOW_DIR)/3_1_global_place_no_scan_out.v)

spares: global_place
	$(call stage,3_2_spares,$(FLOW_DIR)/3_1_global_place.odb flow/spares.tcl scripts/spare_plan.py $(LAYOUT_SCRIPTS),\
	  $(LAYPNR) -threads $(NUM_CORES) -exit flow/spares.tcl > $(LOG_DIR)/3_2_spares.log 2>&1,\
	  $(FLOW_DIR)/3_2_spares.odb $(FLOW_DIR)/3_2_spares.def $(FLOW_DIR)/3_2_spares.v \
	  $(FLOW_DIR)/3_2_spares_no_scan_out.v)

place: spares
	$(call stage,3_place,$(FLOW_DIR)/3_2_spares.odb flow/place.tcl $(LAYOUT_SCRIPTS),\
	  $(LAYPNR) -threads $(NUM_CORES) -exit flow/place.tcl > $(LOG_DIR)/3_place.log 2>&1,\
	  $(FLOW_DIR)/3_place.odb $(FLOW_DIR)/3_place.def)

cts: place
	$(call stage,4_cts,$(FLOW_DIR)/3_place.odb flow/cts.tcl flow/scan_order.tcl flow/report.tcl $(LAYOUT_SCRIPTS),\
	  CORNERS="WC BC" REPORT_CORNERS="WC BC" $(LAYPNR) -threads $(NUM_CORES) -exit flow/cts.tcl > $(LOG_DIR)/4_cts.log 2>&1,\
	  $(FLOW_DIR)/4_cts.odb $(FLOW_DIR)/4_cts.def)

global_route: cts
	$(call stage,5_1_global_route,$(FLOW_DIR)/4_cts.odb flow/global_route.tcl flow/report.tcl $(LAYOUT_SCRIPTS),\
	  CORNERS="WC BC" REPORT_CORNERS="WC BC" $(LAYPNR) -threads $(NUM_CORES) -exit flow/global_route.tcl \
	    > $(LOG_DIR)/5_1_global_route.log 2>&1,\
	  $(FLOW_DIR)/5_1_global_route.odb)

# Detailed routing takes most of the run, so it gets more threads than the other stages.
ROUTE_THREADS ?= 8

route: global_route
	$(call stage,5_2_route,$(FLOW_DIR)/5_1_global_route.odb flow/detail_route.tcl flow/report.tcl $(LAYOUT_SCRIPTS),\
	  CORNERS="WC BC" REPORT_CORNERS="WC BC" $(LAYPNR) -threads $(ROUTE_THREADS) -exit flow/detail_route.tcl \
	    > $(LOG_DIR)/5_2_route.log 2>&1,\
	  $(FLOW_DIR)/5_route.odb $(FLOW_DIR)/5_route.def)

FINAL_DIR = $(FLOW_DIR)/final

# FUNCTIONAL ECO
# eqcheck finds the end points whose cones changed: each round copies the cones found so far into the release's
# routed netlist and proves it against the patched synthesis, until they are equal. The same cones then go into the
# release's routed database, whose start cells stay in place.
ECO_POINTS = $(FLOW_DIR)/eco_points
ECO_START = $(START_DIR)/final/$(DESIGN_NAME).odb

eco-start:
	$(MAKE) ECO= GRADE=$(GRADE) layout

eco-patch: eco-start synth
	$(call stage,5_eco_patch,$(ECO_START) $(START_DIR)/final/$(DESIGN_NAME).def $(START_DIR)/final/$(DESIGN_NAME).v \
	  $(SYNTH_NETLIST) tools/eco_points.py \
	  scripts/eco_cones.py flow/eco_patch.tcl $(LAYOUT_SCRIPTS),\
	  python3 tools/eco_points.py $(START_DIR)/final/$(DESIGN_NAME).v $(SYNTH_NETLIST) --work $(ECO_POINTS) \
	    --lef $(SC_LEF) $(ADDITIONAL_LEFS) --lib $(WC_LIB_FILES) --prefix $(ECO) --threads $(NUM_CORES) \
	    --start-def $(START_DIR)/final/$(DESIGN_NAME).def \
	    > $(LOG_DIR)/5_eco_points.log 2>&1 && \
	  ECO_START_DB=$(ECO_START) ECO_PATCH=$(ECO_POINTS)/patch.tcl CORNERS="WC BC" \
	    $(LAYPNR) -threads $(ROUTE_THREADS) -exit flow/eco_patch.tcl > $(LOG_DIR)/5_eco_patch.log 2>&1,\
	  $(FLOW_DIR)/5_route.odb $(FLOW_DIR)/5_route.def $(FLOW_DIR)/eco_frozen.toml)

eco-frozen: eco-patch
	@cmp -s $(FLOW_DIR)/eco_frozen.toml eco/$(ECO)/frozen$(SUFFIX).toml || { \
	  echo "eco/$(ECO)/frozen$(SUFFIX).toml differs from the swept cells in $(FLOW_DIR)/eco_frozen.toml"; exit 1; }

# METAL-ONLY ECO
# An ECO whose folder holds a gate patch for the grade (gates$(SUFFIX).json) is made on the spare cells alone. The
# patch is bound to the nearest free spares of the release's routed layout, the rewired netlist is proved equal to
# the patched synthesis, and only the touched nets are routed again, into the final database.
ECO_GATES = eco/$(ECO)/gates$(SUFFIX).json
ECO_METAL = $(if $(ECO),$(wildcard $(ECO_GATES)))
ECO_BIND = $(FLOW_DIR)/eco_bind
ECO_PROOF = $(FLOW_DIR)/eco_proof

eco-metal: eco-start synth
	$(call stage,6_eco_spares,$(ECO_START) $(START_DIR)/final/$(DESIGN_NAME).def $(START_DIR)/final/$(DESIGN_NAME).v \
	  $(SYNTH_NETLIST) $(ECO_GATES) scripts/eco_bind.py tools/eco_prove.py scripts/eco_cones.py scripts/eco_layers.py \
	  flow/eco_spares.tcl flow/report.tcl \
	  $(LAYOUT_SCRIPTS),\
	  mkdir -p $(ECO_BIND) && python3 scripts/eco_bind.py $(ECO_GATES) --netlist $(START_DIR)/final/$(DESIGN_NAME).v \
	    --def $(START_DIR)/final/$(DESIGN_NAME).def --lef $(SC_LEF) $(ADDITIONAL_LEFS) --tcl $(ECO_BIND)/rewiring.tcl \
	    --binding $(ECO_BIND)/binding.csv --rename $(ECO_BIND)/registers.json > $(LOG_DIR)/6_eco_bind.log 2>&1 && \
	  ECO_START_DB=$(ECO_START) ECO_REWIRING=$(ECO_BIND)/rewiring.tcl ECO_BINDING=$(ECO_BIND)/binding.csv \
	    CORNERS="WC BC" REPORT_CORNERS="WC BC" FINAL_DIR=$(FINAL_DIR) \
	    $(LAYPNR) -threads $(ROUTE_THREADS) -exit flow/eco_spares.tcl > $(LOG_DIR)/6_eco_spares.log 2>&1 && \
	  python3 tools/eco_prove.py $(SYNTH_NETLIST) $(FLOW_DIR)/eco_rewired.v --registers $(ECO_BIND)/registers.json \
	    --work $(ECO_PROOF) --lef $(SC_LEF) $(ADDITIONAL_LEFS) --lib $(WC_LIB_FILES) --threads $(NUM_CORES) \
	    > $(LOG_DIR)/6_eco_proof.log 2>&1 && \
	  python3 scripts/eco_layers.py $(START_DIR)/final/$(DESIGN_NAME).def $(FINAL_DIR)/$(DESIGN_NAME).def \
	    --tech-lef $(TECH_LEF) --toml $(FLOW_DIR)/eco_frozen.toml > $(LOG_DIR)/6_eco_layers.log 2>&1,\
	  $(FINAL_DIR)/$(DESIGN_NAME).odb $(FINAL_DIR)/$(DESIGN_NAME).def $(ECO_PROOF)/proof.json $(FLOW_DIR)/eco_frozen.toml)

# The sign-off configuration includes the held layers from the ECO's folder, where each build must find them again.
eco-metal-frozen: eco-metal
	@cmp -s $(FLOW_DIR)/eco_frozen.toml eco/$(ECO)/frozen$(SUFFIX).toml || { \
	  echo "eco/$(ECO)/frozen$(SUFFIX).toml differs from the held layers in $(FLOW_DIR)/eco_frozen.toml"; exit 1; }

ifneq ($(ECO_METAL),)
eco: eco-metal-frozen
else
eco: $(if $(ECO),eco-frozen,route)
	$(call stage,6_eco,$(FLOW_DIR)/5_route.odb flow/eco.tcl flow/report.tcl $(LAYOUT_SCRIPTS),\
	  mkdir -p $(FINAL_DIR) && CORNERS="WC BC" REPORT_CORNERS="WC BC" FINAL_DIR=$(FINAL_DIR) \
	    $(LAYPNR) -threads $(ROUTE_THREADS) -exit flow/eco.tcl > $(LOG_DIR)/6_eco.log 2>&1,\
	  $(FINAL_DIR)/$(DESIGN_NAME).odb $(FINAL_DIR)/$(DESIGN_NAME).def)
endif

final: eco
	$(call stage,7_final,$(FINAL_DIR)/$(DESIGN_NAME).odb $(FINAL_DIR)/$(DESIGN_NAME).def flow/final.tcl flow/gds.py \
	  $(LAYOUT_SCRIPTS),\
	  FINAL_DIR=$(FINAL_DIR) $(LAYPNR) -exit flow/final.tcl > $(LOG_DIR)/7_final.log 2>&1 && \
	  $(PYTHON_EXE) flow/gds.py $(FINAL_DIR)/$(DESIGN_NAME).def $(FINAL_DIR)/$(DESIGN_NAME).gds \
	    >> $(LOG_DIR)/7_final.log 2>&1,\
	  $(FINAL_DIR)/$(DESIGN_NAME).v $(FINAL_DIR)/$(DESIGN_NAME).gds,$(GDS_FILES))

# HAND-OFF VIEWS
# Each corner's Liberty view is written in a session of its own, with only that corner's libraries loaded, and each
# mode's SDC in a session that reads the routed database, its SPEF and the sign-off SDC. The views are then loaded
# once as the node top would: LEF and GDS in KLayout, the netlist with SPEF and SDC, and the macro's Liberty in a
# wrapper, both in OpenSTA.
HANDOFF_DIR = build/handoff$(SUFFIX)$(if $(ECO),_$(ECO))
export HANDOFF_CORNERS = WC BC TC
HANDOFF_MODES = $(notdir $(basename $(SDC_FILE) $(SHIFT_SDC_FILE)))
HANDOFF_LOAD = $(LOG_DIR)/8_handoff_load
HANDOFF_SCRIPTS = flow/handoff.tcl flow/handoff_sdc.tcl scripts/handoff_load.py scripts/handoff_load.tcl \
  tools/handoff_timing.tcl
HANDOFF_VIEWS = $(foreach view,lef gds v,$(HANDOFF_DIR)/$(DESIGN_NAME).$(view)) \
  $(foreach corner,$(HANDOFF_CORNERS),$(foreach view,lib spef,$(HANDOFF_DIR)/$(DESIGN_NAME)_$(corner).$(view))) \
  $(foreach mode,$(HANDOFF_MODES),$(foreach view,.sdc _clocks.csv,$(HANDOFF_DIR)/$(DESIGN_NAME)_$(mode)$(view))) \
  $(HANDOFF_DIR)/README.txt
HANDOFF_LOAD_ARGS = --views $(HANDOFF_DIR) --top $(DESIGN_NAME) --corners "$(HANDOFF_CORNERS)" \
  --modes "$(HANDOFF_MODES)"

# A failed step shows the end of its log.
handoff_step = $(1) > $(2) 2>&1 || { tail -n 5 $(2); exit 1; }

HANDOFF_COMMAND = rm -rf $(HANDOFF_DIR) $(HANDOFF_LOAD) && mkdir -p $(HANDOFF_DIR) $(HANDOFF_LOAD) && \
  for corner in $(HANDOFF_CORNERS); do \
    $(call handoff_step,CORNERS=$$corner FINAL_DIR=$(FINAL_DIR) HANDOFF_DIR=$(HANDOFF_DIR) \
      $(LAYPNR) -threads $(NUM_CORES) -exit flow/handoff.tcl,$(LOG_DIR)/8_handoff_$$corner.log); \
  done && \
  for mode in $(HANDOFF_MODES); do \
    $(call handoff_step,CORNERS="$(HANDOFF_CORNERS)" HANDOFF_SDC=$(dir $(SDC_FILE))$$mode.sdc \
      HANDOFF_TIMING_TCL=tools/handoff_timing.tcl FINAL_DIR=$(FINAL_DIR) HANDOFF_DIR=$(HANDOFF_DIR) $(LAYPNR) -threads $(NUM_CORES) -exit flow/handoff_sdc.tcl,\
      $(HANDOFF_LOAD)/sdc_$$mode.log); \
  done && \
  cp $(FINAL_DIR)/$(DESIGN_NAME).gds $(FINAL_DIR)/$(DESIGN_NAME).v $(HANDOFF_DIR)/ && \
  $(call handoff_step,$(PYTHON_EXE) scripts/handoff_load.py layout $(HANDOFF_LOAD_ARGS),\
    $(HANDOFF_LOAD)/layout.log) && \
  $(call handoff_step,$(PYTHON_EXE) scripts/handoff_load.py liberty $(HANDOFF_LOAD_ARGS),\
    $(HANDOFF_LOAD)/liberty.log) && \
  $(call handoff_step,$(PYTHON_EXE) scripts/handoff_load.py wrapper $(HANDOFF_LOAD_ARGS) --out $(HANDOFF_LOAD),\
    $(HANDOFF_LOAD)/wrapper.log) && \
  for mode in $(HANDOFF_MODES); do \
    $(call handoff_step,env -u CLK_PERIOD_PS HANDOFF_DIR=$(HANDOFF_DIR) LOAD_STEP=netlist LOAD_MODE=$$mode \
      sta -no_init -no_splash -threads $(NUM_CORES) -exit scripts/handoff_load.tcl,\
      $(HANDOFF_LOAD)/netlist_$$mode.log); \
  done && \
  for corner in $(HANDOFF_CORNERS); do \
    $(call handoff_step,env -u CLK_PERIOD_PS HANDOFF_DIR=$(HANDOFF_DIR) LOAD_STEP=wrapper LOAD_CORNER=$$corner \
      LOAD_WRAPPER_DIR=$(HANDOFF_LOAD) sta -no_init -no_splash -threads $(NUM_CORES) -exit scripts/handoff_load.tcl,\
      $(HANDOFF_LOAD)/wrapper_$$corner.log); \
  done && \
  $(call handoff_step,$(PYTHON_EXE) scripts/handoff_load.py notes $(HANDOFF_LOAD_ARGS) --logs $(HANDOFF_LOAD),\
    $(HANDOFF_LOAD)/notes.log)

# The stage keeps its stamp and logs beside the final database that it reads. A copy of that database, named by
# FINAL_DIR, is then handed off without the flow's stages or folder.
handoff: private FLOW_DIR := $(patsubst %/,%,$(dir $(FINAL_DIR)))
handoff: $(if $(filter $(FLOW_DIR)/final,$(FINAL_DIR)),final)
	$(call stage,8_handoff,$(FINAL_DIR)/$(DESIGN_NAME).odb $(FINAL_DIR)/$(DESIGN_NAME).gds \
	  $(FINAL_DIR)/$(DESIGN_NAME).v $(HANDOFF_SCRIPTS) $(LAYOUT_SCRIPTS),$(HANDOFF_COMMAND),$(HANDOFF_VIEWS))

# EQUIVALENCE
# eqcheck refuses paths through links and inputs in its own folder, so it runs in the real folder with the inputs
# one level down.
EQ_DIR = $(FLOW_DIR)/eqcheck
EQ_LIBERTY = $(subst $(eval) ,$(comma) ,$(foreach lib,$(WC_LIB_FILES),'$(lib)'))
comma = ,

equivalence: spares
	$(call stage,5_eqcheck,$(FLOW_DIR)/3_2_spares_no_scan_out.v $(RTL_FILES) tools/eqcheck.yaml,\
	  rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/in && \
	  $(GATESYN) ref --top $(DESIGN_NAME) $(foreach lib,$(WC_LIB_FILES),--lib $(lib)) \
	    --blackbox fakeram_256x64 --blackbox fakeregfile_128x64 --remove-port scan_out \
	    --findings $(EQ_DIR)/in/reference.findings -o $(EQ_DIR)/in/reference.v $(RTL_FILES) > $(LOG_DIR)/5_eqcheck.log 2>&1 && \
	  cp $(FLOW_DIR)/3_2_spares_no_scan_out.v $(EQ_DIR)/in/netlist.v && \
	  cp -r $(FLOW_DIR)/synth/stages $(EQ_DIR)/in/stages && \
	  sed -e "s|@LIBERTY@|$(EQ_LIBERTY)|" -e "s|@THREADS@|$(NUM_CORES)|" tools/eqcheck.yaml > $(EQ_DIR)/job.yaml && \
	  (cd $$(realpath $(EQ_DIR)) && $(EQCHECK) --config job.yaml >> $(CURDIR)/$(LOG_DIR)/5_eqcheck.log 2>&1),\
	  $(EQ_DIR)/report.json)

# CI
checks: spares
	@CHECK_SDC=$(SDC_FILE) $(LAYPNR) -exit tools/ci_checks.tcl > $(LOG_DIR)/checks_func.log 2>&1 \
	  || { tail -20 $(LOG_DIR)/checks_func.log; exit 1; }
	@CHECK_SDC=$(SHIFT_SDC_FILE) $(LAYPNR) -exit tools/ci_checks.tcl > $(LOG_DIR)/checks_shift.log 2>&1 \
	  || { tail -20 $(LOG_DIR)/checks_shift.log; exit 1; }
	@tail -q -n 1 $(LOG_DIR)/checks_func.log $(LOG_DIR)/checks_shift.log

ci-flow: checks equivalence
