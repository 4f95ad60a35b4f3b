# Metal-only change of version 1.2 on the spare cells of 1.1's routed layout

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_start.odb 6_0_start.sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Lookups
proc instance {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "ECO: no instance $name"
    }
    return $inst
}

proc pin_net {inst_name pin} {
    set iterm [[instance $inst_name] findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "ECO: $inst_name/$pin is not connected"
    }
    return [$iterm getNet]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "ECO: net [$net getName] has no driver"
}

proc expect {condition message} {
    if {![uplevel 1 [list expr $condition]]} {
        error "ECO: $message"
    }
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [$box xCenter] [$box yCenter]]
}

# Spare list of the start layout
set free {}
set channel [open $::env(ECO_SPARES)]
foreach line [split [read $channel] "\n"] {
    if {$line eq "" || [string match "#*" $line] || [string match "instance,*" $line]} {
        continue
    }
    lassign [split $line ","] name cell cluster x y orientation use
    if {$use ne "free"} {
        continue
    }
    set inst [instance $name]
    expect {[[$inst getMaster] getName] eq $cell} "$name is not a $cell"
    lappend free $name
}
close $channel
puts "ECO: [llength $free] free spare cells in the list"

# The nearest free spare of a kind to a point, taken off the free list
proc take_spare {kind x y} {
    global free dbu
    set best ""
    set best_distance 0
    foreach name $free {
        set inst [instance $name]
        if {![string match "${kind}_*" [[$inst getMaster] getName]]} {
            continue
        }
        lassign [centre $inst] cx cy
        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $name
            set best_distance $distance
        }
    }
    expect {$best ne ""} "no free $kind spare left"
    set free [lsearch -all -inline -not -exact $free $best]
    puts [format "ECO: take %s (%s), %.1f um from where it is needed" $best $kind [expr {double($best_distance) / $dbu}]]
    return [instance $best]
}

proc cluster_net {spare level} {
    regexp {^(.*_\d+)_[a-z0-9]+_\d+$} [$spare getName] -> cluster
    set net [[ord::get_db_block] findNet ${cluster}_$level]
    expect {$net ne "NULL"} "no tie net ${cluster}_$level"
    return $net
}

# Edits, each logged, with the nets whose wires must go
set touched {}

proc touch {net} {
    global touched
    if {[lsearch -exact $touched $net] < 0} {
        lappend touched $net
    }
}

# The spares' tie nets are dont_touch, which also bars edits of their pins,
# so the flag is lifted for the one edit and set again.
proc reconnect {inst pin net} {
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        puts "ECO: disconnect [$inst getName]/$pin from [$old getName]"
        set kept [$old isDoNotTouch]
        $old setDoNotTouch 0
        $iterm disconnect
        $old setDoNotTouch $kept
        touch $old
    }
    puts "ECO: connect [$inst getName]/$pin to [$net getName]"
    set kept [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $kept
    touch $net
}

proc new_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    puts "ECO: new net $name"
    return $net
}

# Start points, checked against the structure they are expected to have

