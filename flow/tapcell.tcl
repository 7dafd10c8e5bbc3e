# rows stop short of the macros, and the pin channels lose their rows entirely
set halo_x [expr {$::env(CHANNEL_WIDTH) / 2.0}]
tapcell -distance 25 -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME) \
    -halo_width_x $halo_x -halo_width_y 1.08 -row_min_width 14.04

# clock pockets get short rows back, for the power grid to reach. they stay under the channel's
# placement blockage until the clock hook opens them and puts in their taps.
source [file join [file dirname [info script]] geometry.tcl]
set site [[lindex [$block getRows] 0] getSite]
set orient_at {}
foreach row [$block getRows] {
    dict set orient_at [lindex [$row getOrigin] 1] [$row getOrient]
}
set pocket_index 0
foreach pocket $pockets {
    lassign $pocket pocket_left pocket_right
    set sites [expr {int(round(($pocket_right - $pocket_left) / $site_width))}]
    for {set row_index 0} {$row_index < $::env(CLOCK_POCKET_ROWS)} {incr row_index} {
        set y [expr {round(($pocket_bottom + $row_index * $row_height) * $dbu)}]
        if {![dict exists $orient_at $y]} {
            error "no core row at y $y to take the pocket row orientation from"
        }
        odb::dbRow_create $block "CLOCK_POCKET_${pocket_index}_$row_index" $site [expr {round($pocket_left * $dbu)}] $y \
            [dict get $orient_at $y] HORIZONTAL $sites [$site getWidth]
    }
    incr pocket_index
}
