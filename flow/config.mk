# DESIGN
export DESIGN_NAME = gyor_ipu
export PLATFORM = asap7
export PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
export NUM_CORES ?= 4

# LIBRARIES
ASAP7_GROUPS = AO_%_211120.lib.gz INVBUF_%_220122.lib.gz OA_%_211120.lib.gz SIMPLE_%_211120.lib.gz SEQ_%_220123.lib
asap7_libs = $(foreach vt,LVT SLVT RVT,$(foreach group,$(ASAP7_GROUPS),$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(subst %,$(vt)_$(1)_nldm,$(group))))
MACRO_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export WC_LIB_FILES = $(call asap7_libs,SS) $(MACRO_LIBS)
export BC_LIB_FILES = $(call asap7_libs,FF) $(MACRO_LIBS)
export TC_LIB_FILES = $(call asap7_libs,TT) $(MACRO_LIBS)
export TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export SC_LEF = $(foreach vt,L SL R,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef

# SYNTHESIS
# DFFHQx4 and DFFLQx4 have no scan twin; the platform's own list bars the rest.
export CORNER = WC
export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*
export SDC_FILE = constraints/func.sdc
export SHIFT_SDC_FILE = constraints/shift.sdc

# FLOORPLAN
# The outline is frozen. It was derived at RTL freeze from the synthesized netlist at 53% utilization and 1.6:1 on
# the placement grid, and the specification keeps the derivation.
export DIE_AREA = 0 0 211.68 132.30
export CORE_AREA = 2.16 2.16 209.52 130.14
export CORE_UTILIZATION = 53
export MACRO_HALO = 2.16
export INGEST_WIDTH = 18
export SWEEP_CHANNEL = 20
export HOME_GAP = 19.44
export COMPACTION_WIDTH = 20
export IO_PLACER_H = M4
export IO_PLACER_V = M5
# Frozen at release 1.0: its pin places, written from its floorplan by scripts/pin_places.py.
export PIN_PLACES = flow/pin_places.txt
export TAP_CELL_NAME = TAPCELL_ASAP7_75t_L
export TAP_DISTANCE = 25

# PLACEMENT
export PLACE_DENSITY = 0.60
export PORT_BUFFER = BUFx4_ASAP7_75t_L
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export SCAN_CHAINS = 8
export REPORT_CORNERS = WC

# SPARE CELLS
# A spare of each type lies within 15 um of every control register, the reach within which a one-gate fix meets
# setup at 1.2 GHz on all but the tightest twentieth of them, and within 40 um of every other register. The groups
# are planned 5 um inside both bounds, since registers move up to 5 um between this stage and the final layout.
export SPARE_UNITS = u_regs u_reg_bridge u_ahb_slave u_sweep u_ingest u_compact u_pair_out
export SPARE_WORD_LIMIT = 64
export SPARE_REACH = 15
export SPARE_PLAN_REACH = 10
export SPARE_BACKGROUND_REACH = 40
export SPARE_PLAN_BACKGROUND_REACH = 35
export SPARE_GATES = INVx2_ASAP7_75t_L:3 NAND2x1_ASAP7_75t_L:3 NOR2x1_ASAP7_75t_L:2 NAND3x1_ASAP7_75t_L:1 \
  AOI22x1_ASAP7_75t_L:2 OAI21x1_ASAP7_75t_L:1 BUFx4_ASAP7_75t_L:1
export SPARE_FLOP = SDFHx1_ASAP7_75t_R
export SPARE_TIE = TIELOx1_ASAP7_75t_L
export SPARE_TIE_HIGH = TIEHIx1_ASAP7_75t_L

# CLOCK TREE
export CTS_ROOT_BUF = BUFx24_ASAP7_75t_SL
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL
export CTS_MAX_SKEW = 60
# The memories are clocked ahead of the latest flop, within the specification's skew limit less a margin for the
# change from estimated to extracted wires. At 0.833 ns the read paths from their data pins keep about 190 ps and
# the paths into their address pins about 90 ps, so the lead is spent on hold at their inputs.
export CTS_MEMORY_LEAD = 60
export CTS_SKEW_LIMIT = 80
export CTS_SKEW_MARGIN = 10
# The pointer loop, from the key stage to the issue stage and the visit planner, is clocked from one leaf.
export CTS_LOOP_KEY_STAGE = u_sweep.key_nibble_* u_sweep.key_valid* u_sweep.key_lanes* u_sweep.key_visit* \
  u_sweep.key_by_keys* u_sweep.kill_*
export CTS_LOOP_ENDS = u_sweep.issue_* u_sweep.u_issue_info_gate.* u_sweep.u_planner.*
export CLOCK_ROUTING_LAYERS = M6-M7
export CTS_ROOT_PULL = 0
export CTS_TRUNK_REPEATERS = 0
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 15

# ROUTING
export ROUTING_LAYER_ADJUSTMENT = 0.15
export SLEW_MARGIN = 10
export CAP_MARGIN = 10
# Each threshold flavour has its own implant, so every gap takes fill of its neighbours' flavour.
FILL_KINDS = FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10
export FILL_CELLS = $(foreach vt,L SL R,$(foreach kind,$(FILL_KINDS),$(kind)_ASAP7_75t_$(vt)))

# ECO
export ECO_HOLD_MARGIN = 5

# GDS
# The kit has no layout for the memories, so they stay empty cells in the GDS.
export KLAYOUT_TECH_FILE = $(PLATFORM_DIR)/KLayout/asap7.lyt
export GDS_FILES = $(foreach vt,L SL R,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
export GDS_ALLOW_EMPTY = fakeram_256x64|fakeregfile_128x64

# SLOT
# A slot of its own replaces the product slot's floorplan settings above with its file's.
ifneq ($(SLOT),)
include flow/slot_$(SLOT).mk
endif
