# Floorplan and scan targets of a floorplan or placement DEF (CHECK_DEF, CHECK_STAGE)

set failed 0
proc verdict {item ok text} {
    if {$ok} {
        puts "pass  $item: $text"
    } else {
        puts "FAIL  $item: $text"
        incr ::failed
    }
}

# Settings
# Plain assignments in the flow's make files of SETTINGS are enough here,
# and a later file overrides an earlier one.
foreach file $::env(SETTINGS) {
    set channel [open $file]
    foreach line [split [read $channel] "\n"] {
        if {[regexp {^\s*(?:export\s+)?([A-Z_0-9]+)\s*[:?]?=\s*(.*?)\s*$} $line -> name value]} {
            set setting($name) $value
        }
    }
    close $channel
}

# Design
set lef_dir $::env(PLATFORM_DIR)/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $lef_dir/$setting(BANK_MASTER).lef
read_lef $lef_dir/$setting(RECORD_MASTER).lef
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
proc um {value} {
    expr {double($value) / $::dbu}
}
set core_width [um [expr {[$core xMax] - [$core xMin]}]]
set core_height [um [expr {[$core yMax] - [$core yMin]}]]

set banks {}
set records {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq $setting(BANK_MASTER)} {
        lappend banks $inst
    } elseif {$master eq $setting(RECORD_MASTER)} {
        lappend records $inst
    }
}
set by_x {}
foreach inst $banks {
    lappend by_x [list [[$inst getBBox] xMin] $inst]
}
set banks [lmap entry [lsort -integer -index 0 $by_x] {lindex $entry 1}]
set records [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $records]

# Utilization at the floorplan
# Cells (scan flops in) and macros over the core, taps left out. The outline
# is rounded to whole rows and sites, and repair at the floorplan resizes a
# few cells, so one point either way is allowed.
if {$::env(CHECK_STAGE) eq "floorplan"} {
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] in {CORE_WELLTAP ENDCAP}} {
            continue
        }
        set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
    set utilization [expr {100.0 * $area / ($core_width * $core_height)}]
    set target [expr {100.0 * $setting(FLOORPLAN_UTILIZATION)}]
    verdict utilization [expr {abs($utilization - $target) <= 1.0}] \
        [format "%.2f%% of a %.2f x %.2f um core, target %.0f%% +- 1" $utilization $core_width $core_height $target]
    set aspect [expr {$core_width / $core_height}]
    set shape $setting(FLOORPLAN_ASPECT)
    verdict outline [expr {abs($aspect - $shape) <= 0.01}] [format "width over height %.3f, target %s" $aspect $shape]
}

# Macro orientation and channels
# Banks west to east alternate MY and R0. A pair's pin edges face a channel
# of at least the set width, and neighbouring pairs abut back to back.
verdict macro_count [expr {[llength $banks] == 8 && [llength $records] == 2}] \
    "[llength $banks] queue banks, [llength $records] record macros"
set orientations [lmap inst $banks {$inst getOrient}]
verdict bank_orientation [expr {$orientations eq {MY R0 MY R0 MY R0 MY R0}}] $orientations
set gaps {}
for {set index 1} {$index < [llength $banks]} {incr index} {
    set west [[lindex $banks [expr {$index - 1}]] getBBox]
    set east [[lindex $banks $index] getBBox]
    lappend gaps [format %.2f [um [expr {[$east xMin] - [$west xMax]}]]]
}
set channels_ok 1
foreach gap $gaps index {1 2 3 4 5 6 7} {
    if {$index % 2 && $gap < $setting(BANK_CHANNEL_UM)} {
        set channels_ok 0
    }
    if {$index % 2 == 0 && $gap != 0} {
        set channels_ok 0
    }
}
verdict bank_channels $channels_ok "gaps west to east $gaps um, channels at least $setting(BANK_CHANNEL_UM)"
# The row's bottom edge lies at the level's set height above the core's
# bottom edge, or at its share of the core height, within the 2.16 um grid
# of the macro edges.
set bottoms [lsort -unique [lmap inst $banks {[$inst getBBox] yMin}]]
set row_offset [um [expr {[lindex $bottoms 0] - [$core yMin]}]]
if {[info exists setting(BANK_ROW_OFFSET_UM)]} {
    set planned $setting(BANK_ROW_OFFSET_UM)
} else {
    set planned [expr {$setting(BANK_ROW_FRACTION) * $core_height}]
}
verdict bank_row [expr {[llength $bottoms] == 1 && abs($row_offset - $planned) <= 1.08}] \
    [format "banks in one row whose bottom lies %.2f um above the core's, %.2f of its height, planned %.2f um" \
        $row_offset [expr {$row_offset / $core_height}] $planned]
