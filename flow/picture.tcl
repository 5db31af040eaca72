# Picture of a layout from its DEF

foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS)] {
    read_lef $lef
}
read_def $::env(IMAGE_IN)

# The mesh would hide the cells. A placement needs about 680 pixels for its
# cells to show, and a routed layout keeps under 150 kB at 600.
save_image -width $::env(IMAGE_WIDTH) -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(IMAGE_OUT)
