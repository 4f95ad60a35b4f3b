# Rosasite-IFQ, BIST at speed under TAP control
set ifq_mode bist
set constraints_dir [file dirname [info script]]
source $constraints_dir/clocks.tcl

# The BIST engine runs on clk with both test controls low, as in mission mode.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

source $constraints_dir/ports.tcl
source $constraints_dir/crossings.tcl
