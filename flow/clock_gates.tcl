source [file join [file dirname [info script]] geometry.tcl]

# the root-level clock gates stand together at the clock root, in the middle of the north band,
# so that the tree above them is short and their enables lose little of the cycle to it
set root_x [expr {$die_width / 2.0}]
set root_y [expr {$core_top - 6.0}]
set row ""
foreach candidate [$block getRows] {
    set box [$candidate getBBox]
    if {[$box yMin] <= $root_y * $dbu && [$box yMax] > $root_y * $dbu && [$box xMin] <= $root_x * $dbu && [$box xMax] > $root_x * $dbu} {
        set row $candidate
    }
}
if {$row eq ""} {
    error "no row at the clock root"
}
set row_box [$row getBBox]
set site_width [[$row getSite] getWidth]

set taken {}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$inst isPlaced] && [$box yMin] < [$row_box yMax] && [$box yMax] > [$row_box yMin]} {
        lappend taken [list [$box xMin] [$box xMax]]
    }
}

set gates [lsort -dictionary [lmap inst [$block getInsts] {
    expr {[string match ICG* [[$inst getMaster] getName]] ? [$inst getName] : [continue]}
}]]
set gap [expr {4 * $site_width}]
set width_total 0
foreach name $gates {
    incr width_total [expr {[[[$block findInst $name] getMaster] getWidth] + $gap}]
}
set x [expr {round($root_x * $dbu) - $width_total / 2}]
set x [expr {[$row_box xMin] + (($x - [$row_box xMin]) / $site_width) * $site_width}]
foreach name $gates {
    set inst [$block findInst $name]
    set width [[$inst getMaster] getWidth]
    set free 0
    while {!$free} {
        set free 1
        foreach span $taken {
            lassign $span left right
            if {$x < $right && $x + $width > $left} {
                set free 0
                set x [expr {[$row_box xMin] + (($right - [$row_box xMin] + $site_width - 1) / $site_width) * $site_width}]
            }
        }
    }
    $inst setOrient [$row getOrient]
    $inst setLocation $x [$row_box yMin]
    $inst setPlacementStatus FIRM
    lappend taken [list $x [expr {$x + $width}]]
    set x [expr {$x + $width + $gap}]
}
puts "clock gates at the root: [llength $gates]"
