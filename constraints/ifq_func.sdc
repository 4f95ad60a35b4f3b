# Rosasite-IFQ, functional mode
set ifq_mode func
set constraints_dir [file dirname [info script]]
source $constraints_dir/clocks.tcl

# Mission mode holds both test controls low.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

source $constraints_dir/ports.tcl
source $constraints_dir/crossings.tcl
