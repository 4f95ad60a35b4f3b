# Rosasite-IFQ, at-speed capture
set ifq_mode capture
set constraints_dir [file dirname [info script]]
source $constraints_dir/clocks.tcl

# The tester keeps scan mode high and shift enable low for the capture pulses,
# and holds rst_n high, since scan mode passes it straight to every core flop.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 1 [get_ports rst_n]

source $constraints_dir/ports.tcl
source $constraints_dir/crossings.tcl
