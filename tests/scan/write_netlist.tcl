# ==============================================================================
# write_netlist.tcl    Logic netlist of a database for the checks
# ==============================================================================

read_db $::env(DATABASE)

# Taps, fill and decaps have no signal pin and no model
set physical {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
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

write_verilog -remove_cells $physical $::env(NETLIST)
