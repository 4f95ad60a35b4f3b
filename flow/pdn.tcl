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

# M8 and M9 carry no signals, so each net gets a 1.6 um strap every 6 um.
# The straps stay below 1.8 um, where the deck starts to ask for double cuts,
# and a 20 um bump pad still covers three or four straps of its net.
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.4 -pitch 6.0 -offset 1.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.4 -pitch 6.0 -offset 1.0

# Via cuts between M6 and M7 and between M8 and M9 are spread to a wider
# pitch, because the default arrays break the deck's cut spacing.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Macro grid
# Each register file draws about 6.4 mA through M4 bars across its width.
# The core straps left a record macro with one M5 strap of each net, and
# that strap and the M6 above it held most of the drop, so every macro gets
# an M5 strap of each net every 1.08 um, M6 every 2.16 um and M7 every
# 2.69 um, stacked down to its bars.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells {fakeregfile_.*} -halo 1.0
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.42 -pitch 1.08 -offset 0.3
add_pdn_stripe -grid macros -layer M6 -width 0.288 -spacing 0.792 -pitch 2.16 -offset 0.5
add_pdn_stripe -grid macros -layer M7 -width 0.544 -spacing 0.8 -pitch 2.688 -offset 0.5
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
add_pdn_connect -grid macros -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid macros -layers {M7 M8}
