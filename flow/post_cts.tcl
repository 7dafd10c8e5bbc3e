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

# each SRAM gets its own clock driver beside its pins, fed from the input of the nearest leaf buffer
# under its gate. it then sees the clock a little ahead of the flops that drive its inputs, which
# covers part of its 50 ps hold time.
#
# every SRAM clock pin loads 25 fF, and the B stepping freezes this tree while it holds every pin of
# it to 90 ps, so the A layout keeps these branches under 85 ps at the slow corner. a bitmap macro's
# two clock pins get a BUFx24 a few um away. a fanout macro's pin lies at the south end of its pin
# channel, about 85 um from the mouth, which on one driver gives about 100 ps at the pin however
# strong the driver, and wider wires are not available (the router tapers them back to the least
# width). its branch is therefore a BUFx8 at the channel mouth that drives the channel wire into a
# BUFx12f in the clock pocket, next to the pin.
set mouth_master [[ord::get_db] findMaster $::env(SRAM_CLOCK_MOUTH_DRIVER)]
set pocket_master [[ord::get_db] findMaster $::env(SRAM_CLOCK_POCKET_DRIVER)]
set bitmap_driver_master [[ord::get_db] findMaster $::env(SRAM_CLOCK_BITMAP_DRIVER)]

# the pockets were kept free through placement and the tree, and open now with a tap at each end
# of every row
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    foreach channel $channels {
        if {abs([$box xMin] - round([lindex $channel 0] * $dbu)) <= 1} {
            odb::dbBlockage_destroy $blockage
            break
        }
    }
}
set tap_master [$db findMaster $::env(TAP_CELL_NAME)]
foreach row [$block getRows] {
    if {![string match CLOCK_POCKET_* [$row getName]]} {
        continue
    }
    set box [$row getBBox]
    foreach tap_x [list [$box xMin] [expr {[$box xMax] - [$tap_master getWidth]}]] {
        set tap [odb::dbInst_create $block $tap_master "[$row getName]_TAP_$tap_x"]
        $tap setOrient [$row getOrient]
        $tap setLocation $tap_x [$box yMin]
        $tap setPlacementStatus FIRM
    }
}

set by_macro {}
set sram_branches {}
foreach entry $::sram_clock_pins {
    lassign $entry iterm net
    dict lappend by_macro [$iterm getInst] $entry
}
dict for {macro entries} $by_macro {
    lassign [lindex $entries 0] first_pin gate_net
    set pin_box [$first_pin getBBox]
    set pin_x [expr {[$pin_box xCenter] / double($dbu)}]
    set belt [expr {[[$macro getMaster] getName] eq "fakeram_256x128"}]
    if {$belt} {
        set anchor_x $pin_x
        set anchor_y [expr {$belt_top + 1.0}]
    } else {
        set anchor_x [expr {$pin_x - 2.0}]
        set anchor_y [expr {[$pin_box yCenter] / double($dbu)}]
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
    set buffer [odb::dbInst_create $block [expr {$belt ? $mouth_master : $bitmap_driver_master}] $name]
    set clock_net [odb::dbNet_create $block "${name}_net"]
    $clock_net setSigType CLOCK
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $clock_net
    $buffer setLocation [expr {round($anchor_x * $dbu)}] [expr {round($anchor_y * $dbu)}]
    $buffer setPlacementStatus PLACED

    if {$belt} {
        # pocket driver on the macro's side of the channel, in the middle row
        set pocket_x {}
        foreach channel $channels pocket $pockets {
            if {$pin_x >= [lindex $channel 0] - 0.5 && $pin_x <= [lindex $channel 1] + 0.5} {
                set middle [expr {([lindex $channel 0] + [lindex $channel 1]) / 2.0}]
                set pocket_x [expr {$pin_x < $middle ? [lindex $pocket 0] + 0.5 : [lindex $pocket 1] - 0.5 - [$pocket_master getWidth] / double($dbu)}]
            }
        }
        if {$pocket_x eq ""} {
            error "no clock pocket beside [$macro getName]"
        }
        set pocket_y [expr {$pocket_bottom + int($::env(CLOCK_POCKET_ROWS) / 2) * $row_height}]
        set pocket_buffer [odb::dbInst_create $block $pocket_master "${name}_pocket"]
        set pocket_net [odb::dbNet_create $block "${name}_pocket_net"]
        $pocket_net setSigType CLOCK
        [$pocket_buffer findITerm A] connect $clock_net
        [$pocket_buffer findITerm Y] connect $pocket_net
        $pocket_buffer setLocation [expr {round($pocket_x * $dbu)}] [expr {round($pocket_y * $dbu)}]
        $pocket_buffer setPlacementStatus PLACED
        set clock_net $pocket_net
    }
    foreach entry $entries {
        [lindex $entry 0] connect $clock_net
    }
    lappend sram_branches [list $buffer $entries]
}
detailed_placement

# port budgets follow the mean clock arrival, which exists only now
set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc pin_arrival {iterm} {
    return [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] arrival_max_rise]
}

