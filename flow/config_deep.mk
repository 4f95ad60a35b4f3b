# Layout settings of the derivative ifq_deep, on top of those of ifq

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# Macros
# The queue banks have 128 rows and the block records take the base's bank
# macro, 64 rows of 64 bits.
export BANK_MASTER   = fakeregfile_128x64
export RECORD_MASTER = fakeregfile_64x64

# Floorplan
# The die comes from the first synthesis: 7,884.7 um2 of cells with scan
# flops, 97 um2 of spares and 2,715.3 um2 of macros at 46% on a 3:2 core
# (Rosasite-IFQ plan, Derivative ifq_deep). It is fixed here so that the
# outline stays that of the area goal. The bank row stands at a quarter of
# the core height, as on the base.
export FLOORPLAN_DIE_UM = 191.106 128.79

# The pairs keep to 0.144 um, the common pitch of the M3 and M5 tracks, and
# the row starts on that pitch, so that every bank of a side meets the
# tracks alike. With 14 um channels the pin edges of banks 1 and 7 met the
# M3 tracks 5 nm in from the macro edge, and detailed routing left 370
# violations on M4 there (runs/deep-02.rst).
export BANK_TRACK_PITCH_UM = 0.144
export BANK_TRACK_PHASE_UM = 0.0

# Placement
# Timing-driven placement took the buffer off fetch_valid and joined the
# port to logic, which sign-off fails. Such ports get a buffer of this cell
# again after global placement, kept from later repair (flow/port_buffers.tcl).
export PORT_BUFFER_CELL = BUFx3_ASAP7_75t_SL

# Spare cells
# 48 clusters, about 1% of the placed cells, on tiles of 23.3 x 24.9 um
export SPARE_GRID     = 8 5
export SPARE_CLUSTERS = 48
