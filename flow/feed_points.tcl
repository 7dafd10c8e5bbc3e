read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

# the chip's bump sites are assumed to be 16 um pads on a 50 um grid for each rail, with the VSS rows
# half a pitch above the VDD rows and each pad over every other M9 strap of its rail
set pitch 50.0
set pad 16.0
set points_per_pad {-6.0 0.0 6.0}
set output [open $::env(FEED_POINTS) w]
foreach net_name {VDD VSS} first_row {25.0 50.0} {
    set straps {}
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "M9" && [$box getDY] > [$box getDX]} {
                lappend straps [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
            }
        }
    }
    set straps [lsort -real -unique $straps]
    if {[llength $straps] < 2} {
        error "$net_name has [llength $straps] M9 straps"
    }
    set columns {}
    for {set index 0} {$index < [llength $straps]} {incr index 2} {
        lappend columns [lindex $straps $index]
    }
    set sources {}
    foreach x $columns {
        for {set y [expr {$core_bottom + $first_row}]} {$y + $pad / 2 <= $core_top} {set y [expr {$y + $pitch}]} {
            foreach offset $points_per_pad {
                lappend sources [format {["M9", %.3f, %.3f]} $x [expr {$y + $offset}]]
            }
        }
    }
    puts $output "sources.$net_name = \[[join $sources {, }]\]"
    puts "$net_name: [llength $columns] pad columns, [expr {[llength $sources] / 3}] pads"
}
close $output
