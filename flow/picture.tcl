read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
    read_lef $lef
}
read_def $::env(LAYOUT_DEF)

# Rails and straps hide the cells, so supply nets and M1 and M2 are left out.
save_image -resolution 0.1 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Layers/M1 false} \
    -display_option {Layers/M2 false} \
    $::env(PICTURE)
