# Scan chains stitched by placement, then the checks after global placement

set block [ord::get_db_block]
set chain_count $::env(SCAN_CHAINS)

proc scan_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc scan_is_buffer {inst} {
    regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]
}

# Clock port behind a clock pin, through buffers, inverters and clock gates
proc scan_clock_port {iterm} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [scan_driver $net]
        if {$driver eq ""} {
            return ""
        }
        set cell [$driver getInst]
        set master [[$cell getMaster] getName]
        if {[string match ICG* $master]} {
            set iterm [$cell findITerm CLK]
        } elseif {[scan_is_buffer $cell]} {
            set iterm [$cell findITerm A]
        } else {
            return ""
        }
    }
    return ""
}

# Cell behind a net, past buffers and inverters
proc scan_source_cell {net} {
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        set driver [scan_driver $net]
        if {$driver eq ""} {
            return ""
        }
        set cell [$driver getInst]
        if {![scan_is_buffer $cell]} {
            return $cell
        }
        set net [[$cell findITerm A] getNet]
    }
    return ""
}

# Data pins that a net reaches, past buffers and inverters
proc scan_data_loads {net} {
    set loads {}
    set nets [list $net]
    for {set depth 0} {$depth < 16 && [llength $nets]} {incr depth} {
        set further {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set cell [$iterm getInst]
                if {[scan_is_buffer $cell]} {
                    lappend further [[$cell findITerm Y] getNet]
                } elseif {[[$iterm getMTerm] getName] eq "D"} {
                    lappend loads $cell
                }
            }
        }
        set nets $further
    }
    return $loads
}

proc scan_center {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc scan_port_location {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "scan port $name is missing"
    }
    scan_center [[lindex [$bterm getBPins] 0] getBBox]
}

# Scan flops and their clocks
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        lappend flops $inst
        set flop_clock($inst) [scan_clock_port [$inst findITerm CLK]]
        if {$flop_clock($inst) ni {clk ring_clk}} {
            error "scan flop [$inst getName] is clocked from '$flop_clock($inst)'"
        }
    }
}
set flop_count [llength $flops]

# Synchronizers
# A flop whose D comes straight from a register of another clock is a first
# stage. It is kept in the chain just ahead of the flop it feeds, so that its
# output still reaches only its second stage and no chain ends on it.
foreach inst $flops {
    set source [scan_source_cell [[$inst findITerm D] getNet]]
    if {$source eq "" || [[$source getMaster] isBlock] || [$source findITerm CLK] eq "NULL"} {
        continue
    }
    set source_clock [scan_clock_port [$source findITerm CLK]]
    if {$source_clock eq $flop_clock($inst)} {
        continue
    }
    set next [scan_data_loads [[$inst findITerm QN] getNet]]
    if {[llength $next] != 1 || ![info exists flop_clock([lindex $next 0])] || $flop_clock([lindex $next 0]) ne $flop_clock($inst)} {
        error "synchronizer stage [$inst getName] does not feed exactly one scan flop of its clock"
    }
    set second_stage($inst) [lindex $next 0]
    set in_pair([lindex $next 0]) 1
}

# Units of the ordering
# A unit is a flop or a synchronizer pair, placed at its first flop.
set clock_units(ring_clk) {}
set clock_units(clk) {}
foreach inst $flops {
    if {[info exists in_pair($inst)]} {
        continue
    }
    set members [list $inst]
    if {[info exists second_stage($inst)]} {
        lappend members $second_stage($inst)
    }
    lassign [scan_center [$inst getBBox]] x y
    lappend clock_units($flop_clock($inst)) [list $x $y $members]
}

# Takes units from the front of a list until they hold the given number of
# flops. A pair that would overshoot waits for the next single flop.
proc scan_take {list_name count} {
    upvar $list_name list
    set taken {}
    set held 0
    while {$held < $count} {
        set index -1
        for {set candidate 0} {$candidate < [llength $list]} {incr candidate} {
            if {$held + [llength [lindex $list $candidate 2]] <= $count} {
                set index $candidate
                break
            }
        }
        if {$index < 0} {
            error "no scan unit fits the $count flops asked for"
        }
        set unit [lindex $list $index]
        set list [lreplace $list $index $index]
        lappend taken $unit
        incr held [llength [lindex $unit 2]]
    }
    return $taken
}

proc scan_flop_total {units} {
    set total 0
    foreach unit $units {
        incr total [llength [lindex $unit 2]]
    }
    return $total
}

# Greedy nearest-neighbour path through units from a point
proc scan_path_from {units x y} {
    set path {}
    while {[llength $units]} {
        set best 0
        set best_distance -1
        set index 0
        foreach unit $units {
            set distance [expr {abs([lindex $unit 0] - $x) + abs([lindex $unit 1] - $y)}]
            if {$best_distance < 0 || $distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
            incr index
        }
        set unit [lindex $units $best]
        set units [lreplace $units $best $best]
        lappend path $unit
        lassign $unit x y
    }
    return $path
}

# Chain lengths
# The flops are shared out so that lengths differ by one at most.
set base_length [expr {$flop_count / $chain_count}]
set longer [expr {$flop_count % $chain_count}]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set target_length($chain) [expr {$base_length + ($chain < $longer)}]
}

