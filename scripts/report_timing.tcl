define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
    read_liberty -corner fast $lib
}
read_db $::env(LAYOUT_DB)
set ::clock_tree_built [expr {[info exists ::env(TREE_BUILT)] && $::env(TREE_BUILT)}]
read_sdc $::env(MODE_SDC)
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    # the kit has one set of extraction rules, so both corners take the same parasitics
    read_spef -corner slow $::env(SPEF)
    read_spef -corner fast $::env(SPEF)
} else {
    estimate_parasitics -placement
}

# setup at the slow corner, hold at both
set mode $::env(MODE)
set setup_wns [worst_slack -max -corner slow]
set setup_tns [total_negative_slack -max -corner slow]
set hold_slow [worst_slack -min -corner slow]
set hold_fast [worst_slack -min -corner fast]
set hold_tns [total_negative_slack -min -corner fast]
puts [format "timing %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps (SS) %.1f ps (FF), hold TNS %.1f ps (FF)" \
    $mode $setup_wns $setup_tns $hold_slow $hold_fast $hold_tns]

# endpoints near zero hold slack at the fast corner, which a tighter hold uncertainty would catch
set near_hold 0
foreach path [find_timing_paths -path_delay min -corner fast -group_path_count 100000 -endpoint_path_count 1 -slack_max 4] {
    incr near_hold
}
puts "hold endpoints within 4 ps of zero (FF): $near_hold"

# worst failing endpoints by the unit that holds them
set units {}
set counts {}
foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 5000 -endpoint_path_count 1 -slack_max 0] {
    set endpoint [get_full_name [$path pin]]
    set unit [lindex [split $endpoint "./"] 0]
    set slack [sta::time_sta_ui [$path slack]]
    if {![dict exists $units $unit] || $slack < [lindex [dict get $units $unit] 0]} {
        dict set units $unit [list $slack $endpoint [get_full_name [$path startpoint]]]
    }
    dict incr counts $unit
}
puts "unit | failing endpoints | worst slack (ps) | worst endpoint | its startpoint"
dict for {unit worst} $units {
    lassign $worst slack endpoint startpoint
    puts [format "%s | %d | %.1f | %s | %s" $unit [dict get $counts $unit] $slack $endpoint $startpoint]
}

report_checks -path_delay max -corner slow -group_path_count 10 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -corner fast -group_path_count 5 -fields {slew cap fanout} -digits 1