lassign $records west_record east_record
set west_box [$west_record getBBox]
set east_box [$east_record getBBox]
set row_top [[[lindex $banks 0] getBBox] yMax]
verdict record_macros [expr {[$west_record getOrient] eq "MY" && [$west_box xMin] == [$core xMin]
    && [$east_record getOrient] eq "R0" && [$east_box xMax] == [$core xMax]
    && [$west_box yMin] >= $row_top && [$east_box yMin] >= $row_top}] \
    "west [$west_record getOrient] and east [$east_record getOrient], flush with the core edges, north of the bank row"

# Keep-outs
# A hard blockage covers each macro and its halo, no row reaches into it,
# and no cell stands in it.
set halo_x [expr {round($setting(MACRO_ROWS_HALO_X) * $dbu)}]
set halo_y [expr {round($setting(MACRO_ROWS_HALO_Y) * $dbu)}]
set keepouts {}
foreach inst [concat $banks $records] {
    set box [$inst getBBox]
    lappend keepouts [list [$inst getName] \
        [expr {max([$box xMin] - $halo_x, [$core xMin])}] [expr {[$box yMin] - $halo_y}] \
        [expr {min([$box xMax] + $halo_x, [$core xMax])}] [expr {[$box yMax] + $halo_y}]]
}
proc overlaps {box x0 y0 x1 y1} {
    expr {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]}
}
set blocked 0
foreach keepout $keepouts {
    lassign $keepout name x0 y0 x1 y1
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        if {![$blockage isSoft] && [$box xMin] <= $x0 && [$box yMin] <= $y0 && [$box xMax] >= $x1 && [$box yMax] >= $y1} {
            incr blocked
            break
        }
    }
}
verdict keepout_blockages [expr {$blocked == [llength $keepouts]}] \
    "$blocked of [llength $keepouts] macros under a hard blockage of their halo"
set intruders {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
        continue
    }
    set box [$inst getBBox]
    foreach keepout $keepouts {
        lassign $keepout name x0 y0 x1 y1
        if {[overlaps $box $x0 $y0 $x1 $y1]} {
            lappend intruders "[$inst getName] in $name"
        }
    }
}
foreach row [$block getRows] {
    set box [$row getBBox]
    foreach keepout $keepouts {
        lassign $keepout name x0 y0 x1 y1
        if {[overlaps $box $x0 $y0 $x1 $y1]} {
            lappend intruders "row [$row getName] in $name"
        }
    }
}
verdict keepout_clear [expr {![llength $intruders]}] \
    "[llength $intruders] cells or rows in macro halos [lrange $intruders 0 4]"

# Band densities
# Cell area over the free area of the band north of the bank row's halo and
# of the band south of it, record macros and their halos left out. Reported
# for the placed design, where it shows whether the row sits where the two
# bands' loads put it.
if {$::env(CHECK_STAGE) eq "placed"} {
    set row_south [expr {[lindex $bottoms 0] - $halo_y}]
    set row_north [expr {[[[lindex $banks 0] getBBox] yMax] + $halo_y}]
    set bands [list north $row_north [$core yMax] south [$core yMin] $row_south]
    set figures {}
    foreach {band y0 y1} $bands {
        set free [expr {double([$core xMax] - [$core xMin]) * ($y1 - $y0)}]
        foreach keepout $keepouts {
            lassign $keepout name kx0 ky0 kx1 ky1
            set overlap [expr {max(0, min($ky1, $y1) - max($ky0, $y0))}]
            set free [expr {$free - double($kx1 - $kx0) * $overlap}]
        }
        set used 0.0
        foreach inst [$block getInsts] {
            set master [$inst getMaster]
            if {[$master isBlock] || [$master getType] eq "CORE_SPACER" || ![$inst isPlaced]} {
                continue
            }
            set box [$inst getBBox]
            set y [$box yCenter]
            if {$y >= $y0 && $y < $y1} {
                set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
            }
        }
        lappend figures [format "%s %.1f%% of %.0f um2" $band [expr {100.0 * $used / $free}] [expr {$free / $dbu / $dbu}]]
    }
    puts "note  band_density: [join $figures {, }]"
}

