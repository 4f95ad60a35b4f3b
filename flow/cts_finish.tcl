# After the clock tree

set block [ord::get_db_block]

# Net that a buffer or inverter of the tree takes its input from
proc tree_input {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set cell [$iterm getInst]
            if {![regexp {^(BUF|INV)} [[$cell getMaster] getName]]} {
                return ""
            }
            return [list [[$cell findITerm A] getNet] [string match INV* [[$cell getMaster] getName]]]
        }
    }
    return ""
}

# Leaves of the register tree
# A leaf net drives register clock pins and reaches the root net through
# buffers alone, with no clock gate or inverter on the way.
proc register_leaves {root} {
    set leaves {}
    foreach net [[ord::get_db_block] getNets] {
        set drives_register 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"
                && [regexp {^(SDF|DFF)H} [[[$iterm getInst] getMaster] getName]]} {
                set drives_register 1
                break
            }
        }
        if {!$drives_register || [$net getName] eq $root} {
            continue
        }
        set inverted 0
        set up $net
        for {set depth 0} {$depth < 32} {incr depth} {
            set step [tree_input $up]
            if {$step eq ""} {
                break
            }
            lassign $step up inversion
            set inverted [expr {$inverted ^ $inversion}]
            if {[$up getName] eq $root} {
                if {!$inverted} {
                    lappend leaves $net
                }
                break
            }
        }
    }
    return $leaves
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
}

# Macro clock pins
# A macro clock pin loads a net as much as 60 register clock pins, so each
# macro gets a buffer of its own beside its pins. The buffer hangs on the
# net that feeds the leaf buffer nearest the macro, which puts it at the
# level of the leaf buffers and clocks the macro with the registers around it.
set dbu [$block getDbUnitsPerMicron]
set leaves_of [dict create]
set macros [dict create]
foreach entry $::macro_clock_pins {
    lassign $entry inst_name pin root
    dict lappend macros $inst_name $pin
    dict set root_of $inst_name $root
}
dict for {inst_name pins} $macros {
    set root [dict get $root_of $inst_name]
    if {![dict exists $leaves_of $root]} {
        set leaves [register_leaves $root]
        if {![llength $leaves]} {
            error "clock $root has no register leaves to take the macro clock pins"
        }
        dict set leaves_of $root [lmap net $leaves {list $net {*}[[driver_of $net] getLocation]}]
    }
    set inst [$block findInst $inst_name]
    lassign [[$inst findITerm [lindex $pins 0]] getAvgXY] found x y
    set best ""
    foreach leaf [dict get $leaves_of $root] {
        lassign $leaf net leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    set leaf_buffer [driver_of $best]
    set feed [[$leaf_buffer findITerm A] getNet]
    set load_pins {}
    foreach pin $pins {
        [$inst findITerm $pin] connect $feed
        lappend load_pins [get_pins -of_objects [get_cells $inst_name] -filter "name == $pin"]
    }
    insert_buffer -buffer_cell $::env(CTS_MACRO_BUF) -load_pins $load_pins \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name clkbuf_macro -net_name clknet_macro
    puts [format "Clock tree: %s on %s beside %s, %.1f um away" $inst_name [$feed getName] \
        [$leaf_buffer getName] [expr {double($best_distance) / $dbu}]]
}
# Late capture
# A level may name registers whose paths from the fetch ports miss by a few
# picoseconds while what they launch has slack to spare (CLOCK_DELAY, pairs
# of a register pattern and a buffer). Their clock pins on each leaf net get
# one such buffer behind the tree, so they capture that much later.
if {[info exists ::env(CLOCK_DELAY)] && [llength $::env(CLOCK_DELAY)]} {
    set delayed [dict create]
    foreach {pattern buffer} $::env(CLOCK_DELAY) {
        set cells [get_cells -quiet $pattern]
        if {![llength $cells]} {
            error "CLOCK_DELAY: no register matches $pattern"
        }
        foreach cell $cells {
            set pin [get_pins -of_objects $cell -filter "name == CLK"]
            dict lappend delayed [list [get_full_name [get_nets -of_objects $pin]] $buffer] $pin
        }
    }
    dict for {key pins} $delayed {
        lassign $key net buffer
        insert_buffer -buffer_cell $buffer -load_pins $pins -buffer_name clkdelay -net_name clknet_delay
        puts "Clock tree: [llength $pins] clock pins on $net behind a $buffer"
    }
}

global_connect
detailed_placement

# Port budgets
# The constraints count port delays from the mean clock arrival once the tree
# is built, so they are read again before timing repair.
set ::clock_tree_built 1
read_sdc $::env(SDC_SOURCE)
set_propagated_clock [all_clocks]

estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_clock_latency
report_tns
report_wns
report_worst_slack -min
