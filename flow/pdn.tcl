# Power grid

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.8 -pitch 10.8 -offset 1.35

# A pair of straps every 10 um on M8 and M9 puts both nets under every bump
# of the 50 um grid, wherever the block lands under it.
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 3.4 -pitch 10.0 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 3.4 -pitch 10.0 -offset 2.0

# Via cuts between M6 and M7 and between M8 and M9 are spread to a wider
# pitch, because the default arrays break the deck's cut spacing.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Macros
# Their supply pins are M4 bars across the whole width, reached from the M5 straps.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells {fakeregfile_.*} -halo 1.0
add_pdn_connect -grid macros -layers {M4 M5}
