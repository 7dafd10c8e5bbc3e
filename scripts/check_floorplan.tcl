set passed 0
set failed 0
proc check {name ok detail} {
    upvar #0 passed passed failed failed
    if {$ok} {
        incr passed
        puts "PASS $name: $detail"
    } else {
        incr failed
        puts "FAIL $name: $detail"
    }
}

# flow settings as the make include states them, a variant's over those of the file it includes
proc read_settings {path} {
    set settings {}
    set config [open $path]
    foreach line [split [read $config] "\n"] {
        if {[regexp {^include\s+\$\(PROJECT_DIR\)/(\S+)$} $line -> included]} {
            set settings [dict merge $settings [read_settings [file join [file dirname [info script]] .. $included]]]
        } elseif {[regexp {^export\s+(\w+)\s*=\s*(.*)$} $line -> name value]} {
            dict set settings $name [string trim $value]
        }
    }
    close $config
    return $settings
}
set settings [read_settings $::env(FLOW_CONFIG)]
foreach name {CHANNEL_WIDTH PAIR_GAP BITMAP_EAST_GAP CLOCK_POCKET_FIRST_ROW CLOCK_POCKET_ROWS CLOCK_POCKET_INSET} {
    set ::env($name) [dict get $settings $name]
}

read_db $::env(LAYOUT_DB)
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
    puts "applying $::env(CHECK_CASE)"
    source $::env(CHECK_CASE)
}
source [file join [file dirname [info script]] .. flow geometry.tcl]
proc microns {value} {
    ord::dbu_to_microns $value
}

# routing layers
check routing_layers [expr {[dict get $settings MIN_ROUTING_LAYER] eq "M2" && [dict get $settings MAX_ROUTING_LAYER] eq "M7"}] \
    "signals on [dict get $settings MIN_ROUTING_LAYER] to [dict get $settings MAX_ROUTING_LAYER]"

set strap_layers {}
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && max([$box getDX], [$box getDY]) > 10 * $dbu} {
                dict incr strap_layers [[$box getTechLayer] getName]
            }
        }
    }
}
set supply_layers [lsort [dict keys $strap_layers]]
check supply_layers [expr {$supply_layers eq {M1 M2 M5 M6 M8 M9}}] "supply straps on $supply_layers"

# utilization: standard cells without taps or fill, plus macros, over the core
set cell_area 0.0
set macro_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {![string match TAPCELL* [$master getName]] && ![string match FILL* [$master getName]] && ![string match DECAP* [$master getName]]} {
        set cell_area [expr {$cell_area + $area}]
        incr cell_count
    }
}
# placement adds repair and tree cells to the floorplan's, so the band reaches further up than down
set core_area [expr {($core_right - $core_left) * ($core_top - $core_bottom)}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set utilization_target [dict get $settings UTILIZATION_TARGET]
set utilization_low [expr {$utilization_target - 5.0}]
set utilization_high [expr {$utilization_target + 8.0}]
check utilization [expr {$utilization >= $utilization_low && $utilization <= $utilization_high}] \
    [format "%.1f%% (%d cells, %.0f um2 of cells, %.0f um2 of macros, core %.0f um2), %.0f%% to %.0f%%" $utilization $cell_count \
        $cell_area $macro_area $core_area $utilization_low $utilization_high]
set aspect [expr {($core_right - $core_left) / ($core_top - $core_bottom)}]
set outline_ratio [dict get $settings OUTLINE_RATIO]
check outline [expr {abs($aspect - $outline_ratio) < 0.02}] [format "core %.2f x %.2f um, aspect %.3f, planned %.2f" \
    [expr {$core_right - $core_left}] [expr {$core_top - $core_bottom}] $aspect $outline_ratio]

# macros: count, orientation, pin edge, distance from the core edge
set fanout {}
set bitmap {}
foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
        fakeram_256x128 { lappend fanout $inst }
        fakeregfile_128x64 { lappend bitmap $inst }
    }
}
check macro_count [expr {[llength $fanout] == 8 && [llength $bitmap] == 4}] "[llength $fanout] fanout, [llength $bitmap] bitmap"

proc pin_side {inst pin} {
    set box [$inst getBBox]
    set pin_box [[$inst findITerm $pin] getBBox]
    set x [expr {[$pin_box xCenter] - [$box xMin]}]
    set y [expr {[$pin_box yCenter] - [$box yMin]}]
    list [expr {$x < [$box dx] / 2 ? "west" : "east"}] [expr {$y < [$box dy] / 2 ? "south" : "north"}]
}

set bank 0
foreach name [lsort -dictionary [lmap inst $fanout {$inst getName}]] {
    set inst [$block findInst $name]
    lassign [pin_side $inst {rd_out[0]}] side end
    set facing [expr {$bank % 2 == 0 ? "east" : "west"}]
    check "fanout_orientation $name" [expr {$side eq $facing && $end eq "north"}] \
        "[$inst getOrient], pins $side, rd_out $end"
    incr bank
}
foreach inst $bitmap {
    lassign [pin_side $inst {rdata_out[0]}] side end
    check "bitmap_orientation [$inst getName]" [expr {$side eq "west"}] "[$inst getOrient], pins $side"
}

