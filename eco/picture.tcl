source flow/settings.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_def $::env(DEF)

# The patch's corner of the die. Signal wires hide the cells at this scale.
save_image -width 1200 -area $::env(AREA) \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} \
    $::env(IMAGE)
