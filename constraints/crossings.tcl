# Clock-domain crossings and asynchronous inputs

# Synthesis keeps the hierarchy and joins its levels with slashes, while the
# layout is flat with dotted names, so each inner name is tried both ways.
proc inner {kind pattern} {
    set kept [get_$kind -quiet [string map {. /} $pattern]]
    if {[llength $kept]} {
        return $kept
    }
    return [get_$kind $pattern]
}

# Each crossing below is bounded to one period of the faster clock, measured
# without clock latency, and has its hold check cut because the first stage
# may go metastable by design. No clock groups are declared, so a path between
# clocks that is missing here is still timed and shows up as a violation.

# Ring configuration into the core
# The update toggle, the ring's reset level and the snapshot request pass
# u_cfg.u_sync. cfg_q loads the held configuration after a change of the
# synchronized toggle or reset level, and once after each core reset without
# waiting for either, which is safe only because software must not update or
# reset the ring in the six clk cycles after rst_n rises.
set ring_to_core [inner pins {u_cfg.u_sync.stage1*/D u_cfg.cfg_q*/D}]
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks ring_clk] -to $ring_to_core
set_false_path -hold -from [get_clocks ring_clk] -to $ring_to_core

# Snapshot into the ring
# The acknowledge toggle passes u_ring.u_ack_sync, and the chain loads the held
# snapshot only once the synchronized acknowledge matches its request. The ring
# does not compare them in the three ring_clk cycles after a ring reset, while
# the acknowledge may still be the core's answer from before the reset, so a
# match is always an answer.
set core_to_ring [inner pins {u_ring.u_ack_sync.stage1*/D u_ring.chain*/D}]
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks clk] -to $core_to_ring
set_false_path -hold -from [get_clocks clk] -to $core_to_ring

# BIST select into the core
# The run level passes u_cfg.u_sync, and u_bist.sel_q takes the select held in
# the TAP only at the start that the synchronized level gives.
set tap_to_core [inner pins {u_cfg.u_sync.stage1*/D u_bist.sel_q*/D}]
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks tck] -to $tap_to_core
set_false_path -hold -from [get_clocks tck] -to $tap_to_core

# BIST status into the TAP
# Done, busy and the fail bits all pass u_tap.u_status_sync.
set core_to_tap [inner pins {u_tap.u_status_sync.stage1*/D}]
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks clk] -to $core_to_tap
set_false_path -hold -from [get_clocks clk] -to $core_to_tap

# SCAN_CFG
# The TAP writes SCAN_CFG before scan_mode rises, and the clock gates and macro
# enables read it only while scan_mode is high, so it is static for clk.
set scan_config [inner cells {u_tap.scan_cfg_q*}]
set_max_delay -ignore_clock_latency $clk_period -from $scan_config -to [get_clocks clk]
set_false_path -hold -from $scan_config -to [get_clocks clk]

# Core reset
# rst_n asserts without a clock and is released through u_core_rst, so outside
# the scan modes it is bounded like a crossing and has no hold check. The flow
# keeps the hold check of shift (ports.tcl).
if {$ifq_mode in {func bist flow}} {
    set_max_delay -ignore_clock_latency $clk_period -from [get_ports rst_n]
}
if {$ifq_mode in {func bist}} {
    set_false_path -hold -from [get_ports rst_n]
}
