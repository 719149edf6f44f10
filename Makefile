include flow/config.mk

# SPEED GRADES
# Both grades come from one RTL and one flow. GRADE picks the design description, whose first clock gives the
# compute period, the sign-off configuration and the build folders; 1100 is the product's own grade.
GRADE ?= 1100
GRADES = 1100 1200
grade_suffix = $(if $(filter 1100,$(1)),,_$(1))
GRADE_SUFFIX = $(call grade_suffix,$(GRADE))
export CLK_PERIOD_PS := $(shell python3 -c 'import json; print(round(json.load(open("design$(GRADE_SUFFIX).json"))["clocks"][0]["period_ns"] * 1000))')

# SLOTS
# SLOT = small builds the small-slot derivative of the grade: the same RTL, constraints and targets in an outline of
# its own, whose floorplan settings in flow/slot_small.mk replace the product slot's. Its level, build folders and
# sign-off configuration carry the slot's name in place of the grade's.
SLOT ?=
SLOTS = small
SUFFIX = $(GRADE_SUFFIX)$(if $(SLOT),_$(SLOT))

# ECOS
# A functional ECO changes the frozen release by the patches in eco/NAME, which are applied to a copy of rtl/, tb/,
# tests/cases/ and model/ in the build folder, with design descriptions that name the copy. ECO = NAME builds the
# ECO's level of the grade, whose layout starts from the grade's release database in START_DIR.
ECO ?=
ECOS =
ECO_SOURCE = build/$(ECO)/source
START_DIR = build/flow$(SUFFIX)
LEVEL = $(DESIGN_NAME)$(SUFFIX)$(if $(ECO),_$(ECO))
export DESIGN_JSON = $(if $(ECO),$(ECO_SOURCE)/)design$(GRADE_SUFFIX).json

FLOW_DIR = $(if $(ECO),build/$(ECO)/flow$(SUFFIX),$(START_DIR))
export RESULTS_DIR = $(FLOW_DIR)
export REPORTS_DIR = $(FLOW_DIR)/reports
export LOG_DIR = $(FLOW_DIR)/logs
RTL_FILES = $(addprefix $(if $(ECO),$(ECO_SOURCE)/),$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))
CONSTRAINTS = constraints/func.sdc constraints/shift.sdc constraints/common.sdc

