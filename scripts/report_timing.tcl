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

# path families: clock gate enables by gate, the cycles into and out of each macro, port paths,
# and the rest by the unit that holds the endpoint
proc path_family {path} {
    set endpoint [$path pin]
    set end_name [get_full_name $endpoint]
    set start_name [get_full_name [$path startpoint]]
    if {[string first / $end_name] < 0} {
        return "output port"
    }
    set end_cell [get_cells -of_objects $endpoint]
    if {[string match ICG* [get_property $end_cell ref_name]]} {
        return "gate enable [regsub {\.u_icg$} [file dirname $end_name] {}]"
    }
    if {[string match fake* [get_property $end_cell ref_name]]} {
        return "into macro [file dirname $end_name]"
    }
    if {[string first / $start_name] < 0} {
        return "input port"
    }
    set start_cell [get_cells -of_objects [$path startpoint]]
    if {[string match fake* [get_property $start_cell ref_name]]} {
        return "out of macro [file dirname $start_name]"
    }
    set unit [lindex [split $end_name "./"] 0]
    set start_unit [lindex [split $start_name "./"] 0]
    switch -glob -- $unit {
        u_mq -
        u_mm {
            return [expr {$start_unit eq "u_walker" ? "mark network from the walker" : "mark network"}]
        }
        g_map* {
            return "bitmap bank"
        }
        u_level {
            return "level control"
        }
        u_ready -
        u_issue {
            return "ready queues and issue crossbar"
        }
        default {
            return $unit
        }
    }
}

set family_limit [expr {[info exists ::env(FAMILY_SLACK_PS)] ? $::env(FAMILY_SLACK_PS) : 0}]
set worst {}
set counts {}
set failing {}
foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 200000 -endpoint_path_count 1 -slack_max $family_limit] {
    set family [path_family $path]
    set slack [sta::time_sta_ui [$path slack]]
    if {![dict exists $worst $family] || $slack < [lindex [dict get $worst $family] 0]} {
        dict set worst $family [list $slack [get_full_name [$path pin]] [get_full_name [$path startpoint]]]
    }
    dict incr counts $family
    if {$slack < 0} {
        dict incr failing $family
    }
}
puts "family | endpoints within $family_limit ps | failing | worst slack (ps) | worst endpoint | its startpoint"
foreach family [lsort -real -index 1 [lmap {name entry} $worst { list $name [lindex $entry 0] }]] {
    set name [lindex $family 0]
    lassign [dict get $worst $name] slack endpoint startpoint
    set fails [expr {[dict exists $failing $name] ? [dict get $failing $name] : 0}]
    puts [format "family %s | %d | %d | %.1f | %s | %s" $name [dict get $counts $name] $fails $slack $endpoint $startpoint]
}

# each macro's worst setup slack in and out, and each clock gate's enable slack
puts "macro | worst slack in (ps) | worst slack out (ps)"
foreach macro [lsort [lmap cell [get_cells -hierarchical -filter "ref_name =~ fake*" *] { get_full_name $cell }]] {
    set in_paths [find_timing_paths -path_delay max -corner slow -to [get_pins -filter "direction == input" $macro/*] -group_path_count 1]
    set out_paths [find_timing_paths -path_delay max -corner slow -from [get_cells $macro] -group_path_count 1]
    set in_slack [expr {[llength $in_paths] ? [format %.1f [sta::time_sta_ui [[lindex $in_paths 0] slack]]] : "none"}]
    set out_slack [expr {[llength $out_paths] ? [format %.1f [sta::time_sta_ui [[lindex $out_paths 0] slack]]] : "none"}]
    puts "macro $macro | $in_slack | $out_slack"
}
puts "clock gate | enable slack (ps)"
foreach gate [lsort [lmap cell [get_cells -hierarchical -filter "ref_name =~ ICG*" *] { get_full_name $cell }]] {
    set paths [find_timing_paths -path_delay max -corner slow -to [get_pins $gate/ENA] -group_path_count 1]
    puts [format "gate %s | %s" $gate [expr {[llength $paths] ? [format %.1f [sta::time_sta_ui [[lindex $paths 0] slack]]] : "none"}]]
}

report_checks -path_delay max -corner slow -group_path_count 10 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -corner fast -group_path_count 5 -fields {slew cap fanout} -digits 1
