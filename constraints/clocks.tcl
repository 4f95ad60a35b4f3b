# Clocks and the electrical setting of the ports, in ps and fF

# Core clock
# 800 MHz, unless a speed grade's SDC sets ifq_clk_period first (Rosasite-IFQ
# plan, Speed grade ifq_900). The tester shifts the chains at 100 MHz, so clk
# runs at the ring clock's rate in shift.
if {![info exists ifq_clk_period]} {
    set ifq_clk_period 1250
}
set clk_period $ifq_clk_period
if {$ifq_mode eq "shift"} {
    set clk_period 10000
}
create_clock -name clk -period $clk_period [get_ports clk]

# Ring clock
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

# Test clock
create_clock -name tck -period 40000 [get_ports tap_tck]

# Uncertainty
set_clock_uncertainty -setup 38 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The macros have a typical-corner view only, so their delays take 10% each way.
set macro_cells [get_lib_cells */fakeregfile_*]
set_timing_derate -cell_delay -early 0.90 $macro_cells
set_timing_derate -cell_delay -late 1.10 $macro_cells

# Drivers and loads
# The block's timing views are written without the drivers, which the view
# would otherwise count into every arc from an input (flow/handoff.tcl).
if {![info exists ::env(IFQ_TIMING_VIEW)]} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_inputs]
set_load 4 [all_outputs]
