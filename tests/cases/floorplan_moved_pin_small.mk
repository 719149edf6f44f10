# Deliberately bad input for scripts/check_floorplan.py: the small slot's pin table with hclk 0.144 um further east.
include flow/config.mk
export PIN_PLACES = tests/cases/pin_places_moved_small.txt
