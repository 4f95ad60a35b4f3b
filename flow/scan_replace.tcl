# Scan flops in place of plain ones

source $::env(FLOW_DIR)/scan_twin.tcl

set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
set replaced 0
set kept 0

# The twin has two more pins, so the flop is made anew under its own name
# and joined to the same nets. SE goes on scan_en. Until the chains are
# stitched, SI takes the flop's own output, so that no data pin is left open
# and untimed.
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential]} {
        continue
    }
    set twin [scan_twin $inst]
    if {$twin eq ""} {
        incr kept
        continue
    }
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
            lappend nets [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $name]
    foreach {pin net} $nets {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SE] connect $scan_enable
    set output [[$scan_flop findITerm QN] getNet]
    if {$output eq "NULL"} {
        set output [odb::dbNet_create $block ${name}_QN]
        [$scan_flop findITerm QN] connect $output
    }
    [$scan_flop findITerm SI] connect $output
    incr replaced
}

puts "Scan replacement: $replaced flops replaced, $kept sequential cells kept plain"
