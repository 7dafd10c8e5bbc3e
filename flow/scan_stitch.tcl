# scan stitching by placement
set block [ord::get_db_block]
set core_chains $::env(SCAN_CORE_CHAINS)
set chain_limit $::env(SCAN_CHAIN_LIMIT)

# a flop belongs to the clock port that its clock pin traces back to through gates and buffers
proc clock_port {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set input [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
        set next [$inst findITerm $input]
        if {$next eq "NULL"} {
            return ""
        }
        set net [$next getNet]
    }
    return ""
}

set core_flops {}
set register_flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    switch [clock_port [[$inst findITerm CLK] getNet]] {
        clk { lappend core_flops $inst }
        reg_clk { lappend register_flops $inst }
        default { error "scan flop [$inst getName] has no clock port" }
    }
}

# serpentine order: bands of rows from south to north, alternating direction
proc serpentine {flops bands} {
    set core [[ord::get_db_block] getCoreArea]
    set band_height [expr {[$core dy] / double($bands)}]
    set keyed {}
    foreach inst $flops {
        lassign [$inst getLocation] x y
        set band [expr {min($bands - 1, int(($y - [$core yMin]) / $band_height))}]
        set along [expr {$band % 2 ? -$x : $x}]
        lappend keyed [list $band $along $inst]
    }
    lmap entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {lindex $entry 2}
}

# a synchronizer's second stage follows its first, so no chain ends on a first stage
proc pair_synchronizers {flops} {
    set first {}
    set second {}
    foreach inst $flops {
        if {[regexp {^(.*)\.meta(\$.*)?$} [$inst getName] -> prefix]} {
            dict set first $prefix $inst
        } elseif {[regexp {^(.*)\.q(\$.*)?$} [$inst getName] -> prefix]} {
            dict set second $prefix $inst
        }
    }
    set ordered {}
    foreach inst $flops {
        if {[regexp {^(.*)\.q(\$.*)?$} [$inst getName] -> prefix] && [dict exists $first $prefix]} {
            continue
        }
        lappend ordered $inst
        if {[regexp {^(.*)\.meta(\$.*)?$} [$inst getName] -> prefix] && [dict exists $second $prefix]} {
            lappend ordered [dict get $second $prefix]
        }
    }
    if {[llength $ordered] != [llength $flops]} {
        error "synchronizer pairing lost flops"
    }
    return $ordered
}

proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "${name}_net"]
        $bterm connect $net
    }
    return $net
}

proc output_net {inst} {
    set qn [$inst findITerm QN]
    set net [$qn getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
        $qn connect $net
    }
    return $net
}

# a chain runs from its input port through each flop to its output port, whose tie is dropped
proc stitch {chain flops} {
    set previous [port_net "scan_in\[$chain\]"]
    foreach inst $flops {
        [$inst findITerm SI] connect $previous
        set previous [output_net $inst]
    }
    set bterm [[ord::get_db_block] findBTerm "scan_out\[$chain\]"]
    set tie_net [$bterm getNet]
    $bterm disconnect
    $bterm connect $previous
    if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
        set tie [[lindex [$tie_net getITerms] 0] getInst]
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $tie_net
    } elseif {$tie_net ne "NULL" && [$tie_net getName] eq [$bterm getName]} {
        # synthesis may share the tie with other constant pins; the net keeps them but loses the
        # port's name, which a netlist written from the layout would otherwise join to the port
        $tie_net rename "scan_tie_$chain"
    }
}

set core_order [pair_synchronizers [serpentine $core_flops [expr {2 * $core_chains}]]]
set total [llength $core_order]
set start 0
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set end [expr {($chain + 1) * $total / $core_chains}]
    if {$end < $total && [regexp {\.meta(\$.*)?$} [[lindex $core_order [expr {$end - 1}]] getName]]} {
        incr end
    }
    set flops [lrange $core_order $start [expr {$end - 1}]]
    # an over-long chain is stitched all the same, and the floorplan check reports it
    if {[llength $flops] > $chain_limit} {
        puts "warning: scan chain $chain holds [llength $flops] flops, the limit is at most $chain_limit"
    }
    stitch $chain $flops
    puts "scan chain $chain: [llength $flops] flops"
    set start $end
}

set register_order [pair_synchronizers [serpentine $register_flops 2]]
stitch $core_chains $register_order
puts "scan chain $core_chains: [llength $register_order] flops"
