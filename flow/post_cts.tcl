# each SRAM clock pin goes to the input of the tree buffer nearest to it under its own gate, one
# buffer ahead of the flops there, which gives the early arrival that covers the macro hold time
proc tree_buffers {net} {
    set found {}
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending current]
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {![string match BUF* $master]} {
                continue
            }
            lappend found $inst
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend pending [$output getNet]
                }
            }
        }
    }
    return $found
}

foreach entry $::sram_clock_pins {
    lassign $entry iterm net
    set pin_box [$iterm getBBox]
    set pin_x [$pin_box xCenter]
    set pin_y [$pin_box yCenter]
    set best ""
    set best_distance 1e30
    foreach buffer [tree_buffers $net] {
        set box [$buffer getBBox]
        set distance [expr {abs([$box xCenter] - $pin_x) + abs([$box yCenter] - $pin_y)}]
        if {$distance < $best_distance} {
            set best $buffer
            set best_distance $distance
        }
    }
    set target $net
    if {$best ne ""} {
        set target [[$best findITerm A] getNet]
    }
    $iterm connect $target
}

# port budgets follow the mean clock arrival, which exists only now
set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
