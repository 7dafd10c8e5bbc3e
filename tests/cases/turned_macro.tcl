# the first fanout macro keeps its place but faces away from its channel
set block [ord::get_db_block]
set names [lsort -dictionary [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] getName] eq "fakeram_256x128" ? [$inst getName] : [continue]}
}]]
set inst [$block findInst [lindex $names 0]]
set box [$inst getBBox]
set x [$box xMin]
set y [$box yMin]
$inst setPlacementStatus PLACED
$inst setOrient MX
$inst setLocation $x $y
