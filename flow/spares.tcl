# Spare cells for metal-only fixes
# Clusters stand on a regular grid of tiles over the core. Every tile that
# holds logic gets one cluster, and the rest of the clusters go to the tiles
# with the most cells. Inputs are tied through the cluster's own tie cells
# and outputs stay open.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set prefix $::env(SPARE_PREFIX)
lassign $::env(SPARE_GRID) columns rows
set cluster_count $::env(SPARE_CLUSTERS)

# Cluster contents
# The kit has no 2:1 multiplexer, so AO22 with a spare inverter on the
# select serves as one.
set contents {
    nand2 NAND2x1_ASAP7_75t_R 2
    nor2 NOR2x1_ASAP7_75t_R 2
    inv INVx2_ASAP7_75t_R 2
    aoi21 AOI21x1_ASAP7_75t_R 1
    oai21 OAI21x1_ASAP7_75t_R 1
    aoi22 AOI22x1_ASAP7_75t_R 1
    xor2 XOR2x1_ASAP7_75t_R 1
    ao22 AO22x1_ASAP7_75t_R 1
    buf BUFx4_ASAP7_75t_R 1
    dff DFFHQNx1_ASAP7_75t_R 1
    dffr DFFASRHQNx1_ASAP7_75t_R 1
}
# Asynchronous set and reset are held inactive, every other input low.
set tied_high {SETN RESETN}

# Keep-outs: the placement blockages over the macros and their halos
set keepouts {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if {![llength $keepouts]} {
    error "no placement blockage over the macros"
}

# Logic cells in each tile
set tile_width [expr {([$core xMax] - [$core xMin]) / double($columns)}]
set tile_height [expr {([$core yMax] - [$core yMin]) / double($rows)}]
array set tile_cells {}
for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
        set tile_cells($column,$row) 0
    }
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER}} {
        continue
    }
    set box [$inst getBBox]
    set column [expr {min($columns - 1, max(0, int(([$box xCenter] - [$core xMin]) / $tile_width)))}]
    set row [expr {min($rows - 1, max(0, int(([$box yCenter] - [$core yMin]) / $tile_height)))}]
    incr tile_cells($column,$row)
}

# Clusters per tile
# One for each tile with logic, the rest shared by cell count with the
# largest remainders first.
set tiles [lsort -dictionary [array names tile_cells]]
set used {}
foreach tile $tiles {
    if {$tile_cells($tile) > 0} {
        lappend used $tile
    }
}
set extra [expr {$cluster_count - [llength $used]}]
if {$extra < 0} {
    error "$cluster_count spare clusters are fewer than the [llength $used] tiles that hold logic"
}
set total 0
foreach tile $used {
    incr total $tile_cells($tile)
}
set remainders {}
set given 0
foreach tile $used {
    set share [expr {double($extra) * $tile_cells($tile) / $total}]
    set clusters($tile) [expr {1 + int($share)}]
    incr given [expr {int($share)}]
    lappend remainders [list $tile [expr {$share - int($share)}]]
}
foreach entry [lrange [lsort -real -decreasing -index 1 $remainders] 0 [expr {$extra - $given - 1}]] {
    incr clusters([lindex $entry 0])
}

# Cluster places
# A tile's clusters stand on a small grid inside it. A point in a keep-out
# moves to the nearer of the keep-out's top and bottom edges.
set site_height [[[lindex [$block getRows] 0] getSite] getHeight]
set cluster_height [expr {2 * $site_height}]
set points {}
foreach tile $used {
    lassign [split $tile ,] column row
    set count $clusters($tile)
    set across [expr {int(ceil(sqrt($count)))}]
    set down [expr {int(ceil(double($count) / $across))}]
    for {set index 0} {$index < $count} {incr index} {
        set x [expr {[$core xMin] + ($column + (($index % $across) + 0.5) / $across) * $tile_width}]
        set y [expr {[$core yMin] + ($row + (($index / $across) + 0.5) / $down) * $tile_height}]
        foreach keepout $keepouts {
            lassign $keepout x0 y0 x1 y1
            if {$x >= $x0 && $x <= $x1 && $y >= $y0 - $cluster_height && $y <= $y1} {
                set y [expr {($y - $y0 < $y1 - $y) ? $y0 - $cluster_height : $y1}]
            }
        }
        set y [expr {min(max($y, [$core yMin]), [$core yMax] - $cluster_height)}]
        set y [expr {[$core yMin] + int(($y - [$core yMin]) / $site_height) * $site_height}]
        lappend points [list [expr {int($x)}] [expr {int($y)}]]
    }
}

# Cells, ties and nets
set tie_low_master [$db findMaster TIELOx1_ASAP7_75t_R]
set tie_high_master [$db findMaster TIEHIx1_ASAP7_75t_R]
set spare_count 0
set cluster 0
foreach point [lsort -integer -index 1 [lsort -integer -index 0 $points]] {
    lassign $point x y
    set name [format "%s%02d" $prefix $cluster]
    set low [odb::dbNet_create $block ${name}_low]
    set high [odb::dbNet_create $block ${name}_high]
    set placed {}
    set tie [odb::dbInst_create $block $tie_low_master ${name}_tie_low]
    [$tie findITerm L] connect $low
    lappend placed $tie
    set tie [odb::dbInst_create $block $tie_high_master ${name}_tie_high]
    [$tie findITerm H] connect $high
    lappend placed $tie
    foreach {kind master_name count} $contents {
        set master [$db findMaster $master_name]
        for {set index 0} {$index < $count} {incr index} {
            set inst [odb::dbInst_create $block $master ${name}_${kind}_$index]
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} {
                    set pin [[$iterm getMTerm] getName]
                    $iterm connect [expr {$pin in $tied_high ? $high : $low}]
                }
            }
            lappend placed $inst
            incr spare_count
        }
    }

    # Two rows of cells from the cluster's point
    set half [expr {([llength $placed] + 1) / 2}]
    set x_row [list $x $x]
    set index 0
    foreach inst $placed {
        set line [expr {$index < $half ? 0 : 1}]
        $inst setLocation [lindex $x_row $line] [expr {$y + $line * $site_height}]
        $inst setPlacementStatus PLACED
        lset x_row $line [expr {[lindex $x_row $line] + [[$inst getMaster] getWidth]}]
        $inst setDoNotTouch 1
        incr index
    }
    $low setDoNotTouch 1
    $high setDoNotTouch 1
    incr cluster
}
global_connect

puts "Spare cells: $spare_count in $cluster clusters on a $columns x $rows tile grid, [expr {2 * $cluster}] tie cells"
