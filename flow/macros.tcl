source [file join [file dirname [info script]] geometry.tcl]

set fanout_rams {}
set bitmap_rams {}
foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
        fakeram_256x128 { lappend fanout_rams $inst }
        fakeregfile_128x64 { lappend bitmap_rams $inst }
    }
}
if {[llength $fanout_rams] != 8 || [llength $bitmap_rams] != 4} {
    error "expected 8 fanout and 4 bitmap macros, found [llength $fanout_rams] and [llength $bitmap_rams]"
}

# fanout belt: in each pair the west macro is turned to face east, both flipped so that rd_out lies north
set bank 0
foreach inst [lsort -dictionary [lmap inst $fanout_rams {$inst getName}]] {
    set pair [expr {$bank / 2}]
    set x [expr {$core_left + $pair * $pair_pitch}]
    if {$bank % 2 == 0} {
        set orientation R180
    } else {
        set x [expr {$x + $fanout_width + $channel_width}]
        set orientation MX
    }
    place_macro -macro_name $inst -location [list $x $core_bottom] -orientation $orientation -exact
    incr bank
}

# bitmap column, pins west toward the mark merge
set row 0
foreach inst [lsort -dictionary [lmap inst $bitmap_rams {$inst getName}]] {
    set y [expr {$bitmap_bottom + $row * $bitmap_height}]
    place_macro -macro_name $inst -location [list $bitmap_left $y] -orientation R0 -exact
    incr row
}

# vias dropped onto the bitmap pins from M5 clash with the M4 supply stripes that start 48 nm inside
# the macro edge (over 1,000 router faults), so M5 and V4 are closed over the pin strip, up to where
# the macro's own M4 obstruction begins, and the pins are reached along M4 from the west
set tech [ord::get_db_tech]
set pin_strip [expr {round(0.1 * $dbu)}]
foreach inst $bitmap_rams {
    set box [$inst getBBox]
    foreach layer {M5 V4} {
        odb::dbObstruction_create $block [$tech findLayer $layer] [$box xMin] [$box yMin] \
            [expr {[$box xMin] + $pin_strip}] [$box yMax]
    }
}

foreach inst [concat $fanout_rams $bitmap_rams] {
    $inst setPlacementStatus FIRM
}

# pin channels and the gaps between pairs hold no cells
foreach channel [concat $channels $gaps] {
    lassign $channel left right
    odb::dbBlockage_create $block [expr {round($left * $dbu)}] [expr {round($core_bottom * $dbu)}] \
        [expr {round($right * $dbu)}] [expr {round($belt_top * $dbu)}]
}
