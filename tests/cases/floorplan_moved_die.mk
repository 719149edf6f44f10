# Deliberately bad input for scripts/check_floorplan.py: the frozen outline one row taller than the layout.
include flow/config.mk
export DIE_AREA = 0 0 211.68 132.57
export CORE_AREA = 2.16 2.16 209.52 130.41
