# Synthesis of ifq for the slow corner, run as: [SYNTH_EFFORT=E] gatesyn tools/synth.tcl OUT_DIR SDC THREADS RTL_FILES...

lassign $argv out_dir sdc_file threads
set rtl_files [lrange $argv 3 end]
file mkdir $out_dir

# Queue bank and block record masters of the level, the base's by default
set macros {fakeregfile_64x64 fakeregfile_32x46}
if {[info exists ::env(MACRO_MASTERS)]} {
    set macros $::env(MACRO_MASTERS)
}

# Libraries
# The first library sets the units (ps, fF), so the macros' views, in ns and pF, come last.
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
        read_liberty [lindex [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz] 0]
    }
    read_liberty [lindex [glob $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_*.lib] 0]
}
foreach macro $macros {
    read_liberty $lib_dir/$macro.lib
}

set lef_dir $::env(PLATFORM_DIR)/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro $macros {
    read_lef $lef_dir/$macro.lef
}
flow_source $::env(PLATFORM_DIR)/setRC.tcl

# Cells kept out
# DFFHQx4 and DFFLQx4 have no scan twin with the same output. Scan flops and lockup
# latches are placed by the layout scripts, and the x1p and xp cells crowd the pins.
set_dont_use {
    *x1p*_ASAP7_75t_*
    *xp*_ASAP7_75t_*
    DFFHQx4_ASAP7_75t_*
    DFFLQx4_ASAP7_75t_*
    SDF*_ASAP7_75t_*
    ICG*_ASAP7_75t_*
    DHLx*_ASAP7_75t_*
    DLLx*_ASAP7_75t_*
}

# Registers as written
# Sign-off compares registers by name and stored value, so none is merged,
# dropped as constant, or allowed to hold its complement.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_thread_count $threads

# Sources
# The two models of the macros among the sources give way to their Liberty views.
read_rtl -top ifq {*}[concat {*}[lmap macro $macros {list -blackbox $macro}]] $rtl_files
set_keep_hierarchy -all -across

# Constraints
read_sdc -read_dir /opt/signoff $sdc_file

# Instantiated clock gates stay, even where an enable is constant.
set gates [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*"]
if {[llength $gates]} {
    set_dont_touch $gates
}

# Build
# The effort is the tool's default unless SYNTH_EFFORT names another.
if {[info exists ::env(SYNTH_EFFORT)]} {
    synthesize -effort $::env(SYNTH_EFFORT) -stages $out_dir/stages
} else {
    synthesize -stages $out_dir/stages
}
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cell_usage.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_checks -path_count 20 > $out_dir/paths.txt
write_netlist -flat -paths $out_dir/ifq.v
write_register_record -flat $out_dir/registers.tsv
