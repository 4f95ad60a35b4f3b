# The scan twin of a plain flop is the SDFH or SDFL cell of the same drive
# and threshold. The reset synchronizer and the TAP stay plain, and so does any
# flop with an asynchronous pin, for which ASAP7 has no scan cell.
proc scan_twin {inst} {
    set name [$inst getName]
    foreach pattern $::env(SCAN_EXCLUDE) {
        if {[string match $pattern $name]} {
            return ""
        }
    }
    set master [[$inst getMaster] getName]
    if {![regexp {^DFF([HL])QNx([0-9]+)_ASAP7_75t_([A-Z]+)$} $master -> edge drive flavour]} {
        return ""
    }
    set twin [[ord::get_db] findMaster SDF${edge}x${drive}_ASAP7_75t_${flavour}]
    if {$twin eq "NULL"} {
        error "no scan twin for $master ($name)"
    }
    return $twin
}
