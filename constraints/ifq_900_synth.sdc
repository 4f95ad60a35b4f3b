# Rosasite-IFQ speed grade ifq_900, synthesis target
# Synthesis aims at 1,000 ps, 10% under the grade's period, because its
# estimate with ideal clocks and no wires came out about 110 ps short of the
# placed and routed fetch paths at 1,111 ps (runs/grade-02.rst). The layout
# and sign-off use the grade's own period.
set ifq_clk_period 1000
set ifq_900_dir [file dirname [info script]]
if {![file exists $ifq_900_dir/ifq_flow.sdc]} {
    set ifq_900_dir constraints
}
source $ifq_900_dir/ifq_flow.sdc
