source [file join [file dirname [info script]] geometry.tcl]

# pins spread evenly between two points of one edge, in the order given
proc place_edge {pins edge from to} {
    set die [[ord::get_db_block] getDieArea]
    set die_width [ord::dbu_to_microns [$die dx]]
    set die_height [ord::dbu_to_microns [$die dy]]
    set count [llength $pins]
    set step [expr {$count > 1 ? ($to - $from) / ($count - 1.0) : 0.0}]
    set layer [expr {$edge in {north south} ? "M5" : "M4"}]
    set position $from
    foreach pin $pins {
        switch $edge {
            north { set location [list $position $die_height] }
            south { set location [list $position 0] }
            east  { set location [list $die_width $position] }
            west  { set location [list 0 $position] }
        }
        place_pin -pin_name $pin -layer $layer -location $location -force_to_die_boundary
        set position [expr {$position + $step}]
    }
}

proc bus {name low high} {
    set bits {}
    for {set bit $low} {$bit <= $high} {incr bit} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

# exchange lanes west to east, each lane next to its walker bank, clock in the middle
set lanes {}
for {set lane 0} {$lane < 8} {incr lane} {
    set lane_bits {}
    for {set bit $lane} {$bit < 256} {incr bit 8} {
        lappend lane_bits "xchg_data\[$bit\]"
    }
    lappend lanes $lane_bits
}
set west_lanes [list xchg_valid xchg_ready xchg_link_up {*}[concat {*}[lrange $lanes 0 3]]]
set east_lanes [concat {*}[lrange $lanes 4 7]]
set middle [expr {$die_width / 2.0}]
place_edge $west_lanes north 6.0 [expr {$middle - 2.0}]
place_pin -pin_name clk -layer M5 -location [list $middle $die_height] -force_to_die_boundary
place_edge $east_lanes north [expr {$middle + 2.0}] [expr {$die_width - 6.0}]

# return port p beside issue port p, port 0 at the north end
set evaluation {iss_link_up}
for {set port 0} {$port < 8} {incr port} {
    lappend evaluation "ret_valid\[$port\]" "ret_changed\[$port\]" "ret_last\[$port\]" "ret_credit\[$port\]"
    lappend evaluation {*}[bus ret_cone [expr {11 * $port}] [expr {11 * $port + 10}]]
    lappend evaluation "iss_valid\[$port\]" "iss_credit\[$port\]"
    lappend evaluation {*}[bus iss_block [expr {14 * $port}] [expr {14 * $port + 13}]]
}
place_edge $evaluation east [expr {$die_height - 6.0}] 6.0

# register port and step control south, east of the belt
set register [list step_start step_done rst_n reg_rst_n reg_clk reg_req reg_write reg_ack \
    {*}[bus reg_addr 0 15] {*}[bus reg_wdata 0 31] {*}[bus reg_rdata 0 31]]
place_edge $register south [expr {$belt_end + 4.0}] [expr {$die_width - 6.0}]

# test pins west, above the belt
set test [list test_mode scan_en]
for {set chain 0} {$chain < 17} {incr chain} {
    lappend test "scan_in\[$chain\]" "scan_out\[$chain\]"
}
place_edge $test west [expr {$belt_top + 6.0}] [expr {$die_height - 6.0}]
