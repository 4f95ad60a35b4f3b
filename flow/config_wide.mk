# Layout settings of the derivative ifq_wide, on top of those of ifq

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# Floorplan
# The die is given for the shorter slot, and the utilization and shape
# below are this level's targets, which the floorplan check reads
# (doc/plan.rst, Derivative ifq_wide).
export FLOORPLAN_DIE_UM      = 190.08 97.20
export FLOORPLAN_UTILIZATION = 0.55
export FLOORPLAN_ASPECT      = 2.0

# The bank row's bottom edge is set from the loads of the bands north and
# south of it, not at a share of the core height.
export BANK_ROW_OFFSET_UM = 23.76

# Spare cells on square tiles of about 23 um, as on the base die
export SPARE_GRID = 8 4
