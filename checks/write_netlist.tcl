source flow/settings.tcl

foreach variable {DEF NETLIST} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} {
        error "netlist: $variable is not set"
    }
}

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_def $::env(DEF)

# Taps, fillers and decaps have no function and no model.
set physical {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $::env(NETLIST)
