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

# the kit has one set of extraction rules, so both corners take the B layout's parasitics
read_spef -corner slow $::env(ECO_SPEF)
read_spef -corner fast $::env(ECO_SPEF)

set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]

puts "B layout"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -violators

# start state of every cell, to find what the ECO touched
set block [ord::get_db_block]
set start_state {}
foreach inst [$block getInsts] {
    dict set start_state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# register names of C's netlist, so that the proofs pair the added flops with its own
set netlist_file [open $::env(ECO_NETLIST)]
set netlist [read $netlist_file]
close $netlist_file

proc netlist_register {prefix} {
    set pattern [string map {. \\. \[ \\\[ \] \\\]} $prefix]
    if {![regexp "\\\\($pattern\\S*)\\s" $::netlist -> name]} {
        error "C's netlist has no register $prefix"
    }
    return $name
}

proc find_register {prefix} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match "$prefix*" [$inst getName]]} {
            return $inst
        }
    }
    error "the B layout has no register $prefix"
}

proc add_cell {master name place pins} {
    set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
    $inst setOrient [lindex $place 2]
    $inst setLocation {*}[lrange $place 0 1]
    $inst setPlacementStatus PLACED
    dict for {pin net} $pins {
        [$inst findITerm $pin] connect $net
    }
    return $inst
}

# nets whose wiring the edits change, besides every net of a touched cell
set rewired {}

remove_fillers
global_route -start_incremental

# The clock tree keeps its nets under dont_touch, which also bars new sinks, so the flag is taken off
# the synchronizer branch while the added flops join it.
proc catch_reset {sync} {
    set block [ord::get_db_block]
    set stage1 [find_register $sync.stage1]
    set stage2 [find_register $sync.stage2]
    set flavour [lindex [split [[$stage2 getMaster] getName] _] end]
    set clock [[$stage2 findITerm CLK] getNet]
    set input [[$stage2 findITerm D] getNet]
    set output [[$stage2 findITerm QN] getNet]
    foreach iterm [$stage2 getITerms] {
        if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
            lappend ::rewired [$iterm getNet]
        }
    }

    # second stage without its clear, in the same place and under the same name
    set name [$stage2 getName]
    set place [list {*}[$stage2 getLocation] [$stage2 getOrient]]
    set clock_held [$clock isDoNotTouch]
    $clock setDoNotTouch 0
    odb::dbInst_destroy $stage2
    set stage2_n [odb::dbNet_create $block ${sync}_stage2_n]
    add_cell DFFHQNx1_ASAP7_75t_$flavour $name $place [dict create CLK $clock D $input QN $stage2_n]

    # third stage, which now drives the synchronizer's output net
    set stage2_q [odb::dbNet_create $block ${sync}_stage2]
    add_cell INVx1_ASAP7_75t_$flavour ${sync}_stage3_input $place [dict create A $stage2_n Y $stage2_q]
    add_cell DFFHQNx1_ASAP7_75t_$flavour [netlist_register $sync.stage3] $place \
        [dict create CLK $clock D $stage2_q QN $output]
    $clock setDoNotTouch $clock_held

    return [[$stage1 findITerm QN] getNet]
}

set core_caught [catch_reset u_rst_sync]
catch_reset u_reg_rst_core_sync

# The caught core reset opens the always-on gate. The enable register keeps its own input, so only
# the gate's enable pin moves to the new OR.
set gate [$block findInst u_cg_aon.u_icg]
set enable [[$gate findITerm ENA] getNet]
foreach iterm [$enable getITerms] {
    if {[$iterm isOutputSignal]} {
        set enable_driver [$iterm getInst]
    }
}
set gate_held [$gate isDoNotTouch]
$gate setDoNotTouch 0
[$gate findITerm ENA] disconnect
set opened [odb::dbNet_create $block u_cg_aon_enable_caught]
[$gate findITerm ENA] connect $opened
$gate setDoNotTouch $gate_held
add_cell OR2x2_ASAP7_75t_R u_cg_aon_enable_or [list {*}[$enable_driver getLocation] [$enable_driver getOrient]] \
    [dict create A $enable B $core_caught Y $opened]
lappend rewired $enable $core_caught

puts "C edits, changed wires estimated"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -violators

# repair with B's margins only where the edits left a miss, and keep off the frozen tree
if {[worst_slack -min] < 0 || [sta::max_slew_violation_count] > 0} {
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
}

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
puts "ECO touched [llength $touched] cells: [lsort [lmap inst $touched {$inst getName}]]"

# every net on a touched cell is routed again, with the nets that lost a pin
foreach inst $touched {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            lappend rewired $net
        }
    }
}
set rerouted 0
foreach net [lsort -unique $rewired] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr rerouted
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
