# Layout settings from the clock tree to GDS, included by config.mk

# Clock tree
# LVT buffers throughout, the macro clock pins held back and hung on the
# register tree after it is built (cts_prepare.tcl, cts_finish.tcl). Timing
# repair waits for the constraints to be read again with the tree in place.
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export CTS_ROOT_BUF = BUFx24_ASAP7_75t_L
export CTS_MACRO_BUF = BUFx12f_ASAP7_75t_L
export PRE_CTS_TCL  = $(FLOW_DIR)/cts_prepare.tcl
export POST_CTS_TCL = $(FLOW_DIR)/cts_finish.tcl
export SKIP_CTS_REPAIR_TIMING = 1

# Repair
# Hold is repaired at the fast corner with 20 ps in hand, because the routed
# and extracted wires took about 10 ps of a 15 ps margin from the hold paths
# of the fetch inputs (runs/route-02.rst). The macros' own 50 ps of hold
# comes on top.
export HOLD_SLACK_MARGIN = 20

# Routing
# Signals keep to the layers set with the floorplan. Antenna repair after
# global and detailed routing runs with the flow's defaults.

# Final report
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/final_prepare.tcl
