read_lef $::env(TECH_LEF)
foreach lef $::env(LAYOUT_LEFS) {
    read_lef $lef
}
read_def $::env(LAYOUT_DEF)

# overflowing edges of the global route, read from the router's congestion report
set report [open $::env(CONGESTION_REPORT)]
set edges {}
foreach line [split [read $report] "\n"] {
    if {[regexp {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $line -> x0 y0 x1 y1]} {
        lappend edges [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]
    }
}
close $report
puts "overflowing edges: [llength $edges]"

# placement density under the cells, with a cross at every overflowing edge
gui::show {
    gui::fit
    gui::set_display_controls "Misc/Detailed view" visible true
    gui::set_display_controls "Shape Types/Routing/*" visible false
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Instances/StdCells/*" visible false
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Heat Maps/Placement Density" visible true
    gui::set_heatmap Placement rebuild
    foreach edge $edges {
        lassign $edge x y
        gui::add_label $x $y "X"
    }
    save_image -width $::env(IMAGE_WIDTH) $::env(IMAGE)
} false