# Pin sides
# Each prefix keeps to its edge. Clock and reset sit in the middle tenth of
# the north edge, and each fetch block's bits on its own half.
set sides {fetch_ north redirect_ north clk north rst_n north mop_ south credit_ south ring_ west tap_ west scan_ west}
set misplaced {}
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
set tenth [expr {([$die xMax] - [$die xMin]) / 20}]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set expected ""
    foreach {prefix side} $sides {
        if {[string match $prefix* $name]} {
            set expected $side
            break
        }
    }
    set bpin [lindex [$bterm getBPins] 0]
    if {$bpin eq "" || [$bpin getPlacementStatus] in {NONE UNPLACED}} {
        lappend misplaced "$name unplaced"
        continue
    }
    set box [$bpin getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    switch -- $expected {
        north { set ok [expr {[$box yMax] == [$die yMax]}] }
        south { set ok [expr {[$box yMin] == [$die yMin]}] }
        west { set ok [expr {[$box xMin] == [$die xMin]}] }
        default { set ok 0 }
    }
    if {$name in {clk rst_n} && abs($x - $middle) > $tenth} {
        set ok 0
    }
    if {[regexp {^fetch_(data|live|pc|ckpt|start|taken|blk_valid)\[([0-9]+)\]$} $name -> port bit]} {
        set width [dict get {data 512 live 32 pc 76 ckpt 16 start 8 taken 2 blk_valid 2} $port]
        if {($bit < $width / 2) != ($x < $middle)} {
            set ok 0
        }
    }
    if {!$ok} {
        lappend misplaced $name
    }
}
verdict pin_sides [expr {![llength $misplaced]}] \
    "[llength $misplaced] ports off their side [lrange $misplaced 0 4]"

# Routing layers
# Signals keep to the set top layer, which must not pass M7, and so do the
# port pins. Supply straps on M8 and M9 are special nets and not counted.
set tech [ord::get_db_tech]
set top_level [[$tech findLayer M7] getRoutingLevel]
set top_signal [$tech findLayer $setting(MAX_ROUTING_LAYER)]
verdict routing_setting [expr {[$top_signal getRoutingLevel] <= $top_level}] \
    "signals route up to $setting(MAX_ROUTING_LAYER), limit M7"
set high {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
                lappend high [$bterm getName]
            }
        }
    }
}
verdict routing_layers [expr {![llength $high]}] "[llength $high] signal pins above M7 [lrange $high 0 4]"

# Scan replacement
# Every flop but those of the reset synchronizer and the TAP is a scan flop.
set plain {}
set scan 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master]} {
        incr scan
    } elseif {[string match DFF* $master] && ![string match $setting(SPARE_PREFIX)* [$inst getName]]} {
        set excluded 0
        foreach pattern $setting(SCAN_EXCLUDE) {
            if {[string match $pattern [$inst getName]]} {
                set excluded 1
            }
        }
        if {!$excluded} {
            lappend plain [$inst getName]
        }
    }
}
verdict scan_flops [expr {$scan > 0 && ![llength $plain]}] \
    "$scan scan flops, [llength $plain] plain flops outside the reset synchronizer and TAP [lrange $plain 0 4]"

