# Rosasite-IFQ, for the layout flow
set ifq_mode flow

# The flow also reads a copy of this file in its results folder, from the
# project's root, where the pieces are not beside it.
set constraints_dir [file dirname [info script]]
if {![file exists $constraints_dir/clocks.tcl]} {
    set constraints_dir constraints
}
source $constraints_dir/clocks.tcl
source $constraints_dir/ports.tcl
source $constraints_dir/crossings.tcl

# Test controls
# scan_en and scan_mode stay free here, so that repair sees the shift paths.
# They change only between shift and capture, at the 10 ns shift rate, so each
# gets the shift period, its 4 ns outside included, and no hold check.
set test_controls [get_ports {scan_en scan_mode}]
set_input_delay {*}$ring_clock -max 4000 $test_controls
set_input_delay {*}$ring_clock -min 0 $test_controls
set_max_delay 10000 -from $test_controls
set_false_path -hold -from $test_controls
