set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set die_width [expr {[[$block getDieArea] dx] / double($dbu)}]
set die_height [expr {[[$block getDieArea] dy] / double($dbu)}]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

# fanout belt: four facing pairs from the west edge, each around a pin channel
set fanout_master [$db findMaster fakeram_256x128]
set fanout_width [expr {[$fanout_master getWidth] / double($dbu)}]
set fanout_height [expr {[$fanout_master getHeight] / double($dbu)}]
set channel_width $::env(CHANNEL_WIDTH)
set pair_gap $::env(PAIR_GAP)
set pair_width [expr {2 * $fanout_width + $channel_width}]
set pair_pitch [expr {$pair_width + $pair_gap}]
set belt_end [expr {$core_left + 4 * $pair_width + 3 * $pair_gap}]
set belt_top [expr {$core_bottom + $fanout_height}]
set channels {}
set gaps {}
for {set pair 0} {$pair < 4} {incr pair} {
    set left [expr {$core_left + $pair * $pair_pitch + $fanout_width}]
    lappend channels [list $left [expr {$left + $channel_width}]]
    if {$pair > 0} {
        set right_of_previous [expr {$core_left + $pair * $pair_pitch - $pair_gap}]
        lappend gaps [list $right_of_previous [expr {$right_of_previous + $pair_gap}]]
    }
}

# bitmap column near the east edge, centred between the south and north edges
set bitmap_master [$db findMaster fakeregfile_128x64]
set bitmap_width [expr {[$bitmap_master getWidth] / double($dbu)}]
set bitmap_height [expr {[$bitmap_master getHeight] / double($dbu)}]
set bitmap_left [expr {$core_right - $::env(BITMAP_EAST_GAP) - $bitmap_width}]
set bitmap_bottom [expr {$core_bottom + ($core_top - $core_bottom - 4 * $bitmap_height) / 2.0}]

# the pins sit on the M4 tracks only when the lower edge is on a multiple of their 48 nm pitch, and
# take vias from the M5 tracks (same pitch) only when the west edge is too; off those grids the
# router leaves spacing faults at every pin
set track_pitch 0.048
set bitmap_left [expr {floor($bitmap_left / $track_pitch) * $track_pitch}]
set bitmap_bottom [expr {floor($bitmap_bottom / $track_pitch) * $track_pitch}]

# clock pockets: a few rows in each pin channel between the lowest pins (clk, ce_in, we_in) and the
# address pins, for the buffers that drive the fanout macros' clock pins
set row_height 0.27
set site_width 0.054
set pocket_bottom [expr {$core_bottom + $::env(CLOCK_POCKET_FIRST_ROW) * $row_height}]
set pocket_top [expr {$pocket_bottom + $::env(CLOCK_POCKET_ROWS) * $row_height}]
set pockets {}
foreach channel $channels {
    lassign $channel left right
    set pocket_left [expr {ceil(($left + $::env(CLOCK_POCKET_INSET)) / $site_width) * $site_width}]
    set pocket_right [expr {floor(($right - $::env(CLOCK_POCKET_INSET)) / $site_width) * $site_width}]
    lappend pockets [list $pocket_left $pocket_right]
}
