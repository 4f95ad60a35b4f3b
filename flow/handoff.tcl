# Hand-off views of the final layout, one corner a session

set platform $::env(PLATFORM_DIR)
set out $::env(HANDOFF_DIR)
set corner $::env(HANDOFF_CORNER)

read_db $::env(FINAL_ODB)

# Libraries of the corner, the releases that the flow reads
foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
    foreach vt {L R SL} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_${release}
    }
}
foreach master $::env(MACRO_MASTERS) {
    read_liberty $platform/lib/NLDM/$master.lib
}

read_spef $::env(FINAL_SPEF)

# Functional constraints without port drivers
set ::env(IFQ_TIMING_VIEW) 1
read_sdc $::env(HANDOFF_CONSTRAINTS)func.sdc
set_propagated_clock [all_clocks]

# The model carries the tree's insertion delay, not the source's. Its setup
# and hold hold the derates of the SDC and its clock-to-output does not, so
# the core must derate the block's instance as the block is derated.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ifq_${corner} $out/ifq_${corner}.lib

if {$corner eq "SS"} {
    # Supply pins on M8
    # The grid makes pins of the M9 straps only. The M8 straps join the same
    # pins here, in this session alone, so that the core's grid can land on
    # either layer.
    set block [ord::get_db_block]
    foreach name {VDD VSS} {
        set pin [lindex [[$block findBTerm $name] getBPins] 0]
        set straps 0
        foreach swire [[$block findNet $name] getSWires] {
            foreach wire [$swire getWires] {
                if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M8"} {
                    odb::dbBox_create $pin [$wire getTechLayer] [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]
                    incr straps
                }
            }
        }
        if {$straps == 0} {
            error "$name has no M8 strap"
        }
    }

    write_abstract_lef -bloat_occupied_layers $out/ifq.lef

    # The abstract blocks every layer in use over the whole die, M8 and M9
    # too, where the blockage would cover the supply pins. Only the supply
    # straps lie on those two layers, so their blockages are dropped.
    set file [open $out/ifq.lef]
    set lines [split [string trimright [read $file] \n] \n]
    close $file
    set kept [list [lindex $lines 0] "# M8 supply pins added and M8 and M9 obstructions removed by flow/handoff.tcl"]
    set in_obstruction 0
    set skip 0
    foreach line [lrange $lines 1 end] {
        if {[regexp {^\s*OBS\s*$} $line]} {
            set in_obstruction 1
        } elseif {$in_obstruction && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
            set skip [expr {$layer in {M8 M9}}]
        } elseif {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
            set in_obstruction 0
            set skip 0
        }
        if {!$skip} {
            lappend kept $line
        }
    }
    set file [open $out/ifq.lef w]
    puts $file [join $kept \n]
    close $file

    write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $out/ifq.v
}