foreach inst [concat $fanout $bitmap] {
    set box [$inst getBBox]
    set ok 1
    set distances {}
    foreach gap [list [expr {[microns [$box xMin]] - $core_left}] [expr {$core_right - [microns [$box xMax]]}] \
                      [expr {[microns [$box yMin]] - $core_bottom}] [expr {$core_top - [microns [$box yMax]]}]] {
        lappend distances [format %.2f $gap]
        if {$gap > 0.01 && $gap < 14.0} {
            set ok 0
        }
    }
    check "macro_edge [$inst getName]" $ok "distances to the core edge $distances"
}

# belt: the backs of neighbouring pairs stand the planned gap apart
set fanout_boxes [lsort -real -index 0 [lmap inst $fanout {
    set box [$inst getBBox]
    list [microns [$box xMin]] [microns [$box xMax]]
}]]
set measured_gaps {}
for {set pair 1} {$pair < 4 && [llength $fanout_boxes] == 8} {incr pair} {
    lappend measured_gaps [format %.2f [expr {[lindex $fanout_boxes [expr {2 * $pair}] 0] - [lindex $fanout_boxes [expr {2 * $pair - 1}] 1]}]]
}
set gaps_ok [expr {[llength $measured_gaps] == 3}]
foreach gap $measured_gaps {
    if {abs($gap - [dict get $settings PAIR_GAP]) > 0.01} {
        set gaps_ok 0
    }
}
check pair_gap $gaps_ok "gaps between pairs $measured_gaps um, planned [dict get $settings PAIR_GAP]"

# bitmap column: its planned distance from the east edge, and on both sides of every bank a row
# strip of at least the tap rule's 14.04 um in every row beside it, since shorter rows get no tap
set row_min_width 14.04
set reach 6.0
foreach inst [lsort -dictionary $bitmap] {
    set box [$inst getBBox]
    set left [microns [$box xMin]]
    set right [microns [$box xMax]]
    set strips {west {} east {}}
    set row_heights {}
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box yMax] <= [$box yMin] || [$row_box yMin] >= [$box yMax]} {
            continue
        }
        dict set row_heights [$row_box yMin] 1
        set row_left [microns [$row_box xMin]]
        set row_right [microns [$row_box xMax]]
        if {$row_right <= $left && $left - $row_right <= $reach} {
            dict lappend strips west [expr {$row_right - $row_left}]
        } elseif {$row_left >= $right && $row_left - $right <= $reach} {
            dict lappend strips east [expr {$row_right - $row_left}]
        }
    }
    set row_count [dict size $row_heights]
    set ok 1
    set detail {}
    foreach side {west east} {
        set widths [dict get $strips $side]
        set narrowest [expr {[llength $widths] ? [tcl::mathfunc::min {*}$widths] : 0.0}]
        if {[llength $widths] < $row_count || $narrowest < $row_min_width} {
            set ok 0
        }
        lappend detail [format "%s %d of %d rows, narrowest %.2f um" $side [llength $widths] $row_count $narrowest]
    }
    check "bitmap_row_strip [$inst getName]" $ok [join $detail ", "]
}
set column_gap [expr {[llength $bitmap] ? $core_right - [microns [[[lindex $bitmap 0] getBBox] xMax]] : -1.0}]
check bitmap_east_gap [expr {[llength $bitmap] && abs($column_gap - [dict get $settings BITMAP_EAST_GAP]) < 0.1}] \
    [format "column %.2f um from the east core edge, planned %s" $column_gap [dict get $settings BITMAP_EAST_GAP]]

# keep-outs: each channel and gap of the belt is a hard blockage and holds no cell
foreach region [concat $channels $gaps] {
    lassign $region left right
    set covered 0
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        if {[microns [$box xMin]] <= $left + 0.01 && [microns [$box xMax]] >= $right - 0.01 && [$blockage getMaxDensity] == 0 && ![$blockage isSoft]} {
            set covered 1
        }
    }
    set inside 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        set x [microns [$box xCenter]]
        set y [microns [$box yCenter]]
        if {$x > $left && $x < $right && $y < $belt_top} {
            incr inside
        }
    }
    check [format "keep_out %.1f-%.1f" $left $right] [expr {$covered && $inside == 0}] "blockage [expr {$covered ? "present" : "missing"}], $inside cells inside"
}

