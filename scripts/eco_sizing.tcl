source [file join [file dirname [info script]] load_layout.tcl]

set_propagated_clock [all_clocks]
report_worst_slack -max > /dev/null

# data nets only: a net with a pin in the clock network is left to the tree
set slew_limit $::env(CHECK_SLEW_LIMIT)
set data_nets 0
foreach net [get_nets *] {
    set pins [get_pins -quiet -of_objects $net]
    if {[llength $pins] == 0} {
        continue
    }
    set clocked 0
    set worst 0.0
    foreach pin $pins {
        if {[llength [get_property $pin clocks]] > 0} {
            set clocked 1
            break
        }
        set slew [get_property $pin slew_max]
        if {$slew ne "" && $slew > $worst} {
            set worst $slew
        }
    }
    if {$clocked} {
        continue
    }
    incr data_nets
    if {$worst > $slew_limit} {
        puts "SLEW [get_full_name $net] $worst"
    }
}
puts "DATA_NETS $data_nets"

report_checks -path_delay min -slack_max $::env(CHECK_HOLD_LIMIT) -group_path_count 1000000 -endpoint_path_count 1 \
    -format end > $::env(CHECK_HOLD_REPORT)
puts "DONE"
