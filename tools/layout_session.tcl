# Session settings of laypnr for a level that asks for them, read in place of
# the platform's PLATFORM_TCL, which it sources first.
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl

# Effort of placement, repair and routing, kept by the session only
if {[info exists ::env(LAYOUT_EFFORT)]} {
    set_effort $::env(LAYOUT_EFFORT)
}

# The price of speed in area is a setting of the design, so it is set as
# soon as a design is read or linked.
if {[info exists ::env(LAYOUT_AREA_PER_PERIOD)]} {
    proc layout_session_price {args} {
        set_opt_config -area_per_period $::env(LAYOUT_AREA_PER_PERIOD)
    }
    trace add execution read_db leave layout_session_price
    trace add execution link_design leave layout_session_price
}
