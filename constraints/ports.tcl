# Port budgets, counted from the mean clock arrival at the registers

source /opt/signoff/sdc.tcl

set core_clock [at_mean_arrival clk]
set ring_clock [at_mean_arrival ring_clk]
set tap_clock [at_mean_arrival tck]

# Core interfaces
set fetch_budget 560
set redirect_budget 680
set credit_budget 625
set output_budget 500
# In shift the tester drives every core port at 100 MHz with a 4 ns budget.
if {$ifq_mode eq "shift"} {
    set fetch_budget 4000
    set redirect_budget 4000
    set credit_budget 4000
    set output_budget 4000
}

# Fetch
set fetch_inputs [get_ports {fetch_valid fetch_blk_valid* fetch_data* fetch_start* fetch_live* fetch_taken* fetch_pc* fetch_ckpt*}]
set_input_delay {*}$core_clock -max $fetch_budget $fetch_inputs
set_input_delay {*}$core_clock -min 0 $fetch_inputs
set_output_delay {*}$core_clock -max $output_budget [get_ports fetch_ready]
set_output_delay {*}$core_clock -min 0 [get_ports fetch_ready]

# Redirect
set_input_delay {*}$core_clock -max $redirect_budget [get_ports redirect_valid]
set_input_delay {*}$core_clock -min 0 [get_ports redirect_valid]

# Decode
set_output_delay {*}$core_clock -max $output_budget [get_ports mop_*]
set_output_delay {*}$core_clock -min 0 [get_ports mop_*]
set_input_delay {*}$core_clock -max $credit_budget [get_ports credit_return*]
set_input_delay {*}$core_clock -min 0 [get_ports credit_return*]

# Core reset
# In shift the tester drives rst_n straight past the reset synchronizer, as a port of clk.
# Once the tree is built, the flow takes the hold side of that, so that hold
# repair sees the removal checks at the synchronizer. Setup keeps the crossing
# bound of func, and synthesis and placement see no change.
if {$ifq_mode eq "shift"} {
    set_input_delay {*}$core_clock -max 4000 [get_ports rst_n]
    set_input_delay {*}$core_clock -min 0 [get_ports rst_n]
} elseif {$ifq_mode eq "flow" && [info exists ::clock_tree_built] && $::clock_tree_built} {
    set_input_delay {*}$core_clock -min 0 [get_ports rst_n]
}

# Ring
set ring_inputs [get_ports {ring_rst_n ring_sin ring_shift ring_capture ring_update}]
set_input_delay {*}$ring_clock -max 4000 $ring_inputs
set_input_delay {*}$ring_clock -min 0 $ring_inputs
set_output_delay {*}$ring_clock -max 4000 [get_ports ring_sout]
set_output_delay {*}$ring_clock -min 0 [get_ports ring_sout]

# Scan chains
# Every chain starts and ends on a ring flop, so the scan ports belong to ring_clk in every mode.
set_input_delay {*}$ring_clock -max 4000 [get_ports scan_in*]
set_input_delay {*}$ring_clock -min 0 [get_ports scan_in*]
set_output_delay {*}$ring_clock -max 4000 [get_ports scan_out*]
set_output_delay {*}$ring_clock -min 0 [get_ports scan_out*]

# TAP
# tap_trst_n asserts without a clock. Its delay times the release against tck,
# as recovery and removal at the TAP's flops.
# tap_tdo leaves on the falling edge of tck and is taken on the next rising one.
set tap_inputs [get_ports {tap_tms tap_tdi tap_trst_n}]
set_input_delay {*}$tap_clock -max 16000 $tap_inputs
set_input_delay {*}$tap_clock -min 0 $tap_inputs
set_output_delay {*}$tap_clock -max 16000 [get_ports tap_tdo]
set_output_delay {*}$tap_clock -min 0 [get_ports tap_tdo]
