# Port buffers kept
# Timing-driven global placement may take the buffer off a port and join it
# to logic, and every port must meet a buffer first. Each such port gets a
# buffer of PORT_BUFFER_CELL again, beside its pin, and the buffer is kept
# out of later repair.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}

proc is_buffer {iterm} {
    string match BUF* [[[$iterm getInst] getMaster] getName]
}

set added 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    set name [$bterm getName]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || $name in $clock_ports} {
        continue
    }
    set iterms [$net getITerms]
    if {![llength $iterms]} {
        continue
    }
    set bare 0
    foreach iterm $iterms {
        if {![is_buffer $iterm]} {
            set bare 1
        }
    }
    if {!$bare} {
        continue
    }

    # Beside the pin, inside the core
    set box [$bterm getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax]) / double($dbu)}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax]) / double($dbu)}]
    if {[$bterm getIoType] eq "OUTPUT"} {
        set buffer [insert_buffer -buffer_cell $::env(PORT_BUFFER_CELL) -load_pins [get_ports $name] \
            -location [list $x $y] -buffer_name port_buffer -net_name port_net]
    } else {
        set buffer [insert_buffer -buffer_cell $::env(PORT_BUFFER_CELL) -net [get_nets [$net getName]] \
            -location [list $x $y] -buffer_name port_buffer -net_name port_net]
    }
    set_dont_touch $buffer
    puts "Port buffers: $name joined logic, now through [get_full_name $buffer]"
    incr added
}
puts "Port buffers: $added added"
