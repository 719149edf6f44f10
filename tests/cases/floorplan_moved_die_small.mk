# Deliberately bad input for scripts/check_floorplan.py: the small slot's frozen outline one row taller than the layout.
include flow/config.mk
export DIE_AREA = 0 0 197.856 123.93
export CORE_AREA = 2.16 2.16 195.696 121.77
