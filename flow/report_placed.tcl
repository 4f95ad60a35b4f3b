# Timing and size of the placed design, at the slow corner for setup and
# the fast one for hold, on wires estimated from the placement

source $::env(SCRIPTS_DIR)/load.tcl
set stage 3_place
if {[info exists ::env(TIMING_STAGE)]} {
    set stage $::env(TIMING_STAGE)
}
load_design $stage.odb $stage.sdc
# A global route's wires come from its guides, which the database keeps.
if {[string match 5_1_grt* $stage]} {
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}

set report $::env(REPORTS_DIR)/[lindex [split $stage _] 0]_timing.txt
set channel [open $report w]
puts $channel "== setup, slow corner"
close $channel
report_wns -max -digits 1 >> $report
report_tns -max -digits 1 >> $report
report_checks -path_delay max -scenes slow -group_path_count 5 -format end -digits 1 >> $report
report_checks -path_delay max -scenes slow -group_path_count 1 -fields {fanout capacitance slew} -digits 1 >> $report

# Failing setup ends by unit, two levels of the instance path
set ends_file $::env(REPORTS_DIR)/3_failing_ends.txt
report_checks -path_delay max -scenes slow -slack_max 0 -group_path_count 100000 -format end > $ends_file
set channel [open $ends_file]
set counts [dict create]
foreach line [split [read $channel] "\n"] {
    if {[regexp {^(\S+)/\S+ \(\S+\)\s+\S+\s+\S+\s+(-\S+) \(VIOLATED\)} $line -> cell slack]} {
        dict incr counts [join [lrange [split $cell .] 0 1] .]
    }
}
close $channel

set channel [open $report a]
puts $channel "failing ends by unit:"
dict for {unit count} $counts {
    puts $channel [format "  %-24s %6d" $unit $count]
}
close $channel

# Worst setup paths by cone
# A cone is named by where its paths start (a port group, or a register's
# unit) and the unit they end in, two levels of the instance path.
proc cone_part {pin} {
    if {[$pin is_top_level_port]} {
        regsub {\[.*} [get_full_name $pin] {} port
        regsub {_.*} $port {} group
        return "${group}_*"
    }
    return [join [lrange [split [get_full_name [$pin instance]] .] 0 1] .]
}
set cones [dict create]
foreach path [find_timing_paths -path_delay max -sort_by_slack -group_path_count 20000 -endpoint_path_count 1 -slack_max 60] {
    set cone "[cone_part [$path startpoint]] -> [cone_part [$path endpoint]]"
    set slack [$path slack]
    if {![dict exists $cones $cone]} {
        dict set cones $cone [list $slack 0 [get_full_name [$path startpoint]] [get_full_name [$path endpoint]]]
    }
    dict set cones $cone [lreplace [dict get $cones $cone] 1 1 [expr {[lindex [dict get $cones $cone] 1] + 1}]]
}
set channel [open $report a]
puts $channel "worst setup ends by cone, slack under 60 ps (slack ps, ends, worst start and end):"
dict for {cone entry} $cones {
    lassign $entry slack ends start end
    puts $channel [format "  %-44s %8.1f %6d  %s -> %s" $cone [sta::time_sta_ui $slack] $ends $start $end]
}
puts $channel "== hold, fast corner"
close $channel
report_checks -path_delay min -scenes fast -group_path_count 3 -format end -digits 1 >> $report

set channel [open $report a]
puts $channel "== limits"
close $channel
report_check_types -max_slew -max_capacitance -max_fanout -violators -scenes slow >> $report

# Size
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells 0
set spares 0
set area 0.0
set slvt 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER}} {
        continue
    }
    incr cells
    if {[string match $::env(SPARE_PREFIX)* [$inst getName]]} {
        incr spares
    }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt
    }
}
set channel [open $report a]
puts $channel "== size"
puts $channel [format "placed cells %d (%d spare cells and their ties), cell area %.1f um2, SLVT %.1f%%" $cells $spares $area [expr {100.0 * $slvt / $cells}]]
close $channel
