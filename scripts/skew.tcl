source [file join [file dirname [info script]] load_layout.tcl]

# skew is judged on nominal arrivals, so the OCV derates of the SDC are taken off
unset_timing_derate
set_propagated_clock [all_clocks]
report_worst_slack -max > /dev/null
set clock_name $::env(CHECK_CLOCK)

proc on_clock {pin name} {
    foreach clock [get_property $pin clocks] {
        if {[get_property $clock name] eq $name} {
            return 1
        }
    }
    return 0
}

# sinks: register clock pins, then every clock pin of the macros (the bitmap write clock
# is not a register clock in its Liberty view)
set sinks [all_registers -clock $clock_name -rise_clock $clock_name -clock_pins]
set macro_pins 0
foreach inst [get_cells * -filter "is_memory == 1 || is_macro == 1"] {
    foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
        if {[get_property $pin is_clock] && [on_clock $pin $clock_name] && [lsearch -exact $sinks $pin] < 0} {
            lappend sinks $pin
            incr macro_pins
        }
    }
}
if {[llength $sinks] == 0} {
    error "no sink of clock $clock_name"
}

set early ""
set late ""
set spans {register {} macro {}}
set register_sum 0.0
set register_count 0
set macro_arrivals {}
foreach pin $sinks {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
        error "no clock arrival at [get_full_name $pin]"
    }
    if {[get_property [get_cells -of_objects $pin] is_memory] || [get_property [get_cells -of_objects $pin] is_macro]} {
        lappend macro_arrivals [get_full_name $pin] $arrival
    } else {
        set register_sum [expr {$register_sum + $arrival}]
        incr register_count
    }
    if {$early eq "" || $arrival < [lindex $early 0]} {
        set early [list $arrival [get_full_name $pin]]
    }
    if {$late eq "" || $arrival > [lindex $late 0]} {
        set late [list $arrival [get_full_name $pin]]
    }
    set kind [expr {[get_property [get_cells -of_objects $pin] is_memory] || [get_property [get_cells -of_objects $pin] is_macro] ? "macro" : "register"}]
    set span [dict get $spans $kind]
    dict set spans $kind [list [expr {$span eq "" ? $arrival : min([lindex $span 0], $arrival)}] \
        [expr {$span eq "" ? $arrival : max([lindex $span 1], $arrival)}]]
}

# pins that the Liberty view marks as clocks
proc clock_inputs {inst} {
    set names {}
    foreach port [get_lib_pins -of_objects [get_lib_cells -of_objects $inst]] {
        if {[get_property $port is_clock]} {
            lappend names [get_name $port]
        }
    }
    set pins {}
    foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
        if {[lsearch -exact $names [get_property $pin lib_pin_name]] >= 0} {
            lappend pins $pin
        }
    }
    return $pins
}

# transition at every clock pin of either clock: registers, macros and clock gates
set clock_pins [dict create]
foreach pin [all_registers -clock_pins] {
    dict set clock_pins $pin register
}
foreach inst [get_cells * -filter "is_memory == 1 || is_macro == 1"] {
    set pins [clock_inputs $inst]
    if {[llength $pins] == 0} {
        error "macro [get_full_name $inst] has no clock pin"
    }
    foreach pin $pins {
        dict set clock_pins $pin macro
    }
}
foreach inst [get_cells * -filter "ref_name =~ ICG*"] {
    foreach pin [clock_inputs $inst] {
        dict set clock_pins $pin gate
    }
}
# inputs of the tree's own buffers and inverters, which B's sign-off holds to its limit too
foreach inst [get_cells * -filter "ref_name =~ BUF* || ref_name =~ INV* || ref_name =~ CKINV*"] {
    foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
        if {[llength [get_property $pin clocks]] > 0} {
            dict set clock_pins $pin tree
        }
    }
}
if {[dict size $clock_pins] == 0} {
    error "no clock pin found"
}

set pin_count [dict create]
set worst_slew [dict create]
dict for {pin kind} $clock_pins {
    set slew [get_property $pin slew_max]
    set name [get_full_name $pin]
    if {$slew eq "" || $slew eq "INF" || $slew eq "-INF" || $slew <= 0.0} {
        error "no transition at clock pin $name"
    }
    if {$slew > $::env(CHECK_SLEW_LIMIT)} {
        puts "SLOW $slew $name"
    }
    dict incr pin_count $kind
    if {![dict exists $worst_slew $kind] || $slew > [lindex [dict get $worst_slew $kind] 0]} {
        dict set worst_slew $kind [list $slew $name]
    }
}
dict for {kind worst} $worst_slew {
    puts "TRANSITION $kind [dict get $pin_count $kind] [lindex $worst 0] [lindex $worst 1]"
}

# a port that drives the sinks directly means the tree has not been built yet
set root_fanout [llength [get_pins -quiet -of_objects [get_nets $clock_name] -filter "direction == input"]]
if {$root_fanout > 32} {
    error "clock port $clock_name drives $root_fanout pins, so the layout has no clock tree"
}
puts "SINKS [llength $sinks] macro_pins $macro_pins"
dict for {kind span} $spans {
    if {$span ne ""} {
        puts "SPAN $kind [lindex $span 0] [lindex $span 1]"
    }
}
# lead of each macro clock pin over the mean register arrival
set register_mean [expr {$register_sum / max(1, $register_count)}]
foreach {name arrival} $macro_arrivals {
    puts [format "LEAD %s %.1f" $name [expr {$register_mean - $arrival}]]
}
puts "EARLY [lindex $early 0] [lindex $early 1]"
puts "LATE [lindex $late 0] [lindex $late 1]"