proc clock_buffer_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            return [$iterm getInst]
        }
    }
    return ""
}

# a branch tapped at a leaf's input reaches its pins after the registers, since it has one or two
# stages more than the leaf. it is moved up the tree, a buffer at a time, to the tap that brings its
# pins nearest the planned lead over the mean register arrival. a net that the clock gate drives is
# never a tap, because the gate cannot be sized for the added wire.
set arrivals {}
foreach pin [all_registers -clock_pins] {
    lappend arrivals [get_property $pin arrival_max_rise]
}
set register_mean [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
set sram_target [expr {$register_mean - $::env(SRAM_CLOCK_LEAD)}]
puts [format "mean register clock arrival %.1f ps, SRAM clock pins aimed at %.1f ps" $register_mean $sram_target]
# the tap up the tree, from net, that brings pins a branch delay below it nearest the target
proc best_tap {net tap_arrival branch_delay target} {
    while {1} {
        set upper [clock_buffer_driver $net]
        if {$upper eq ""} {
            break
        }
        set upper_input [$upper findITerm A]
        if {[clock_buffer_driver [$upper_input getNet]] eq ""} {
            break
        }
        set upper_arrival [pin_arrival $upper_input]
        if {abs($upper_arrival + $branch_delay - $target) >= abs($tap_arrival + $branch_delay - $target)} {
            break
        }
        set net [$upper_input getNet]
        set tap_arrival $upper_arrival
    }
    return [list $net $tap_arrival]
}

proc latest_pin {entries} {
    set latest 0.0
    foreach entry $entries {
        set latest [expr {max($latest, [pin_arrival [lindex $entry 0]])}]
    }
    return $latest
}

set taps {}
foreach branch $sram_branches {
    lassign $branch buffer entries
    set input [$buffer findITerm A]
    set pin_latest [latest_pin $entries]
    set tap_net [$input getNet]
    set tap_arrival [pin_arrival $input]
    set branch_delay [expr {$pin_latest - $tap_arrival}]
    lassign [best_tap $tap_net $tap_arrival $branch_delay $sram_target] net tap_arrival
    if {$net ne $tap_net} {
        $input disconnect
        $input connect $net
    }
    dict lappend taps $net $buffer
    puts [format "%s tapped on %s, pins expected at %.1f ps" [$buffer getName] [$net getName] [expr {$tap_arrival + $branch_delay}]]
}

# a tap high in the tree can lie far from its branches: eight walker branches across the whole belt
# on the gate's top net left 121 ps at their inputs. branches beyond reach of the tap's driver are
# therefore fed through a repeater, one for each side of the driver, halfway to their centre.
set reach [expr {$::env(SRAM_CLOCK_TAP_REACH) * $dbu}]
set repeater_master [$db findMaster $::env(SRAM_CLOCK_REPEATER)]
set repeaters 0
set repeater_groups {}
dict for {net buffers} $taps {
    set driver_box [[clock_buffer_driver $net] getBBox]
    set sides {}
    foreach buffer $buffers {
        set box [$buffer getBBox]
        if {abs([$box xCenter] - [$driver_box xCenter]) + abs([$box yCenter] - [$driver_box yCenter]) > $reach} {
            dict lappend sides [expr {[$box xCenter] < [$driver_box xCenter] ? "west" : "east"}] $buffer
        }
    }
    dict for {side group} $sides {
        set sum_x 0
        set sum_y 0
        foreach buffer $group {
            set box [$buffer getBBox]
            incr sum_x [$box xCenter]
            incr sum_y [$box yCenter]
        }
        set x [expr {([$driver_box xCenter] + $sum_x / [llength $group]) / 2}]
        set y [expr {([$driver_box yCenter] + $sum_y / [llength $group]) / 2}]
        set name "sram_clock_repeater_$repeaters"
        set repeater [odb::dbInst_create $block $repeater_master $name]
        set repeater_net [odb::dbNet_create $block "${name}_net"]
        $repeater_net setSigType CLOCK
        [$repeater findITerm A] connect $net
        [$repeater findITerm Y] connect $repeater_net
        foreach buffer $group {
            set input [$buffer findITerm A]
            $input disconnect
            $input connect $repeater_net
        }
        $repeater setLocation $x $y
        $repeater setPlacementStatus PLACED
        puts "$name on the $side of [$net getName] feeds [llength $group] branches"
        lappend repeater_groups [list $repeater $group]
        incr repeaters
    }
}
detailed_placement
estimate_parasitics -placement

# the taps above were chosen without the stage that a repeater adds, so where the variant asks for
# it, each repeater climbs the tree in the same way, toward the target of the pins behind it
if {[info exists ::env(SRAM_CLOCK_RETAP_REPEATERS)] && $::env(SRAM_CLOCK_RETAP_REPEATERS)} {
    foreach entry $repeater_groups {
        lassign $entry repeater group
        set entries {}
        foreach branch $sram_branches {
            if {[lindex $branch 0] in $group} {
                lappend entries {*}[lindex $branch 1]
            }
        }
        set input [$repeater findITerm A]
        set tap_net [$input getNet]
        set tap_arrival [pin_arrival $input]
        set branch_delay [expr {[latest_pin $entries] - $tap_arrival}]
        lassign [best_tap $tap_net $tap_arrival $branch_delay $sram_target] net tap_arrival
        if {$net ne $tap_net} {
            $input disconnect
            $input connect $net
        }
        puts [format "%s tapped on %s, pins expected at %.1f ps" [$repeater getName] [$net getName] [expr {$tap_arrival + $branch_delay}]]
    }
    estimate_parasitics -placement
}

# the tree builder leaves some nets of 20 to 30 loads near 90 ps, and B holds every pin of the frozen
# tree to 90 ps, so a clock buffer whose loads see more than the target is sized up, a step a round
set buffer_ladder {BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}
for {set round 0} {$round < 4} {incr round} {
    set resized 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        set driver ""
        set worst 0.0
        foreach iterm [$net getITerms] {
            set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } elseif {$pin ne "" && [get_property $pin slew_max] ne ""} {
                set worst [expr {max($worst, [get_property $pin slew_max])}]
            }
        }
        if {$driver eq "" || $worst <= $::env(CLOCK_SLEW_TARGET)} {
            continue
        }
        set step [lsearch $buffer_ladder [regsub {_ASAP7_75t_.*} [[$driver getMaster] getName] ""]]
        if {$step < 0 || $step == [llength $buffer_ladder] - 1} {
            continue
        }
        set vt [regsub {.*_ASAP7_75t_} [[$driver getMaster] getName] ""]
        replace_cell [get_cells [$driver getName]] "[lindex $buffer_ladder [expr {$step + 1}]]_ASAP7_75t_$vt"
        incr resized
    }
    puts "clock buffers sized up in round $round: $resized"
    if {$resized == 0} {
        break
    }
    detailed_placement
    estimate_parasitics -placement
}

repair_timing_helper
detailed_placement
check_placement -verbose
