# Constraints of one mode at one corner as plain SDC, resolved on the final layout

set platform $::env(PLATFORM_DIR)
set corner $::env(HANDOFF_CORNER)

foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
    foreach vt {L R SL} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_${release}
    }
}
foreach master $::env(MACRO_MASTERS) {
    read_liberty $platform/lib/NLDM/$master.lib
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL SRAM} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master $::env(MACRO_MASTERS) {
    read_lef $platform/lef/$master.lef
}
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
read_sdc $::env(HANDOFF_CONSTRAINTS)$::env(HANDOFF_MODE).sdc

# Shift enable at the scan flops
# The kit's ICG model puts a when condition on the falling CLK to GCLK arc and
# none on the rising one. OpenSTA drops the rising arc once that condition is
# true, so with SE or ENA held at 1 a plain reading leaves every gated register
# untimed. The shift file therefore holds SE at the scan flops instead of at
# scan_en, and leaves the gates' test enable unknown, which OpenSTA times as an
# open gate. The port budgets are then counted again with the gated registers
# clocked, so that they count from the register sign-off picks.
if {$::env(HANDOFF_MODE) eq "shift"} {
    unset_case_analysis [get_ports scan_en]
    set scan_flops [get_cells -filter "ref_name =~ SDF*" *]
    set_case_analysis 1 [get_pins -of_objects $scan_flops -filter "name == SE"]
    source constraints/ports.tcl

    # scan_en holds the gates' test enable high for the whole shift, so the
    # SCAN_CFG bound into it does not apply.
    set clock_gates [get_cells -filter "ref_name =~ ICG*" *]
    set_false_path -to [get_pins -of_objects $clock_gates -filter "name == SE"]
}

write_sdc -no_timestamp $::env(HANDOFF_SDC)
