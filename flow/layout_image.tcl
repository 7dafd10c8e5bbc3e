read_lef $::env(TECH_LEF)
foreach lef $::env(LAYOUT_LEFS) {
    read_lef $lef
}
read_def $::env(LAYOUT_DEF)

# cells and macros without wires or fill, which would hide the floorplan at this size
gui::show {
    gui::fit
    gui::set_display_controls "Misc/Detailed view" visible true
    gui::set_display_controls "Shape Types/Routing/*" visible false
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    save_image -width $::env(IMAGE_WIDTH) $::env(IMAGE)
} false
