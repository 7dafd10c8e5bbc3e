# the derivative's core with A's belt (3 um between the backs of the pairs) and A's 24.03 um east
# gap: the macros are placed again and the rows cut again around them, as the floorplan would
set ::env(PAIR_GAP) 3.0
set ::env(BITMAP_EAST_GAP) 24.03
# the macros are first moved clear of the core, since the placer refuses a macro on another
set parking 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus PLACED
        $inst setLocation [expr {1000000 + $parking * 30000}] 0
        incr parking
    }
}
source flow/macros.tcl

# rows that hold placed cells are not cut, so the cells are taken off them first
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        $inst setPlacementStatus UNPLACED
    }
}
set site [[lindex [$block getRows] 0] getSite]
foreach row [$block getRows] {
    odb::dbRow_destroy $row
}
make_rows -core_area [list $core_left $core_bottom $core_right $core_top] -site [$site getName]
cut_rows -halo_width_x [expr {$::env(CHANNEL_WIDTH) / 2.0}] -halo_width_y 1.08 -row_min_width 14.04
