# After global placement

source $::env(FLOW_DIR)/scan_stitch.tcl

# Checks on the stitched netlist, before the spare cells come in
source $::env(FLOW_DIR)/check_placed.tcl

source $::env(FLOW_DIR)/spares.tcl

if {[info exists ::env(PORT_BUFFER_CELL)]} {
    source $::env(FLOW_DIR)/port_buffers.tcl
}
