# Rosasite-IFQ, scan shift at 100 MHz
set ifq_mode shift
set constraints_dir [file dirname [info script]]
source $constraints_dir/clocks.tcl

# The tester holds scan mode and shift enable high for the whole load and unload.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

source $constraints_dir/ports.tcl
source $constraints_dir/crossings.tcl
