source [file join [file dirname [info script]] geometry.tcl]

# leaf buffers of the tree under one gate: those that drive register clock pins
proc leaf_buffers {net} {
    set leaves {}
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending current]
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {![string match BUF* [[$inst getMaster] getName]]} {
                continue
            }
            set output [[$inst findITerm Y] getNet]
            foreach load [$output getITerms] {
                if {[$load isInputSignal] && [string match SDFH* [[[$load getInst] getMaster] getName]]} {
                    lappend leaves $inst
                    break
                }
            }
            lappend pending $output
        }
    }
    return $leaves
}

# each SRAM gets its own clock buffer beside its pins (at the channel mouth for the belt), fed
# from the input of the nearest leaf buffer under its gate. it then sees the clock a little
# ahead of the flops that drive its inputs, which covers part of its 50 ps hold time.
set buffer_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_R]
set by_macro {}
foreach entry $::sram_clock_pins {
    lassign $entry iterm net
    dict lappend by_macro [$iterm getInst] $entry
}
dict for {macro entries} $by_macro {
    lassign [lindex $entries 0] first_pin gate_net
    set pin_box [$first_pin getBBox]
    set anchor_x [expr {[$pin_box xCenter] / double($dbu)}]
    set anchor_y [expr {[$pin_box yCenter] / double($dbu)}]
    if {[[$macro getMaster] getName] eq "fakeram_256x128"} {
        set anchor_y [expr {$belt_top + 1.0}]
    } else {
        set anchor_x [expr {$anchor_x - 2.0}]
    }

    set source $gate_net
    set best_distance 1e30
    foreach leaf [leaf_buffers $gate_net] {
        set box [$leaf getBBox]
        set distance [expr {abs([$box xCenter] / double($dbu) - $anchor_x) + abs([$box yCenter] / double($dbu) - $anchor_y)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set source [[$leaf findITerm A] getNet]
        }
    }

    set name "sram_clock_[regsub -all {[^A-Za-z0-9]+} [$macro getName] _]"
    set buffer [odb::dbInst_create $block $buffer_master $name]
    set clock_net [odb::dbNet_create $block "${name}_net"]
    $clock_net setSigType CLOCK
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $clock_net
    foreach entry $entries {
        [lindex $entry 0] connect $clock_net
    }
    $buffer setLocation [expr {round($anchor_x * $dbu)}] [expr {round($anchor_y * $dbu)}]
    $buffer setPlacementStatus PLACED
}
detailed_placement

# port budgets follow the mean clock arrival, which exists only now
set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
