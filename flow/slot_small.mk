# FLOORPLAN
# The small slot's outline: 458 rows and 3,664 sites at 1.6:1, the largest such die within 24,500 um2, sized from the
# revision 2 netlist at 60.93% utilization. The specification keeps the derivation.
export DIE_AREA = 0 0 197.856 123.66
export CORE_AREA = 2.16 2.16 195.696 121.50
export CORE_UTILIZATION = 61
export INGEST_WIDTH = 16.2
export COMPACTION_WIDTH = 18
# Frozen from the slot's first floorplan, whose pin placer put them by side and band.
export PIN_PLACES = flow/pin_places_small.txt

# PLACEMENT
# The cells fill about 0.59 of the free area at an even spread, so the target leaves a tenth above it.
export PLACE_DENSITY = 0.70
# The strip above the shell columns holds most of the register file at 0.69 of its free area, so its flops are padded
# to spread over the north of the array's first rows.
export PLACE_PAD_CELLS = u_regs.*
