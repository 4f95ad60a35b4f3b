# Pins by side, in the order of the data path

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_height [expr {double([$core yMax] - [$core yMin]) / $dbu}]

# Spread a list of ports evenly over a stretch of one die edge, in order.
# North and south take the vertical layer, west the horizontal one.
proc place_ports {side names from to} {
    set block [ord::get_db_block]
    set top [expr {double([[$block getDieArea] yMax]) / [$block getDbUnitsPerMicron]}]
    set step [expr {($to - $from) / [llength $names]}]
    set index 0
    foreach name $names {
        set along [expr {$from + ($index + 0.5) * $step}]
        switch $side {
            north { set layer $::env(PIN_LAYER_NORTH_SOUTH); set location [list $along $top] }
            south { set layer $::env(PIN_LAYER_NORTH_SOUTH); set location [list $along 0] }
            west  { set layer $::env(PIN_LAYER_WEST); set location [list 0 $along] }
        }
        place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
        incr index
    }
}

# Width of a bus, from the ports of the netlist
proc width {port} {
    set bits 0
    while {[[ord::get_db_block] findBTerm "$port\[$bits\]"] ne "NULL"} {
        incr bits
    }
    return $bits
}

# Bits of one of several equal parts of a bus
proc part {port index count} {
    set size [expr {[width $port] / $count}]
    set names {}
    for {set bit [expr {$index * $size}]} {$bit < ($index + 1) * $size} {incr bit} {
        lappend names "$port\[$bit\]"
    }
    return $names
}

# Ports whose names begin with a prefix, in name order
proc ports_named {prefix} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[string match $prefix* [$bterm getName]]} {
            lappend names [$bterm getName]
        }
    }
    return [lsort -dictionary $names]
}

# North edge
# Block 0 takes the west half and block 1 the east half, each from its record
# bits at the outer end through its parcels (data with the live bit) to its
# controls. The shared handshake, redirect, clock and reset sit in the middle.
proc fetch_block {block} {
    set parcels [width fetch_live]
    set record [concat [part fetch_pc $block 2] [part fetch_ckpt $block 2]]
    set data {}
    for {set parcel 0} {$parcel < $parcels / 2} {incr parcel} {
        set index [expr {$block * $parcels / 2 + $parcel}]
        lappend data {*}[part fetch_data $index $parcels] "fetch_live\[$index\]"
    }
    set controls [concat [part fetch_start $block 2] [part fetch_taken $block 2] [part fetch_blk_valid $block 2]]
    if {$block == 0} {
        return [concat $record $data $controls]
    }
    return [concat $controls $data $record]
}

set north [concat [fetch_block 0] redirect_valid fetch_valid clk rst_n fetch_ready [fetch_block 1]]
place_ports north $north $core_left $core_right

# South edge
# Lanes west to east with the credits in the middle, and the block record
# slots split between the two ends.
set lanes [width mop_valid]
set slots [width mop_blk_valid]
proc lane {lane lanes} {
    concat "mop_valid\[$lane\]" [part mop_entry $lane $lanes]
}
proc record_slot {slot slots} {
    concat "mop_blk_valid\[$slot\]" [part mop_blk_pc $slot $slots] [part mop_blk_ckpt $slot $slots]
}

set south {}
for {set slot 0} {$slot < $slots / 2} {incr slot} {
    lappend south {*}[record_slot $slot $slots]
}
for {set lane 0} {$lane < $lanes} {incr lane} {
    if {$lane == $lanes / 2} {
        lappend south {*}[ports_named credit_]
    }
    lappend south {*}[lane $lane $lanes]
}
for {set slot [expr {$slots / 2}]} {$slot < $slots} {incr slot} {
    lappend south {*}[record_slot $slot $slots]
}
place_ports south $south $core_left $core_right

# West edge
# Test and configuration ports south of the bank row, clear of the record
# macro further north. Scan ports go in pairs, half of them on each side of
# the ring and TAP ports.
set chains [width scan_in]
set west {}
for {set chain 0} {$chain < $chains} {incr chain} {
    if {$chain == $chains / 2} {
        lappend west {*}[ports_named ring_] {*}[ports_named tap_] scan_mode scan_en
    }
    lappend west "scan_in\[$chain\]" "scan_out\[$chain\]"
}
if {[info exists ::env(BANK_ROW_OFFSET_UM)]} {
    set west_top [expr {$core_bottom + $::env(BANK_ROW_OFFSET_UM)}]
} else {
    set west_top [expr {$core_bottom + $::env(BANK_ROW_FRACTION) * $core_height}]
}
place_ports west $west $core_bottom $west_top

# Every port must have found its place.
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getFirstPinPlacementStatus] in {NONE UNPLACED}} {
        error "port [$bterm getName] has no place"
    }
}
