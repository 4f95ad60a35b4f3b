# Layout settings of the speed grade ifq_900, on top of those of ifq

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# Synthesis at the grade's clock
export SYNTH_NETLIST_FILES ?= $(FLOW_DIR)/../build/900/synth/ifq.v

# Floorplan
# The die is the base's, fixed here rather than sized from the netlist, so
# that the grade fits the base's slot (Rosasite-IFQ plan, Speed grade
# ifq_900). The core, bank row, pins, grid and spares follow from it as on
# the base, and the floorplan check holds the base's 3:2 core at 46% +- 1.
export FLOORPLAN_DIE_UM = 179.55 121.23

# Clock tree
# The window's room registers and the staging buffer's dead counts capture
# the fetch ports' longest paths, and launch paths with 70 ps and more to
# spare, so they are clocked one buffer later than the tree's leaves. The
# room registers stand one to five on a leaf, the dead counts up to 43, so
# these get the tree's leaf buffer (runs/grade-04.rst).
export CLOCK_DELAY = u_front.u_window.rest_q*  BUFx2_ASAP7_75t_R \
                     u_front.u_window.ready_q* BUFx2_ASAP7_75t_R \
                     u_front.u_input.dead_q*   BUFx12f_ASAP7_75t_L
