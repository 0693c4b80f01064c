read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEF) { read_lef $lef }
read_def $::env(PLACED_DEF)

# PICTURE
# Cells, macros and pins, and on a routed layout the signal and clock wires
# below Metal5. The supply grid would cover everything else.
set wires [expr {[info exists ::env(PICTURE_WIRES)] && $::env(PICTURE_WIRES)}]

# Spare islands stand out on the placed picture.
if {[info exists ::env(PICTURE_SPARES)] && $::env(PICTURE_SPARES) ne ""} {
    select -type Inst -name "$::env(PICTURE_SPARES)*" -highlight 0
}
save_image -width 1200 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option [list Nets/Signal [expr {$wires ? "true" : "false"}]] \
    -display_option [list Nets/Clock [expr {$wires ? "true" : "false"}]] \
    -display_option {Layers/TopMetal1 false} \
    -display_option {Layers/Metal5 false} \
    $::env(PICTURE)
