set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(CHECK_CORNER)

set vt_names {R RVT L LVT SL SLVT}
set families {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120}
foreach flavour $::env(CHECK_FLAVOURS) {
    set vt [dict get $vt_names $flavour]
    dict for {family release} $families {
        set stem $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}_${corner}_nldm_$release.lib
        read_liberty [expr {[file exists $stem] ? $stem : "$stem.gz"}]
    }
}
foreach macro {fakeram_256x128 fakeregfile_128x64} {
    read_liberty $platform/lib/NLDM/$macro.lib
}

read_verilog $::env(CHECK_NETLIST)
link_design $::env(CHECK_TOP)
read_sdc $::env(CHECK_SDC)

set spef $::env(CHECK_SPEF)
set divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
if {$divider ne "/"} {
    sta::set_path_divider $divider
}
read_spef $spef
if {$divider ne "/"} {
    sta::set_path_divider /
}
set_propagated_clock [all_clocks]

read_saif -scope $::env(CHECK_SCOPE) $::env(CHECK_ACTIVITY)
report_activity_annotation
report_power -digits 6
