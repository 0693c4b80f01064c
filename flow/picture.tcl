read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(MACRO_LEF)
read_def $::env(PLACED_DEF)

# PICTURE
# Cells, macros and pins only: the supply grid would cover everything else.
save_image -width 1200 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} \
    -display_option {Nets/Clock false} \
    -display_option {Layers/TopMetal1 false} \
    -display_option {Layers/Metal5 false} \
    $::env(PICTURE)
