# Netlist of a layout database for the scan shift simulation, without the cells that have no signal pin
# (fill, decap, taps), as the flow writes its own final netlist
read_db $::env(LAYOUT_ODB)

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
write_verilog -remove_cells $physical $::env(OUTPUT_NETLIST)
