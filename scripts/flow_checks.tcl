foreach lib $::env(TIMING_LIBS) {
    read_liberty $lib
}
read_db $::env(LAYOUT_DB)
puts "reading $::env(FLOW_SDC)"
read_sdc $::env(FLOW_SDC)
puts "constraints read"

set failures 0
proc fail {text} {
    upvar #0 failures failures
    incr failures
    puts "FAIL $text"
}

# unconstrained endpoints and unclocked registers
with_output_to_variable report {check_setup -verbose -unconstrained_endpoints -no_clock}
foreach line [split $report "\n"] {
    if {[regexp -nocase {unconstrained|unclocked|no clock} $line]} {
        fail "timing setup: $line"
    }
}

# macros inside the core, on the manufacturing grid, apart from each other
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    if {![$inst isPlaced]} {
        fail "macro [$inst getName] is not placed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "macro [$inst getName] leaves the core"
    }
    if {$grid > 0 && ([$box xMin] % $grid || [$box yMin] % $grid)} {
        fail "macro [$inst getName] is off the manufacturing grid"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            fail "macros [$inst getName] and [$other getName] overlap"
        }
    }
    lappend macros $inst
}

# every supply pin on its net, and each supply net in one piece
set open_supplies 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr open_supplies
        }
    }
}
if {$open_supplies > 0} {
    fail "$open_supplies supply pins on no net"
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        fail "supply $net: $message"
    }
}

puts "flow checks: [llength $macros] macros, $failures failures"
if {$failures > 0} {
    exit 1
}
