read_lef $::env(TECH_LEF)
foreach lef $::env(LAYOUT_LEFS) {
    read_lef $lef
}
read_def $::env(LAYOUT_DEF)

# the cells that the ECO placed or changed stand out over the routed neighbourhood
gui::show {
    gui::set_display_controls "Misc/Detailed view" visible true
    gui::set_display_controls "Shape Types/Routing/*" visible false
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    foreach pattern $::env(IMAGE_CELLS) {
        select -type Inst -name $pattern -highlight 0
    }
    save_image -area $::env(IMAGE_AREA) -width $::env(IMAGE_WIDTH) $::env(IMAGE)
} false
