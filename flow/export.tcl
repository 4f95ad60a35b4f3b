# DEF and netlist of a saved stage
read_db $::env(ODB_FILE)
write_def $::env(DEF_FILE)
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(VERILOG_FILE)
