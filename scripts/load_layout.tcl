set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(CHECK_CORNER)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour $::env(CHECK_FLAVOURS) {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeregfile_128x64} {
    read_lef $platform/lef/$macro.lef
}

set vt_names {R RVT L LVT SL SLVT}
set families {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120}
foreach flavour $::env(CHECK_FLAVOURS) {
    set vt [dict get $vt_names $flavour]
    dict for {family release} $families {
        set stem $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}_${corner}_nldm_$release.lib
        read_liberty [expr {[file exists $stem] ? $stem : "$stem.gz"}]
    }
}
# the macros have one typical view, used at every corner
foreach macro {fakeram_256x128 fakeregfile_128x64} {
    read_liberty $platform/lib/NLDM/$macro.lib
}

read_def $::env(CHECK_DEF)

# before routing the wires are estimated from placement with the platform's layer values
set spef $::env(CHECK_SPEF)
if {$spef eq ""} {
    source $platform/setRC.tcl
    estimate_parasitics -placement
    puts "PARASITICS estimated from placement"
    set ::clock_tree_built 0
    read_sdc $::env(CHECK_SDC)
    return
}

# a layout with slashes in its names comes with a SPEF whose divider was changed to match
set divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
if {$divider ne "/"} {
    sta::set_path_divider $divider
}
read_spef $spef
if {$divider ne "/"} {
    sta::set_path_divider /
}

# a routed layout has its tree, so the port budgets count from the mean arrival at the port
# registers. Without the flag they count from the ideal clock edge, and the port registers
# show hold misses as large as the tree's insertion delay.
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)

# a driver with loads but no parasitics means the SPEF does not belong to this layout
proc unannotated_loaded_drivers {} {
    set report [sta::redirect_string_begin; report_parasitic_annotation -report_unannotated; sta::redirect_string_end]
    set missing {}
    foreach line [split $report "\n"] {
        if {![regexp {^\s+(\S+)$} $line -> name]} {
            continue
        }
        set pin [get_pins -quiet $name]
        set nets [expr {$pin eq "" ? [get_nets -quiet $name] : [get_nets -quiet -of_objects $pin]}]
        foreach net $nets {
            if {$net eq "NULL"} {
                continue
            }
            if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
                lappend missing $name
            }
        }
    }
    return $missing
}

set missing [unannotated_loaded_drivers]
if {[llength $missing] > 0} {
    error "[llength $missing] loaded drivers have no parasitics, first [lindex $missing 0]"
}