# STAGE STAMPS
# A stage runs again only when the content of its inputs or its command line changes, never by file dates.
# Arguments: stage name, input files, command, output files, settings that the command reads.
define stage
	@mkdir -p $(FLOW_DIR) $(REPORTS_DIR) $(LOG_DIR)
	@stamp=$$( { cat $(2); echo "$(subst ",,$(3)) $(5) $(CLK_PERIOD_PS)"; } | sha256sum | cut -d' ' -f1 ); \
	if [ "$$stamp" = "$$(cat $(FLOW_DIR)/$(1).stamp 2>/dev/null)" ] && ls $(4) >/dev/null 2>&1; then \
	    echo "$(1): inputs unchanged"; \
	else \
	    rm -f $(FLOW_DIR)/$(1).stamp; \
	    echo "$(1): running"; start=$$(date +%s); \
	    $(3) || { echo "$(1): failed, see $(LOG_DIR)/$(1).log"; exit 1; }; \
	    echo $$stamp > $(FLOW_DIR)/$(1).stamp; \
	    echo "$(1): done in $$(( $$(date +%s) - start )) s, $(FLOW_DIR)"; \
	fi
endef

include tools/flow.mk
include tools/sim.mk

.PHONY: flow layout picture routed-picture early ci model-test ci-signoff ci-bench ci-grade ci-checks signoff eco-source \
  signoff-grade signoff-command own-checks records eco-delay eco-picture

flow: cts equivalence picture early

# LAYOUT
# Synthesis to the routed database, the final netlist and the GDS.
layout: final

# Each grade keeps its own build folders and sign-off output.
OWN_CHECKS_DIR = build/own_checks$(SUFFIX)$(if $(ECO),_$(ECO))
export CHECKS_DIR = build/checks$(SUFFIX)$(if $(ECO),_$(ECO))
SIGNOFF_OUT = build/signoff/$(LEVEL)

# CI
# The function checks run once on the shared RTL, the bench again at the faster grade's period. Each grade and each
# slot runs the flow through global placement with its own checks and equivalence, early sign-off on the placed
# design, and the own checks of the floorplan, Vt mix and reset. All of these run side by side.
ci: model-test
	$(MAKE) -j 4 ci-signoff ci-bench-1200 $(addprefix ci-grade-,$(GRADES)) $(addprefix ci-slot-,$(SLOTS))

model-test:
	python3 -m pytest -q tests

ci-signoff:
	signoff run signoff/$(LEVEL).toml --only lock,design,bench,mutants,coverage --out build/signoff/ci$(SUFFIX)

ci-bench-%:
	$(MAKE) GRADE=$* ci-bench

ci-bench:
	signoff run signoff/$(LEVEL).toml --only bench --out build/signoff/ci_bench$(SUFFIX)

ci-grade-%:
	$(MAKE) GRADE=$* ci-grade

ci-slot-%:
	$(MAKE) SLOT=$* ci-grade

ci-grade: ci-flow early ci-checks

ci-checks: place
	LAYOUT_DIR=$(FLOW_DIR) OWN_SLOT=$(SLOT) OWN_LEVEL=$(LEVEL) python3 scripts/own_checks.py ci --logs $(OWN_CHECKS_DIR)/ci

# SIGN-OFF
# Both grades and the small slot are laid out and handed off side by side, and then each grade's ECO layouts from
# them, if the build has ECOs. The sign-off command runs on each level in turn, and each level's own checks and
# records run beside the next level's sign-off. Every LEF abstract must then give the node top its slot. SIGNOFF_FLAGS
# = --release holds the run to the release bars. Each step prints its start and end, for the run's stage times.
LEVELS = $(GRADES) $(SLOTS) $(foreach eco,$(ECOS),$(addsuffix -$(eco),$(GRADES)))
level_make = $(MAKE) $(if $(filter $(SLOTS),$(1)),SLOT=$(1),GRADE=$(word 1,$(subst -, ,$(1))) ECO=$(word 2,$(subst -, ,$(1))))
timed = echo "signoff step $(1): started $$(date -u +%T)"; $(2); status=$$?; \
  echo "signoff step $(1): ended $$(date -u +%T), exit $$status"; exit $$status

signoff:
	$(MAKE) -j $(words $(GRADES) $(SLOTS)) $(addprefix views-,$(GRADES) $(SLOTS))
	$(if $(ECOS),$(foreach eco,$(ECOS),$(MAKE) ECO=$(eco) eco-source &&) true)
	$(if $(ECOS),$(MAKE) -j 2 $(foreach eco,$(ECOS),$(addprefix views-,$(addsuffix -$(eco),$(GRADES)))))
	$(MAKE) -j $(words $(LEVELS) slots) $(addprefix signoff-checks-,$(LEVELS))
	@$(call timed,slots,python3 scripts/own_checks.py grades --logs build/own_checks/grades)

views-%:
	@$(call timed,views-$*,$(call level_make,$*) layout handoff)

# One whole sign-off runs at a time, so each level's run waits for the one before it.
chain = $(if $(word 2,$(1)),$(eval signoff-run-$(word 2,$(1)): signoff-run-$(word 1,$(1)))$(call chain,$(wordlist 2,99,$(1))))
$(call chain,$(LEVELS))

signoff-run-%:
	@$(call timed,signoff-run-$*,$(call level_make,$*) signoff-command)

# The own checks, path records and picture of a level run in a make of their own slots, so that they never hold
# back the next level's sign-off run, which waits only for the run before it.
signoff-checks-%: signoff-run-%
	@$(call timed,own-checks-$*,$(call level_make,$*) -j 3 own-checks records routed-picture)

# One grade alone, from its layout to its records.
signoff-grade: layout handoff
	$(MAKE) signoff-command
	$(MAKE) own-checks records routed-picture

signoff-command:
	signoff run signoff/$(LEVEL).toml -D layout=$(FLOW_DIR) $(SIGNOFF_FLAGS)

own-checks:
	LAYOUT_DIR=$(FLOW_DIR) HANDOFF_DIR=$(HANDOFF_DIR) OWN_CHECKS_DIR=$(OWN_CHECKS_DIR) START_DIR=$(START_DIR) \
	  RTL_DIR=$(if $(ECO),$(ECO_SOURCE)/)rtl OWN_LEVEL=$(LEVEL) OWN_SLOT=$(SLOT) \
	  $(if $(ECO_METAL),ECO_BINDING=$(FLOW_DIR)/reports/eco_binding.csv) \
	  python3 scripts/own_checks.py signoff --logs $(OWN_CHECKS_DIR)/signoff

# RECORDS
# The worst paths of each mode at SS and FF, the pointer loop with both shell read paths, the placed cells by
# origin, and internal setup on the hand-off SPEF against sign-off's, from the routed layout and the parasitics of
# the last whole sign-off run.
RECORDS_DIR = build/records$(SUFFIX)$(if $(ECO),_$(ECO))

records:
	@mkdir -p $(RECORDS_DIR)
	for mode in func shift; do for corner in WC BC; do \
	  spef=$(SIGNOFF_OUT)/parasitics/$$( [ $$corner = WC ] && echo SS || echo FF ).spef; \
	  PATH_MODE=$$mode PATH_CORNER=$$corner PATH_DEF=$(FINAL_DIR)/$(DESIGN_NAME).def PATH_SPEF=$$spef \
	    PATH_REPORT=$(RECORDS_DIR)/paths_$${mode}_$$corner.txt \
	    openroad -no_init -exit scripts/path_report.tcl > $(RECORDS_DIR)/paths_$${mode}_$$corner.log 2>&1 \
	    || { tail -3 $(RECORDS_DIR)/paths_$${mode}_$$corner.log; exit 1; }; \
	  tail -1 $(RECORDS_DIR)/paths_$${mode}_$$corner.log; \
	done; done
	python3 scripts/cell_origins.py $(FINAL_DIR)/$(DESIGN_NAME).def --synthesized $(SYNTH_NETLIST) \
	  > $(RECORDS_DIR)/cell_origins.txt
	cat $(RECORDS_DIR)/cell_origins.txt
	$(if $(ECO_METAL),$(MAKE) eco-delay eco-picture)
	$(MAKE) handoff-gap

# The worst internal setup paths of the hand-off netlist, timed on the views' own SPEF and on the sign-off run's
# extraction at SS, with the gap between them explained from the paths in the hand-off notes. Two timer runs go
# side by side with two threads each.
.PHONY: handoff-gap
handoff-gap:
	@mkdir -p $(RECORDS_DIR)
	python3 scripts/handoff_gap.py report --views $(HANDOFF_DIR) --top $(DESIGN_NAME) \
	  --signoff-spef $(SIGNOFF_OUT)/parasitics/SS.spef --records $(RECORDS_DIR) --threads 2

# The delay that a metal-only fix adds, as the arrival at the pins that it moved and at the end points behind them,
# in the start layout and the ECO's, each with its own sign-off run's parasitics at SS.
ECO_DELAY_PINS = eco/$(ECO)/delay_pins$(SUFFIX).txt

eco-delay:
	for layout in start eco; do \
	  if [ $$layout = start ]; then def=$(START_DIR)/final/$(DESIGN_NAME).def; \
	    spef=build/signoff/$(DESIGN_NAME)$(SUFFIX)/parasitics/SS.spef; \
	  else def=$(FINAL_DIR)/$(DESIGN_NAME).def; spef=$(SIGNOFF_OUT)/parasitics/SS.spef; fi; \
	  DELAY_DEF=$$def DELAY_SPEF=$$spef DELAY_PINS="$$(cat $(ECO_DELAY_PINS))" \
	    DELAY_REPORT=$(RECORDS_DIR)/delay_$$layout.csv openroad -no_init -exit scripts/eco_delay.tcl \
	    > $(RECORDS_DIR)/delay_$$layout.log 2>&1 || { tail -3 $(RECORDS_DIR)/delay_$$layout.log; exit 1; }; \
	done
	paste -d, $(RECORDS_DIR)/delay_start.csv $(RECORDS_DIR)/delay_eco.csv

# Where a metal-only ECO went: its taken spares and the wires of the nets that it routed again, over the cells.
eco-picture:
	$(PYTHON_EXE) scripts/eco_picture.py --def $(FINAL_DIR)/$(DESIGN_NAME).def --rewiring $(ECO_BIND)/rewiring.tcl \
	  --lef $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) --png runs/$(LEVEL)_eco.png

# ECO SOURCES
eco-source:
	python3 scripts/eco_source.py eco/$(ECO) $(ECO_SOURCE)

# PICTURE
# The placed picture stays in the build folder, since cells show only at 0.25 um a pixel or finer, which is large.
picture: place
	PICTURE_DEF=$(FLOW_DIR)/3_place.def PICTURE_PNG=$(REPORTS_DIR)/$(DESIGN_NAME)_placed.png PICTURE_RESOLUTION=0.25 \
	  QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit flow/picture.tcl > $(LOG_DIR)/picture.log 2>&1

routed-picture:
	PICTURE_DEF=$(FINAL_DIR)/$(DESIGN_NAME).def PICTURE_PNG=runs/$(LEVEL)_routed.png PICTURE_RESOLUTION=0.5 \
	  QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit flow/picture.tcl > $(LOG_DIR)/routed_picture.log 2>&1

# EARLY SIGN-OFF
early: place
	signoff run signoff/$(LEVEL).toml --early $(FLOW_DIR)/3_place.def
