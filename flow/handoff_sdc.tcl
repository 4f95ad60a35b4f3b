# Constraints of one mode at one corner as plain SDC, resolved on the final layout

set platform $::env(PLATFORM_DIR)
set corner $::env(HANDOFF_CORNER)

foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
    foreach vt {L R SL} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_${release}
    }
}
read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib
read_liberty $platform/lib/NLDM/fakeregfile_32x46.lib

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL SRAM} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_64x64.lef
read_lef $platform/lef/fakeregfile_32x46.lef
read_def $::env(FINAL_DEF)
read_spef $::env(HANDOFF_SPEF)

# The port budgets count from the register nearest the clock's mean
# arrival, which the mode's SDC finds once the tree is in. This runs in
# OpenROAD on the hand-off parasitics, as sign-off does, because the layout
# tool's timer picks another register, about 1 ps apart, on the same SPEF.
# The register differs between the corners, so each corner gets its own
# file. The written SDC names that register's clock pin and needs nothing
# else to be read.
set ::clock_tree_built 1
read_sdc constraints/ifq_$::env(HANDOFF_MODE).sdc
write_sdc -no_timestamp $::env(HANDOFF_SDC)
