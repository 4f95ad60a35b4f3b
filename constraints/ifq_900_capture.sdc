# Rosasite-IFQ speed grade ifq_900, at-speed capture
# The base's constraints with the core clock at 1,111 ps in func, capture and
# bist; shift, the ring, TCK and every port budget are unchanged
# (Rosasite-IFQ plan, Speed grade ifq_900).
set ifq_clk_period 1111
# The flow also reads a copy of this file in its results folder, from the
# project's root.
set ifq_900_dir [file dirname [info script]]
if {![file exists $ifq_900_dir/ifq_capture.sdc]} {
    set ifq_900_dir constraints
}
source $ifq_900_dir/ifq_capture.sdc
