# Layout settings of the derivative ifq_wide, on top of those of ifq

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# Floorplan
# The die is given for the shorter slot, and the utilization and shape
# below are this level's targets, which the floorplan check reads
# (Rosasite-IFQ plan, Derivative ifq_wide).
export FLOORPLAN_DIE_UM      = 190.08 97.20
export FLOORPLAN_UTILIZATION = 0.55
export FLOORPLAN_ASPECT      = 2.0

# The bank row's bottom edge stands at a quarter of the core height. The
# south band under it needs that height for the horizontal tracks of the
# crossbars and the record outputs (Rosasite-IFQ plan, Derivative ifq_wide).
export BANK_ROW_OFFSET_UM = 23.76

# Spare cells on tiles of 23.2 um, near the base die's 25.0 x 23.4 um
export SPARE_GRID = 8 4
