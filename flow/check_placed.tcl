# Checks after global placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set faults {}

# Constraints that match nothing
# The SDC is read once more with each query counting its empty answers.
set queries {get_ports get_pins get_cells get_nets get_clocks}
set ::unmatched {}
foreach query $queries {
    rename ::$query ::checked_$query
    proc ::$query {args} [string map [list QUERY $query] {
        set found [::checked_QUERY {*}$args]
        if {![llength $found] && "-quiet" ni $args} {
            lappend ::unmatched "QUERY $args"
        }
        return $found
    }]
}
read_sdc $::env(SDC_SOURCE)
foreach query $queries {
    rename ::$query {}
    rename ::checked_$query ::$query
}
foreach query $::unmatched {
    lappend faults "constraint matches nothing: $query"
}

# Unconstrained endpoints
# The verbose report lists each one as a pin on a line of its own, and any
# library warnings that the timing update prints land in the same file.
set report $::env(REPORTS_DIR)/3_3_unconstrained.txt
check_setup -unconstrained_endpoints -verbose > $report
set channel [open $report]
set unconstrained 0
foreach line [split [read $channel] "\n"] {
    if {[regexp {^\s+(\S+)$} $line -> name] && [llength [get_pins -quiet $name]]} {
        incr unconstrained
    }
}
close $channel
if {$unconstrained} {
    lappend faults "$unconstrained unconstrained endpoints, listed in $report"
}

# Macros
# Each is locked inside the core, on the manufacturing grid, in its planned
# orientation, and clear of every other macro.
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {LOCKED FIRM}} {
        lappend faults "macro $name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend faults "macro $name leaves the core"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
        lappend faults "macro $name is off the manufacturing grid"
    }
    if {[$inst getOrient] ni {R0 MY}} {
        lappend faults "macro $name has orientation [$inst getOrient]"
    }
    foreach other $macros {
        if {$other eq $inst} {
            continue
        }
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
            && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend faults "macro $name overlaps [$other getName]"
        }
    }
}

# Supplies
# Every supply pin sits on its net, and each net's grid reaches the macros
# in one piece. Cells meet the rails only once they are legalized.
set open_pins 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr open_pins
        }
    }
}
if {$open_pins} {
    lappend faults "$open_pins supply pins are unconnected"
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning} message]} {
        lappend faults "supply $net: $message"
    }
}

foreach fault $faults {
    puts "FAULT: $fault"
}
if {[llength $faults]} {
    error "[llength $faults] faults after global placement"
}
puts "Checks after global placement: clean"
