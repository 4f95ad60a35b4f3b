# Before the clock tree

# Clock wires are estimated as M5, where the tree's upper levels run. The
# platform's own figure is nearly three times M5's resistance and makes the
# builder add levels that the routed tree does not need.
set_wire_rc -clock -layer M5

set_cts_config -buf_list $::env(CTS_BUF_LIST) -root_buf $::env(CTS_ROOT_BUF)

# Macro clock pins
# The builder would give the ten macros a tree of their own, clocked well
# ahead of the registers around them. Their clock pins are taken off the
# clock net here and hung on the register tree once it stands.
set block [ord::get_db_block]
set ::macro_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach pin {wclk rclk} {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            error "macro [$inst getName] has no clock on $pin"
        }
        lappend ::macro_clock_pins [list [$inst getName] $pin [[$iterm getNet] getName]]
        $iterm disconnect
    }
}
puts "Clock tree: [llength $::macro_clock_pins] macro clock pins held back"
