# Parasitics of the hand-off

set platform $::env(PLATFORM_DIR)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL SRAM} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master $::env(MACRO_MASTERS) {
    read_lef $platform/lef/$master.lef
}
read_def $::env(FINAL_DEF)

# The technology LEF gives the cuts no resistance, so they take the values
# of the platform's wire settings, and V9 that of V8, as in sign-off's
# extraction. The flow's own extraction gives a net about 15% more
# capacitance and reads setup 6 ps short of sign-off, so the hand-off
# carries this one.
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(HANDOFF_SPEF)