# pins by edge, and by order where the floorplan gives one
proc pin_edge {bterm} {
    set box [$bterm getBBox]
    set die [[ord::get_db_block] getDieArea]
    set distances [list [expr {[$box yMin] - [$die yMin]}] south [expr {[$die yMax] - [$box yMax]}] north \
                        [expr {[$box xMin] - [$die xMin]}] west [expr {[$die xMax] - [$box xMax]}] east]
    lindex [lsort -integer -stride 2 -index 0 $distances] 1
}
set wrong {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    switch -glob $name {
        xchg_* - clk { set expected north }
        ret_* - iss_* { set expected east }
        reg_* - step_* - rst_n { set expected south }
        test_mode - scan_* { set expected west }
        default { set expected unknown }
    }
    if {[pin_edge $bterm] ne $expected} {
        lappend wrong "$name ([pin_edge $bterm], not $expected)"
    }
}
check pin_sides [expr {[llength $wrong] == 0}] "[llength $wrong] misplaced [lrange $wrong 0 4]"

proc pin_centre {name axis} {
    set box [[[ord::get_db_block] findBTerm $name] getBBox]
    microns [expr {$axis eq "x" ? [$box xCenter] : [$box yCenter]}]
}
set previous 1e9
set ordered 1
for {set port 0} {$port < 8} {incr port} {
    set issue [pin_centre "iss_valid\[$port\]" y]
    set return [pin_centre "ret_valid\[$port\]" y]
    if {$issue >= $previous || abs($issue - $return) > 25.0} {
        set ordered 0
    }
    set previous $issue
}
check port_order $ordered "return and issue port p together, port 0 north"
set previous -1e9
set ordered 1
for {set lane 0} {$lane < 8} {incr lane} {
    set x [pin_centre "xchg_data\[$lane\]" x]
    if {$x <= $previous} {
        set ordered 0
    }
    set previous $x
}
check lane_order $ordered "exchange data by intake lane, west to east"
set clock_x [pin_centre clk x]
check clock_pin [expr {abs($clock_x - $die_width / 2) < 5.0}] [format "clk at x = %.1f of %.1f" $clock_x $die_width]

# scan: every flop but the reset synchronizers is a scan flop on one of 17 chains
set plain {}
set scan_flops {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match DFFHQN* $master]} {
        lappend plain [$inst getName]
    } elseif {[string match SDFH* $master]} {
        dict set scan_flops $inst 0
    }
}
check scan_swap [expr {[llength $plain] == 0}] "[dict size $scan_flops] scan flops, [llength $plain] plain"

# the loads and ports behind a net, through the buffers and inverter pairs that repair put on it
proc follow_buffers {net} {
    set loads {}
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending current]
        foreach bterm [$current getBTerms] {
            lappend loads $bterm
        }
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
                lappend pending [[$inst findITerm Y] getNet]
            } else {
                lappend loads $iterm
            }
        }
    }
    return $loads
}
proc load_pin {load} {
    expr {[string match *dbITerm* $load] ? [[$load getMTerm] getName] : [$load getName]}
}
set enabled 0
foreach load [follow_buffers [[$block findBTerm scan_en] getNet]] {
    if {[load_pin $load] eq "SE"} {
        incr enabled
    }
}
check scan_enable [expr {$enabled == [dict size $scan_flops]}] "$enabled of [dict size $scan_flops] SE pins on the scan_en tree"

set lengths {}
set chain_ok 1
for {set chain 0} {$chain < 17} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set last ""
    set reaches_out 0
    while {$net ne "NULL"} {
        set next ""
        foreach load [follow_buffers $net] {
            if {[load_pin $load] eq "scan_out\[$chain\]"} {
                set reaches_out 1
            } elseif {[load_pin $load] eq "SI"} {
                set next [$load getInst]
            }
        }
        if {$next eq "" || [dict get $scan_flops $next]} {
            break
        }
        dict set scan_flops $next 1
        incr length
        set last $next
        set net [[$next findITerm QN] getNet]
    }
    if {!$reaches_out || $length == 0 || [regexp {\.meta(\$|$)} [$last getName]]} {
        set chain_ok 0
    }
    lappend lengths $length
}
set missing 0
dict for {inst seen} $scan_flops {
    if {!$seen} {
        incr missing
    }
}
check scan_chains [expr {$chain_ok && $missing == 0}] "lengths $lengths, $missing flops on no chain"

# length and balance of the clk chains
set chain_limit [dict get $settings SCAN_CHAIN_LIMIT]
set core_lengths [lrange $lengths 0 [expr {[dict get $settings SCAN_CORE_CHAINS] - 1}]]
set longest [tcl::mathfunc::max {*}$core_lengths]
set shortest [tcl::mathfunc::min {*}$core_lengths]
check scan_chain_length [expr {$longest <= $chain_limit}] "longest clk chain $longest flops, at most $chain_limit"
check scan_chain_balance [expr {$longest - $shortest <= 1}] "clk chains of $shortest to $longest flops, at most one apart"

puts "$passed passed, $failed failed"
if {$failed > 0} {
    exit 1
}
