# Picture of a layout from its DEF

foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS)] {
    read_lef $lef
}
read_def $::env(IMAGE_IN)
# The mesh would hide the cells.
save_image -width 1000 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(IMAGE_OUT)
