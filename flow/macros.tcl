# Macro placement from the data flow

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]

proc macros_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found [$inst getName]
        }
    }
    return [lsort -dictionary $found]
}

set banks [macros_of $::env(BANK_MASTER)]
set records [macros_of $::env(RECORD_MASTER)]
if {[llength $banks] != 8 || [llength $records] != 2} {
    error "expected 8 queue banks and 2 record macros, found [llength $banks] and [llength $records]"
}

set bank_master [[$block findInst [lindex $banks 0]] getMaster]
set bank_width [expr {double([$bank_master getWidth]) / $dbu}]
set bank_height [expr {double([$bank_master getHeight]) / $dbu}]
set record_master [[$block findInst [lindex $records 0]] getMaster]
set record_width [expr {double([$record_master getWidth]) / $dbu}]

# Macro edges keep to a grid of 2.16 um, on which placement rows (0.27 um)
# and the M4 tracks of the macro pins (0.048 um) meet.
set grid 2.16
proc on_grid {value grid} {
    expr {round($value / $grid) * $grid}
}

# Queue banks
# Banks 0 to 7 stand west to east in pairs. The even bank of a pair is
# mirrored (MY) so that its pins face the odd bank's across the channel, and
# the back edges of neighbouring pairs abut.
set channel $::env(BANK_CHANNEL_UM)
set pair_width [expr {2 * $bank_width + $channel}]
set row_width [expr {4 * $pair_width}]
set row_left [on_grid [expr {($core_left + $core_right - $row_width) / 2}] $grid]
# The row stands at a share of the core height, or at the height above the
# core's bottom edge that the level sets.
if {[info exists ::env(BANK_ROW_OFFSET_UM)]} {
    set row_bottom [on_grid [expr {$core_bottom + $::env(BANK_ROW_OFFSET_UM)}] $grid]
} else {
    set row_bottom [on_grid [expr {$core_bottom + $::env(BANK_ROW_FRACTION) * ($core_top - $core_bottom)}] $grid]
}
# A level may keep the pairs to a pitch of the vertical tracks and start the
# row at a phase of it, so that the pins of every bank facing one way meet
# the M3 and M5 tracks alike.
if {[info exists ::env(BANK_TRACK_PITCH_UM)]} {
    set pitch $::env(BANK_TRACK_PITCH_UM)
    set pair_width [expr {ceil($pair_width / $pitch - 1e-6) * $pitch}]
    set channel [expr {$pair_width - 2 * $bank_width}]
    set row_width [expr {4 * $pair_width}]
    set row_left [expr {floor(($core_left + $core_right - $row_width) / 2 / $pitch) * $pitch + $::env(BANK_TRACK_PHASE_UM)}]
}
if {$row_left < $core_left + $record_width} {
    error "the bank row of $row_width um does not fit the core"
}

set index 0
foreach bank $banks {
    set pair [expr {$index / 2}]
    if {$index % 2 == 0} {
        set x [expr {$row_left + $pair * $pair_width}]
        set orientation MY
    } else {
        set x [expr {$row_left + $pair * $pair_width + $bank_width + $channel}]
        set orientation R0
    }
    place_macro -macro_name $bank -location [list $x $row_bottom] -orientation $orientation -exact
    incr index
}

# Block records
# Flush with the west and east core edges just north of the row, pins facing
# inward, between the input stage that writes them and the dequeue logic
# that reads them ahead.
set record_bottom [on_grid [expr {$row_bottom + $bank_height + $grid}] $grid]
place_macro -macro_name [lindex $records 0] -location [list $core_left $record_bottom] -orientation MY -exact
place_macro -macro_name [lindex $records 1] -location [list [expr {$core_right - $record_width}] $record_bottom] \
    -orientation R0 -exact

# Keep-outs
# Each macro is locked, and a hard blockage of its outline plus the row halo
# keeps cells off its edges.
lassign [list $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)] halo_x halo_y
foreach name [concat $banks $records] {
    set inst [$block findInst $name]
    $inst setPlacementStatus LOCKED
    set box [$inst getBBox]
    create_blockage -region [list \
        [expr {max($core_left, double([$box xMin]) / $dbu - $halo_x)}] \
        [expr {double([$box yMin]) / $dbu - $halo_y}] \
        [expr {min($core_right, double([$box xMax]) / $dbu + $halo_x)}] \
        [expr {double([$box yMax]) / $dbu + $halo_y}]]
}
