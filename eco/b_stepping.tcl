set_thread_count $::env(THREADS)
read_db $::env(ECO_START_DB)

define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
    read_liberty -corner fast $lib
}
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# the kit has one set of extraction rules, so both corners take the A layout's parasitics
read_spef -corner slow $::env(ECO_SPEF)
read_spef -corner fast $::env(ECO_SPEF)

set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]

puts "A layout under the B limits"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -violators

# start state of every cell, to find what the ECO touched
set block [ord::get_db_block]
set start_state {}
foreach inst [$block getInsts] {
    dict set start_state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

remove_fillers
global_route -start_incremental

# the tree is frozen, so repair keeps off its nets and the cells that drive them
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    $net setDoNotTouch 1
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            [$iterm getInst] setDoNotTouch 1
        }
    }
}

repair_design -slew_margin $::env(ECO_SLEW_MARGIN)
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -skip_last_gasp -skip_cell_moves -skip_placing_again
repair_timing -setup -skip_last_gasp -skip_cell_moves -skip_placing_again

# only new and resized cells may move, and then within a few rows
set touched {}
set held {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_state $name] || [lindex [dict get $start_state $name] 0] ne [[$inst getMaster] getName]} {
        lappend touched $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
detailed_placement -max_displacement $::env(ECO_DISPLACEMENT)
foreach inst $held {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
puts "ECO touched [llength $touched] cells"

# every net on a touched cell is routed again
set rerouted 0
foreach inst $touched {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} {
            continue
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr rerouted
        }
    }
}
puts "wires removed from $rerouted nets"
global_route -end_incremental
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1 \
    -output_drc $::env(ECO_REPORTS)/eco_route_drc.rpt

filler_placement $::env(ECO_FILL_CELLS)
global_connect
check_placement

write_db $::env(ECO_RESULTS)/6_1_fill.odb
write_sdc -no_timestamp $::env(ECO_RESULTS)/6_1_fill.sdc
