# Deliberately bad input for scripts/check_floorplan.py: signals may route on M9.
include flow/config.mk
export MAX_ROUTING_LAYER = M9
