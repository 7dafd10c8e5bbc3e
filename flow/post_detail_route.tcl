# hold is repaired once more on the extracted layout, because detailed routing can take a few ps from
# short input paths to far flops that repair at global route had met. Only new and resized cells
# move, and only their nets are routed again.
proc read_routed_parasitics {spef} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
    read_spef -corner slow $spef
    read_spef -corner fast $spef
}

read_routed_parasitics $::env(RESULTS_DIR)/5_2_route_before_hold.spef
puts "routed layout before hold repair"
report_worst_slack -min -digits 1
report_worst_slack -max -digits 1

set block [ord::get_db_block]
set start_masters {}
foreach inst [$block getInsts] {
    dict set start_masters [$inst getName] [[$inst getMaster] getName]
}

# clock tree kept as built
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

global_route -start_incremental
repair_timing -hold -hold_margin $::env(ROUTED_HOLD_MARGIN) -skip_last_gasp -skip_cell_moves -skip_placing_again

set touched {}
set held {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_masters $name] || [dict get $start_masters $name] ne [[$inst getMaster] getName]} {
        lappend touched $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
detailed_placement -max_displacement {10 1}
foreach inst $held {
    $inst setPlacementStatus PLACED
}
puts "hold repair touched [llength $touched] cells"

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
detailed_route {*}$::all_args

read_routed_parasitics $::env(RESULTS_DIR)/5_2_route_after_hold.spef
puts "routed layout after hold repair"
report_worst_slack -min -digits 1
report_worst_slack -max -digits 1
