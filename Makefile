include flow/config.mk

FLOW_DIR = build/flow
export RESULTS_DIR = $(FLOW_DIR)
export REPORTS_DIR = $(FLOW_DIR)/reports
export LOG_DIR = $(FLOW_DIR)/logs
RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
CONSTRAINTS = constraints/func.sdc constraints/shift.sdc constraints/common.sdc

# STAGE STAMPS
# A stage runs again only when the content of its inputs or its command line changes, never by file dates.
# Arguments: stage name, input files, command, output files, settings that the command reads.
define stage
	@mkdir -p $(FLOW_DIR) $(REPORTS_DIR) $(LOG_DIR)
	@stamp=$$( { cat $(2); echo "$(subst ",,$(3)) $(5)"; } | sha256sum | cut -d' ' -f1 ); \
	if [ "$$stamp" = "$$(cat $(FLOW_DIR)/$(1).stamp 2>/dev/null)" ] && ls $(4) >/dev/null 2>&1; then \
	    echo "$(1): inputs unchanged"; \
	else \
	    rm -f $(FLOW_DIR)/$(1).stamp; \
	    echo "$(1): running"; \
	    $(3) || { echo "$(1): failed, see $(LOG_DIR)/$(1).log"; exit 1; }; \
	    echo $$stamp > $(FLOW_DIR)/$(1).stamp; \
	fi
endef

include tools/flow.mk
include tools/sim.mk

.PHONY: flow layout picture routed-picture early ci model-test ci-signoff ci-checks signoff own-checks records

flow: cts equivalence picture early

# LAYOUT
# Synthesis to the routed database, the final netlist and the GDS.
layout: final

# CI
# The function checks, the flow through global placement with its own checks and equivalence,
# early sign-off on the placed design, and the own checks of the floorplan, Vt mix and reset.
ci: model-test ci-signoff ci-flow early ci-checks

model-test:
	python3 -m pytest -q tests

ci-signoff:
	signoff run signoff/$(DESIGN_NAME).toml --only lock,design,bench,mutants,coverage --out build/signoff/ci

ci-checks: place
	python3 scripts/own_checks.py ci --logs build/own_checks/ci

# SIGN-OFF
# Every check of the sign-off command on the final layout, then the project's own checks.
# SIGNOFF_FLAGS = --release holds the run to the release bars.
signoff: layout handoff
	signoff run signoff/$(DESIGN_NAME).toml -D layout=$(FLOW_DIR) $(SIGNOFF_FLAGS)
	$(MAKE) own-checks
	$(MAKE) records routed-picture

own-checks:
	LAYOUT_DIR=$(FLOW_DIR) python3 scripts/own_checks.py signoff --logs build/own_checks/signoff

# RECORDS
# The worst paths of each mode at SS and FF, the pointer loop with both shell read paths, and the placed cells by
# origin, from the routed layout and the parasitics of the last whole sign-off run.
SIGNOFF_OUT = build/signoff/$(DESIGN_NAME)
RECORDS_DIR = build/records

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

# PICTURE
# The placed picture stays in the build folder, since cells show only at 0.25 um a pixel or finer, which is large.
picture: place
	PICTURE_DEF=$(FLOW_DIR)/3_place.def PICTURE_PNG=$(REPORTS_DIR)/$(DESIGN_NAME)_placed.png PICTURE_RESOLUTION=0.25 \
	  QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit flow/picture.tcl > $(LOG_DIR)/picture.log 2>&1

routed-picture:
	PICTURE_DEF=$(FINAL_DIR)/$(DESIGN_NAME).def PICTURE_PNG=runs/$(DESIGN_NAME)_routed.png PICTURE_RESOLUTION=0.5 \
	  QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit flow/picture.tcl > $(LOG_DIR)/routed_picture.log 2>&1

# EARLY SIGN-OFF
early: place
	signoff run signoff/$(DESIGN_NAME).toml --early $(FLOW_DIR)/3_place.def
