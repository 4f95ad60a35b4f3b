# Core clock insertion delay and skew of a layout (CLOCK_DEF, CLOCK_SPEF)
# in one mode (CLOCK_MODE) at one corner (CLOCK_CORNER)

set mode $::env(CLOCK_MODE)
set corner $::env(CLOCK_CORNER)

# Limits of the specification, at the slow corner. The fast corner is reported.
set insertion_limit 350.0
set skew_limit 80.0

# Libraries of the corner
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set corner_tag [dict get {slow SS fast FF} $corner]
foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
        read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner_tag}_nldm_*.lib.gz]] 0]
    }
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner_tag}_nldm_220123.lib
}
foreach master $::env(MACRO_MASTERS) {
    read_liberty $lib_dir/$master.lib
}

# Layout
set lef_dir $::env(PLATFORM_DIR)/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach master $::env(MACRO_MASTERS) {
    read_lef $lef_dir/$master.lef
}
read_def $::env(CLOCK_DEF)

# A deliberate fault for the check's own test, applied before timing
if {[info exists ::env(CLOCK_EDIT)] && $::env(CLOCK_EDIT) ne ""} {
    source $::env(CLOCK_EDIT)
}

set ::clock_tree_built 1
read_sdc constraints/ifq_$mode.sdc
set_propagated_clock [all_clocks]

# Extracted wires, or estimates from the placement where no SPEF is given
if {$::env(CLOCK_SPEF) ne ""} {
    read_spef $::env(CLOCK_SPEF)
} else {
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
}

# Sinks
# Register clock pins of clk and the clock pins of the ten macros. Clock
# gates are inner nodes of the tree, not sinks.
set sinks {}
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
    if {![string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
        lappend sinks $pin
    }
}
set registers [llength $sinks]
foreach macro [get_cells -filter "ref_name =~ fakeregfile_*"] {
    lappend sinks {*}[get_pins -of_objects $macro -filter "name == wclk || name == rclk"]
}
set macro_pins [expr {[llength $sinks] - $registers}]

# Arrivals
# The rising edge at each sink, midway between its early and late arrival,
# which takes the constraints' derates back out.
set arrivals {}
foreach pin $sinks {
    with_output_to_variable text [list report_arrival -digits 3 $pin]
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "no arrival of clk at [get_full_name $pin]"
    }
    lappend arrivals [list [expr {($early + $late) / 2}] [get_full_name $pin]]
}
set arrivals [lsort -real -index 0 $arrivals]
lassign [lindex $arrivals 0] earliest earliest_pin
lassign [lindex $arrivals end] latest latest_pin
set skew [expr {$latest - $earliest}]

set item "${mode}_$corner"
set summary [format "%d register and %d macro clock pins" $registers $macro_pins]
set insertion_text [format "%.1f ps at %s, limit %.0f (%s)" $latest $latest_pin $insertion_limit $summary]
set skew_text [format "%.1f ps, from %.1f at %s to %.1f, limit %.0f" $skew $earliest $earliest_pin $latest $skew_limit]

if {$corner ne "slow"} {
    puts "note  insertion_$item: $insertion_text"
    puts "note  skew_$item: $skew_text"
    exit 0
}
set failed 0
foreach {name value limit text} [list insertion $latest $insertion_limit $insertion_text skew $skew $skew_limit $skew_text] {
    if {$value <= $limit} {
        puts "pass  ${name}_$item: $text"
    } else {
        puts "FAIL  ${name}_$item: $text"
        incr failed
    }
}
exit [expr {$failed ? 1 : 0}]