# The counter's increment, go_q and not ready_q, feeds bit 0 and the carry
# into bit 1.
set increment_gate [instance {u_cfg._1256_}]
set increment [[$increment_gate findITerm Y] getNet]
expect {[$increment getName] eq {u_cfg._0450_}} "the increment net has moved"
set increment_loads {}
foreach iterm [$increment getITerms] {
    if {![$iterm isOutputSignal]} {
        lappend increment_loads [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
    }
}
expect {[lsort $increment_loads] eq [lsort {{u_cfg._1257_ B} {u_cfg._1323_ A1}}]} \
    "the increment drives $increment_loads"
expect {[[driver_of [pin_net {u_cfg._1323_} Y]] getNet] eq [pin_net {u_cfg.window_stalls[0]$_SDFF_PP0_} D]} \
    "u_cfg._1323_ does not drive bit 0 of the counter"

# The increment is go_q and not ready_q, from their registers' inverted outputs.
expect {[pin_net {u_cfg._1256_} B] eq [pin_net {u_front.u_window.ready_q$_SDFF_PP0_} QN]} \
    "the increment does not read ready_q"
set go_inverter [[driver_of [pin_net {u_cfg._1256_} A]] getInst]
expect {[pin_net [$go_inverter getName] A] eq [pin_net {u_cfg.go_q$_SDFFE_PP0P_} QN]} \
    "the increment does not read go_q"

# The busy bit in true polarity, as the TAP's status synchronizer samples it
set busy [pin_net {u_tap.u_status_sync.stage1[1]$_DFF_P_} D]
set busy_inverter [[driver_of $busy] getInst]
expect {[pin_net [$busy_inverter getName] A] eq [pin_net {u_bist.busy_q$_SDFFE_PP0P_} QN]} \
    "the synchronizer does not sample busy_q"

# The IDCODE register's bits 28 and 29 and the capture term of IDCODE
set bit28 {u_tap.dr_shift[28]$_DFFE_PN0P_}
set bit29 {u_tap.dr_shift[29]$_DFFE_PN0P_}
set bit28_gate [[driver_of [pin_net $bit28 D]] getInst]
expect {[[$bit28_gate getMaster] getName] eq {AO221x1_ASAP7_75t_R}} "bit 28 is not driven by an AO221"
set idcode_capture [[$bit28_gate findITerm C] getNet]
set bit29_next [pin_net $bit29 D]

# Incremental routing, with the layers and adjustments of the floorplan
if {[env_var_exists_and_non_empty FASTROUTE_TCL]} {
    source $::env(FASTROUTE_TCL)
} else {
    set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
        $::env(ROUTING_LAYER_ADJUSTMENT)
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}
global_route -start_incremental

# Change 1: window_stalls
# A spare flop delays the BIST busy bit by one cycle, and a spare AO22 with
# its second product tied low ANDs the increment with the flop's QN.

lassign [centre $increment_gate] x y
set stall_gate [take_spare AO22x1 $x $y]
lassign [centre $stall_gate] x y
set busy_flop [take_spare DFFHQNx1 $x $y]

# The delayed bit is clocked from the leaf of the busy bit's own register,
# so that the hold check between the two sees no skew. That leaf is on the
# ungated part of the clk tree.
set leaf [pin_net {u_bist.busy_q$_SDFFE_PP0P_} CLK]
expect {[regexp {^clknet_leaf_\d+_clk$} [$leaf getName]]} "the busy bit is clocked by [$leaf getName]"
puts "ECO: clock the delayed busy bit from [$leaf getName]"

foreach inst [list $stall_gate $busy_flop] {
    $inst setDoNotTouch 0
}
set busy_seen_n [new_net eco_busy_seen_n]
set stall [new_net eco_window_stall]
reconnect $busy_flop CLK $leaf
reconnect $busy_flop D $busy
reconnect $busy_flop QN $busy_seen_n
reconnect $stall_gate A1 $increment
reconnect $stall_gate A2 $busy_seen_n
reconnect $stall_gate Y $stall
foreach load $increment_loads {
    lassign $load name pin
    reconnect [instance $name] $pin $stall
}

# Change 2: IDCODE version 2
# Bit 28 loses its capture term under IDCODE, and a spare AO22 with its
# second inputs tied high ORs that term into bit 29.
lassign [centre [instance $bit29]] x y
set idcode_gate [take_spare AO22x1 $x $y]
$idcode_gate setDoNotTouch 0
set tie_low [cluster_net $idcode_gate low]
set tie_high [cluster_net $idcode_gate high]
set bit29_new [new_net eco_idcode_bit29]
reconnect $bit28_gate C $tie_low
reconnect $idcode_gate A1 $bit29_next
reconnect $idcode_gate A2 $tie_high
reconnect $idcode_gate B1 $idcode_capture
reconnect $idcode_gate B2 $tie_high
reconnect $idcode_gate Y $bit29_new
reconnect [instance $bit29] D $bit29_new

foreach inst [list $stall_gate $busy_flop $idcode_gate] {
    $inst setDoNotTouch 1
}

# Spares taken, for the spare list and its check
set channel [open $::env(ECO_SPARE_USE) w]
puts $channel "instance,function,net"
foreach {inst pin function} [list \
    $busy_flop QN "window_stalls: inverted busy bit of the cycle before" \
    $stall_gate Y "window_stalls: increment without the stalls of a BIST run" \
    $idcode_gate Y "IDCODE version 2: bit 29 captures 1"] {
    puts $channel "[$inst getName],$function,[[[$inst findITerm $pin] getNet] getName]"
}
close $channel

# Routing of the touched nets
# No cell is added, removed, moved or resized, so only the nets whose pins
# changed lose their wires, and each is routed again in full. The tie nets
# are dont_touch for the timing repair only, so the router may take them.
puts "ECO: [llength $touched] nets to route again"
foreach net $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    puts "ECO: route [$net getName]"
}
global_route -end_incremental

detailed_route -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -or_seed 1 -verbose 1

if {![design_is_routed]} {
    error "ECO: the design has unrouted nets"
}
check_antennas -report_file $::env(REPORTS_DIR)/6_0_eco_antennas.log

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
