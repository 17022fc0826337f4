# Netlist of a stage database, for the checks under verify/

read_db $::env(STAGE_ODB)

# fill and decap cells carry no logic
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[string match sg13g2_fill* [$master getName]] || [string match sg13g2_decap* [$master getName]]} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $::env(NETLIST_OUT)