# Spare cells
# Once placed, every cluster holds the planned mix and its two tie cells.
# A free spare has each input on a tie net of its own cluster and each
# output open, and no other cell shares those nets, so spare flops are on no
# clock or chain. A spare that an ECO took (SPARE_USE, the ECO's list) drives
# a load and has at least one input off the ties, and the tie nets may then
# also hold pins that the ECO tied. A cluster stays within a few microns of
# its first cell.
if {$::env(CHECK_STAGE) eq "placed"} {
    set mix {
        NAND2x1 2 NOR2x1 2 INVx2 2 AOI21x1 1 OAI21x1 1 AOI22x1 1 XOR2x1 1 AO22x1 1 BUFx4 1
        DFFHQNx1 1 DFFASRHQNx1 1 TIELOx1 1 TIEHIx1 1
    }
    set mix [lsort -stride 2 $mix]
    set taken {}
    if {[info exists ::env(SPARE_USE)] && $::env(SPARE_USE) ne ""} {
        set channel [open $::env(SPARE_USE)]
        foreach line [lrange [split [string trim [read $channel]] "\n"] 1 end] {
            lappend taken [lindex [split $line ","] 0]
        }
        close $channel
    }
    array set cluster_masters {}
    array set cluster_origin {}
    set spare_faults {}
    set spares 0
    set used 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![regexp "^$setting(SPARE_PREFIX)(\\d+)_" $name -> cluster]} {
            continue
        }
        set master [regsub {_ASAP7_75t_\w+$} [[$inst getMaster] getName] ""]
        dict incr cluster_masters($cluster) $master
        set is_tie [string match TIE* $master]
        if {!$is_tie} {
            incr spares
        }
        set box [$inst getBBox]
        if {![info exists cluster_origin($cluster)]} {
            set cluster_origin($cluster) [list [$box xMin] [$box yMin]]
        }
        lassign $cluster_origin($cluster) x0 y0
        if {abs([$box xMin] - $x0) > 10 * $dbu || abs([$box yMin] - $y0) > 10 * $dbu} {
            lappend spare_faults "$name stands apart from its cluster"
        }
        set ties [list $setting(SPARE_PREFIX)${cluster}_low $setting(SPARE_PREFIX)${cluster}_high]
        set in_use [expr {[lsearch -exact $taken $name] >= 0}]
        set loads 0
        set untied 0
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND}} {
                continue
            }
            set net [$iterm getNet]
            set pin [[$iterm getMTerm] getName]
            if {[$iterm isOutputSignal]} {
                if {$is_tie} {
                    continue
                }
                if {$net ne "NULL" && [llength [$net getITerms]] > 1} {
                    incr loads
                    if {!$in_use} {
                        lappend spare_faults "free $name/$pin drives a load"
                    }
                }
                continue
            }
            if {$net eq "NULL"} {
                lappend spare_faults "$name/$pin is open"
                continue
            }
            if {[$net getName] ni $ties} {
                incr untied
                if {!$in_use} {
                    lappend spare_faults "free $name/$pin is on [$net getName]"
                }
                continue
            }
            foreach other [$net getITerms] {
                set owner [[$other getInst] getName]
                if {[$other isOutputSignal]} {
                    if {![string match TIE* [[[$other getInst] getMaster] getName]]} {
                        lappend spare_faults "$name/$pin is driven by $owner"
                    }
                } elseif {![string match "$setting(SPARE_PREFIX)${cluster}_*" $owner]
                          && (![llength $taken] || [string match "$setting(SPARE_PREFIX)*" $owner])} {
                    lappend spare_faults "$name/$pin shares a net with $owner"
                }
            }
        }
        if {$in_use} {
            if {!$loads} {
                lappend spare_faults "taken $name drives nothing"
            }
            if {!$untied} {
                lappend spare_faults "taken $name is still tied"
            }
            if {$loads && $untied} {
                incr used
            }
        }
    }
    foreach name $taken {
        if {[$block findInst $name] eq "NULL"} {
            lappend spare_faults "taken $name is not in the layout"
        }
    }
    set wrong_mix {}
    foreach cluster [lsort [array names cluster_masters]] {
        if {[lsort -stride 2 $cluster_masters($cluster)] ne $mix} {
            lappend wrong_mix $cluster
        }
    }
    set clusters [array size cluster_masters]
    verdict spare_cells [expr {$clusters == $setting(SPARE_CLUSTERS) && ![llength $wrong_mix]}] \
        "$spares spare cells in $clusters clusters, $setting(SPARE_CLUSTERS) planned, [llength $wrong_mix] clusters off the planned mix [lrange $wrong_mix 0 4]"
    verdict spare_ties [expr {$spares > 0 && ![llength $spare_faults]}] \
        "$used of [llength $taken] taken spares in use, [expr {$spares - $used}] free, [llength $spare_faults] faults in ties, loads and cluster spread"
    foreach fault $spare_faults {
        puts "      $fault"
    }
}

