# Outline sized from the synthesized netlist

source $::env(FLOW_DIR)/scan_twin.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Cell and macro area
# Flops are counted at the size of their scan twins, which replace them
# right after this step.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        continue
    }
    set twin [scan_twin $inst]
    if {$twin ne ""} {
        set master $twin
    }
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# Core of the planned utilization and shape, unless the level gives its die
foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $::env(PLACE_SITE)]
    if {$site ne "NULL"} {
        break
    }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set margin $::env(CORE_MARGIN_UM)
if {[info exists ::env(FLOORPLAN_DIE_UM)]} {
    lassign $::env(FLOORPLAN_DIE_UM) die_width die_height
    set core_width [expr {$die_width - 2 * $margin}]
    set core_height [expr {$die_height - 2 * $margin}]
} else {
    set core_target [expr {($cell_area + $macro_area) / $::env(FLOORPLAN_UTILIZATION)}]
    set core_width [expr {sqrt($core_target * $::env(FLOORPLAN_ASPECT))}]
    set core_width [expr {round($core_width / $site_width) * $site_width}]
    set core_height [expr {round($core_width / $::env(FLOORPLAN_ASPECT) / $row_height) * $row_height}]
    set die_width [expr {$core_width + 2 * $margin}]
    set die_height [expr {$core_height + 2 * $margin}]
}

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
    [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

puts [format "Floorplan: cells %.1f um2 with scan flops, macros %.1f um2, core %.3f x %.3f um, utilization %.2f%%" \
    $cell_area $macro_area $core_width $core_height \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
