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
read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib
read_liberty $platform/lib/NLDM/fakeregfile_32x46.lib

read_spef $::env(FINAL_SPEF)

# Functional constraints without port drivers
set ::env(IFQ_TIMING_VIEW) 1
read_sdc constraints/ifq_func.sdc
set_propagated_clock [all_clocks]

# The model carries the tree's insertion delay, not the source's.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ifq_${corner} $out/ifq_${corner}.lib

if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $out/ifq.lef
    write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $out/ifq.v
}