# Scan chains
# Until the chains are stitched, each scan flop takes its own output on SI.
# Once stitched, every scan_in port leads through SI pins, buffers and
# lockup latches to its scan_out port. The chains must number as set, differ
# in length by at most two flops, begin and end on ring_clk flops, and have a
# lockup latch wherever the clock changes.
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# Clock port that reaches a clock pin through buffers, inverters and gates.
proc clock_port {iterm} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [driver_of $net]
        if {$driver eq ""} {
            return ""
        }
        set cell [$driver getInst]
        set iterm ""
        foreach pin {CLK A} {
            set candidate [$cell findITerm $pin]
            if {$candidate ne "NULL"} {
                set iterm $candidate
                break
            }
        }
        if {$iterm eq ""} {
            return ""
        }
    }
    return ""
}

# Cell that drives a net, through any buffers or inverters that repair has put
# in, clock inverters (CKINV) among them.
proc source_cell {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver [driver_of $net]
        if {$driver eq ""} {
            return ""
        }
        set cell [$driver getInst]
        if {![regexp {^(BUF|HB|INV|CKINV)} [[$cell getMaster] getName]]} {
            return $cell
        }
        set net [[$cell findITerm A] getNet]
    }
    return ""
}

# Scan inputs (SI of scan flops, D of lockup latches) and ports that a net
# reaches, through buffers and inverters.
proc chain_loads {net} {
    set loads {}
    set ports {}
    set nets [list $net]
    for {set depth 0} {$depth < 16 && [llength $nets]} {incr depth} {
        set further {}
        foreach net $nets {
            foreach bterm [$net getBTerms] {
                lappend ports [$bterm getName]
            }
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set cell [$iterm getInst]
                set master [[$cell getMaster] getName]
                set pin [[$iterm getMTerm] getName]
                if {([string match SDF* $master] && $pin eq "SI") || ([string match DLL* $master] && $pin eq "D")} {
                    lappend loads $iterm
                } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
                    lappend further [[$cell findITerm Y] getNet]
                }
            }
        }
        set nets $further
    }
    list $loads $ports
}

set stitched 0
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        set net [[$inst findITerm SI] getNet]
        if {$net eq "NULL" || [source_cell $net] ne $inst} {
            incr stitched
        }
    }
}
if {!$stitched} {
    puts "skip  scan_chains: not stitched yet, every SI takes its own flop's output"
} else {
    set lengths {}
    set chain_faults {}
    for {set chain 0} {$chain < $setting(SCAN_CHAINS)} {incr chain} {
        set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
        set scan_out "scan_out\[$chain\]"
        set clocks {}
        set lockup 0
        set length 0
        set ended 0
        while {!$ended && $length <= $scan} {
            lassign [chain_loads $net] loads ports
            if {$scan_out in $ports} {
                set ended 1
                break
            }
            if {[llength $loads] != 1} {
                break
            }
            set iterm [lindex $loads 0]
            set cell [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "D"} {
                set lockup 1
                set net [[$cell findITerm Q] getNet]
                continue
            }
            set clock [clock_port [$cell findITerm CLK]]
            if {[llength $clocks] && $clock ne [lindex $clocks end] && !$lockup} {
                lappend chain_faults "chain $chain changes clock at [$cell getName] without a lockup latch"
            }
            lappend clocks $clock
            set lockup 0
            incr length
            set net [[$cell findITerm QN] getNet]
        }
        if {!$ended} {
            lappend chain_faults "chain $chain does not reach $scan_out"
        }
        if {[lindex $clocks 0] ne "ring_clk" || [lindex $clocks end] ne "ring_clk"} {
            lappend chain_faults "chain $chain does not begin and end on ring_clk flops"
        }
        lappend lengths $length
    }
    set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
    verdict scan_chains [expr {![llength $chain_faults] && $spread <= 2}] \
        "[llength $lengths] chains of [lsort -integer -unique $lengths] flops, spread $spread [lrange $chain_faults 0 3]"
    set total [tcl::mathop::+ {*}$lengths]
    verdict scan_coverage [expr {$total == $scan}] "$total of $scan scan flops on the chains"
}

puts "$::failed failed"
exit [expr {$::failed ? 1 : 0}]
