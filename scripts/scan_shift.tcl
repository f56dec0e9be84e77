# Netlist of a tct database for the scan shift simulation: SCAN_ODB in, SCAN_NETLIST out
read_db $::env(SCAN_ODB)

# cells with supply pins alone (taps, fillers, decaps)
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set signals 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                incr signals
            }
        }
        if {!$signals} {
            lappend physical [$master getName]
        }
    }
}

write_verilog -remove_cells $physical $::env(SCAN_NETLIST)