# Ring flops at both ends
# The west-edge scan ports are taken south to north, and each takes the
# next group of ring flops in the same order, so that every chain begins
# beside scan_in and ends beside scan_out.
set ring_total [scan_flop_total $clock_units(ring_clk)]
set ends [expr {2 * $chain_count}]
if {$ring_total < $ends} {
    error "$ring_total ring flops cannot begin and end $chain_count chains"
}
set ports {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    foreach kind {scan_in scan_out} {
        lassign [scan_port_location $block "$kind\[$chain\]"] x y
        lappend ports [list $y $x $kind $chain]
    }
}
set ports [lsort -integer -index 0 $ports]
set ring_units [lsort -integer -index 1 $clock_units(ring_clk)]
set group 0
foreach port $ports {
    lassign $port y x kind chain
    set size [expr {$ring_total / $ends + ($group < $ring_total % $ends)}]
    set taken [scan_take ring_units $size]
    if {$kind eq "scan_in"} {
        set head_units($chain) [scan_path_from $taken $x $y]
    } else {
        set tail_units($chain) [lreverse [scan_path_from $taken $x $y]]
    }
    incr group
}

# Core flops in stripes
# Chains take horizontal stripes of the core south to north, in the order
# of their ports. Each runs east along the southern half of its stripe and
# back west along the northern half.
set chain_order {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    lassign [scan_port_location $block "scan_in\[$chain\]"] x y
    lappend chain_order [list $y $chain]
}
set core_units [lsort -integer -index 1 $clock_units(clk)]
foreach entry [lsort -integer -index 0 $chain_order] {
    set chain [lindex $entry 1]
    set ring_flops [expr {[scan_flop_total $head_units($chain)] + [scan_flop_total $tail_units($chain)]}]
    set stripe [scan_take core_units [expr {$target_length($chain) - $ring_flops}]]
    set stripe [lsort -integer -index 1 $stripe]
    set half [expr {[llength $stripe] / 2}]
    set outward [lsort -integer -index 0 [lrange $stripe 0 [expr {$half - 1}]]]
    set back [lsort -integer -decreasing -index 0 [lrange $stripe $half end]]
    set core_path($chain) [concat $outward $back]
}
if {[llength $core_units] || [llength $ring_units]} {
    error "[llength $core_units] core and [llength $ring_units] ring units were left off the chains"
}

# Stitching
# SDFH has only QN, so each flop holds the inverse of the one before it.
# A lockup latch, open while the launching clock is low, goes wherever the
# chain passes to the other clock, so that skew between the two trees
# cannot make a shift slip.
set lockup_master [[ord::get_db] findMaster DLLx1_ASAP7_75t_R]
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set description [open $::env(RESULTS_DIR)/scan_chains.tsv w]
puts $description "chain\tposition\tcell\tinstance\tclock\tinversion"
set lockup_count 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set order {}
    foreach unit [concat $head_units($chain) $core_path($chain) $tail_units($chain)] {
        lappend order {*}[lindex $unit 2]
    }

    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set previous_net [$scan_in getNet]
    if {$previous_net eq "NULL"} {
        set previous_net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $scan_in connect $previous_net
    }
    set previous ""
    set position 0
    set lockups 0
    foreach inst $order {
        if {$previous ne "" && $flop_clock($previous) ne $flop_clock($inst)} {
            set name lockup_${chain}_$lockups
            set latch [odb::dbInst_create $block $lockup_master $name]
            lassign [$previous getLocation] x y
            $latch setLocation $x $y
            $latch setPlacementStatus PLACED
            [$latch findITerm D] connect $previous_net
            [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
            set previous_net [odb::dbNet_create $block ${name}_q]
            [$latch findITerm Q] connect $previous_net
            puts $description "$chain\t$position\tlockup\t$name\t$flop_clock($previous)\t[expr {$position % 2}]"
            incr lockups
        }
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $previous_net
        set name [string map {\\ {}} [$inst getName]]
        puts $description "$chain\t$position\tflop\t$name\t$flop_clock($inst)\t[expr {$position % 2}]"
        set previous_net [[$inst findITerm QN] getNet]
        set previous $inst
        incr position
    }
    if {$flop_clock([lindex $order 0]) ne "ring_clk" || $flop_clock($previous) ne "ring_clk"} {
        error "chain $chain does not begin and end on ring_clk flops"
    }

    # Output port
    # The RTL ties scan_out low. The tie cell goes, and a buffer beside the
    # last flop drives what it drove, so that the port load and its wire to
    # the edge stay off the flop's own net.
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set tie [scan_source_cell [$scan_out getNet]]
    if {$tie eq "" || ![string match TIE* [[$tie getMaster] getName]]} {
        error "scan_out\[$chain\] is not driven by a tie cell"
    }
    foreach iterm [$tie getITerms] {
        if {[$iterm isOutputSignal]} {
            set tie_net [$iterm getNet]
        }
    }
    if {[llength [$tie_net getITerms]] + [llength [$tie_net getBTerms]] != 2} {
        error "the tie cell of scan_out\[$chain\] drives more than the port"
    }
    odb::dbInst_destroy $tie
    set buffer [odb::dbInst_create $block $buffer_master scan_out_${chain}_buffer]
    lassign [$previous getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $previous_net
    [$buffer findITerm Y] connect $tie_net

    puts $description "# chain $chain: scan_in\[$chain\] to scan_out\[$chain\], $position flops, $lockups lockup latches, output inversion [expr {$position % 2}]"
    set chain_length($chain) $position
    incr lockup_count $lockups
}
close $description

# Supplies of the new cells
global_connect

set lengths [lmap chain [lsort -integer [array names chain_length]] {set chain_length($chain)}]
puts "Scan chains: $chain_count chains of [lsort -integer -unique $lengths] flops, $flop_count flops, [llength [array names second_stage]] synchronizer pairs, $lockup_count lockup latches"
if {[tcl::mathop::+ {*}$lengths] != $flop_count} {
    error "the chains hold [tcl::mathop::+ {*}$lengths] of $flop_count scan flops"
}
