# HOLD CLASSES
# A hold end is a scan link inside one clock group (both flops on one leaf
# net), a scan link across groups, a scan input from its port, a functional
# data pin, an SRAM input or an output port.

proc clock_net_of {cell} {
    return [get_full_name [get_nets -of_objects [get_pins [get_full_name $cell]/CLK]]]
}

# The flop behind a scan input, looking back through buffers and inverters.
proc scan_source {pin} {
    for {set depth 0} {$depth < 8} {incr depth} {
        set drivers [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        if {[llength $drivers] == 0} {
            return {}
        }
        set cell [get_cells -of_objects [lindex $drivers 0]]
        if {[string match "${::scan_flop_prefix}*" [get_property $cell ref_name]]} {
            return $cell
        }
        set inputs [get_pins -of_objects $cell -filter "direction == input"]
        if {[llength $inputs] != 1} {
            return {}
        }
        set pin [lindex $inputs 0]
    }
    return {}
}

proc hold_class {pin_name} {
    if {[get_ports -quiet $pin_name] ne {}} {
        return output_port
    }
    set pin [get_pins $pin_name]
    set cell [get_cells -of_objects $pin]
    # The SRAM's Liberty does not mark it a macro.
    if {[get_property $cell ref_name] eq $::sram_master} {
        return sram_input
    }
    if {[lindex [split $pin_name /] end] ne "SI"} {
        return functional
    }
    set source [scan_source $pin]
    if {$source eq {}} {
        return scan_port
    }
    if {[clock_net_of $source] eq [clock_net_of $cell]} {
        return scan_inside_group
    }
    return scan_across_groups
}
