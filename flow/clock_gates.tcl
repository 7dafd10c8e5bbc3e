set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# free span of a row at x, clear of fixed cells and macros
proc free_site {row x width} {
    set row_box [$row getBBox]
    set site_width [[$row getSite] getWidth]
    set x [expr {max([$row_box xMin], min($x, [$row_box xMax] - $width))}]
    set x [expr {[$row_box xMin] + (($x - [$row_box xMin]) / $site_width) * $site_width}]
    set taken {}
    foreach inst [[ord::get_db_block] getInsts] {
        set box [$inst getBBox]
        if {[$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER} && [$box yMin] < [$row_box yMax] && [$box yMax] > [$row_box yMin]} {
            lappend taken [list [$box xMin] [$box xMax]]
        }
    }
    for {set step 0} {$step < 400} {incr step} {
        foreach candidate [list [expr {$x + $step * $site_width}] [expr {$x - $step * $site_width}]] {
            if {$candidate < [$row_box xMin] || $candidate + $width > [$row_box xMax]} {
                continue
            }
            set clear 1
            foreach span $taken {
                lassign $span left right
                if {$candidate < $right && $candidate + $width > $left} {
                    set clear 0
                    break
                }
            }
            if {$clear} {
                return $candidate
            }
        }
    }
    return ""
}

# each root-level gate stands among the registers it clocks, so the tree above it carries most
# of the insertion delay and its enable, which often starts at an input port, keeps the cycle
set moved 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set sum_x 0.0
    set sum_y 0.0
    set sinks 0
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$iterm getInst] eq $inst || ![[$iterm getInst] isPlaced]} {
            continue
        }
        lassign [[$iterm getInst] getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr sinks
    }
    if {$sinks == 0} {
        error "clock gate [$inst getName] drives no placed register"
    }
    set x [expr {round($sum_x / $sinks)}]
    set y [expr {round($sum_y / $sinks)}]
    set width [[$inst getMaster] getWidth]

    # the nearest row with room, searching outward from the centroid
    set rows [lsort -integer -index 0 [lmap row [$block getRows] {
        list [expr {abs([[$row getBBox] yMin] - $y)}] $row
    }]]
    set placed 0
    foreach entry $rows {
        set row [lindex $entry 1]
        set site [free_site $row $x $width]
        if {$site ne ""} {
            $inst setOrient [$row getOrient]
            $inst setLocation $site [[$row getBBox] yMin]
            $inst setPlacementStatus FIRM
            set placed 1
            break
        }
    }
    if {!$placed} {
        error "no room for clock gate [$inst getName]"
    }
    incr moved
    puts [format "clock gate %s: %d sinks, at %.1f %.1f" [$inst getName] $sinks \
        [expr {[lindex [$inst getLocation] 0] / double($dbu)}] [expr {[lindex [$inst getLocation] 1] / double($dbu)}]]
}
puts "clock gates among their registers: $moved"
