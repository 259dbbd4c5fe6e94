# Netlist of a layout database

read_db $env(DB)

# Leave out cells that have no function, such as taps and fill
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $env(NETLIST)
puts "wrote $env(NETLIST) without [llength $physical] kinds of physical cells"
