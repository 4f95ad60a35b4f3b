# Layout settings of ifq, read by OpenROAD-flow-scripts as DESIGN_CONFIG

export FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

# Design
export DESIGN_NAME     = ifq
export DESIGN_NICKNAME = ifq
export PLATFORM        = asap7
export SDC_FILE        ?= $(FLOW_DIR)/../constraints/ifq_flow.sdc
export SDC_SOURCE       = $(SDC_FILE)
# The flow reads a copy of the SDC, which finds its sourced files through this.
export IFQ_CONSTRAINTS  = $(abspath $(dir $(SDC_FILE)))

# Synthesis is run outside the flow, which takes the netlist as it is.
export SYNTH_NETLIST_FILES ?= $(FLOW_DIR)/../build/eco/synth/ifq.v

# Libraries and corners
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER       = WC
export CORNERS      = slow fast

# Macros
# A level names its queue bank and block record masters, by which the macro,
# hand-off and check scripts find the macros.
export BANK_MASTER   ?= fakeregfile_64x64
export RECORD_MASTER ?= fakeregfile_32x46

export MACRO_LEFS = $(PLATFORM_DIR)/lef/$(BANK_MASTER).lef \
                    $(PLATFORM_DIR)/lef/$(RECORD_MASTER).lef
export MACRO_LIBS = $(PLATFORM_DIR)/lib/NLDM/$(BANK_MASTER).lib \
                    $(PLATFORM_DIR)/lib/NLDM/$(RECORD_MASTER).lib

export ADDITIONAL_LEFS += $(MACRO_LEFS)
export ADDITIONAL_LIBS += $(MACRO_LIBS)
export SLOW_LIB_FILES   = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS)
export FAST_LIB_FILES   = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS)

# The fakeregfiles have no layout of their own.
export GDS_ALLOW_EMPTY = fakeregfile.*

# DFFHQx4 and DFFLQx4 have a Q pin where the scan flops have QN, so repair
# must not size a flop into them. The platform sets this list after us, so
# it is given whole, the platform's own cells included, as an override.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* \
                                 DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_*

# Repeatable runs
export NUM_CORES ?= 8
export OR_SEED    = 1

# The stock reports after each stage take half a minute each, and
# flow/report_placed.tcl reports the placement.
export SKIP_REPORT_METRICS = 1

# Floorplan
# Die and core come from FLOORPLAN_DIE_UM, or else follow from the synthesized
# cell area (floorplan.tcl).
export PRE_FLOORPLAN_TCL   = $(FLOW_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL  = $(FLOW_DIR)/scan_replace.tcl
export FOOTPRINT_TCL       = $(FLOW_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export PDN_TCL             = $(FLOW_DIR)/pdn.tcl
# After global placement the chains are stitched and checked, and the spare
# cells are added.
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/global_place_done.tcl

export FLOORPLAN_UTILIZATION = 0.46
export FLOORPLAN_ASPECT      = 1.5
# The die is the one fixed at the RTL freeze, sized then at 46% on a 3:2
# core, and the mends since then add their cells to it.
export FLOORPLAN_DIE_UM      = 179.55 121.23
export CORE_MARGIN_UM        = 2.16
export BANK_CHANNEL_UM       = 14.0
export BANK_ROW_FRACTION     = 0.25

export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7
export MIN_CLK_ROUTING_LAYER = M4
export PIN_LAYER_WEST        = M4
export PIN_LAYER_NORTH_SOUTH = M5

# Rows stop this far from a macro, and no cell enters the band.
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.08
export MACRO_PLACE_HALO  = 1.0 1.08

# Scan
# The core reset synchronizer and the TAP keep plain flops.
export SCAN_EXCLUDE = u_core_rst.* u_tap.*
export SCAN_CHAINS  = 16

# Spare cells
# 44 clusters of 14 cells, about 1% of the final cell count, on a grid of
# 7 x 5 tiles (doc/plan.rst, Spare cells)
export SPARE_PREFIX   = spare_
export SPARE_GRID     = 7 5
export SPARE_CLUSTERS = 44

# Placement
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY_LB_ADDON = 0.20
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 0
export TNS_END_PERCENT = 100

# Clock tree, routing and final report
include $(FLOW_DIR)/route.mk
