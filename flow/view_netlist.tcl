read_db $::env(VIEW_DB)

# Only cells without a signal pin are left out. The stock final netlist also drops the antenna
# diodes, which the SPEF names, so a timer reading both would warn on every diode.
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set signals 0
        foreach term [$master getMTerms] {
            if {[$term getSigType] ni {POWER GROUND}} {
                incr signals
            }
        }
        if {$signals == 0} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $::env(VIEW_NETLIST)
