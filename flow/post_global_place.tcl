source [file join [file dirname [info script]] clock_gates.tcl]
global_placement -incremental -density $::env(PLACE_DENSITY)

set block [ord::get_db_block]
foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] > 0} {
        odb::dbBlockage_destroy $blockage
    }
}

source [file join [file dirname [info script]] scan_stitch.tcl]

# every port that switches keeps a buffer of its own. The stitched scan ports get one here, and the
# port nets are held so that repair cannot fold a port buffer into the logic behind it.
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
set port_buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set port_buffers 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getName] in $clock_ports || [$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set cells [$net getITerms]
    if {[llength $cells] == 1 && [regexp {^(BUF|INV|CKINV)} [[[[lindex $cells 0] getInst] getMaster] getName]]} {
        $net setDoNotTouch 1
        continue
    }
    if {[$bterm getIoType] eq "INPUT"} {
        insert_buffer -net [$net getName] -buffer_cell BUFx2_ASAP7_75t_R -buffer_name port_buffer -net_name port_net
    } else {
        # an output buffer drives the port alone, so the register's own loads keep their timing
        set name [regsub -all {\W} [$bterm getName] _]
        set buffer [odb::dbInst_create $block $port_buffer_master "port_buffer_$name"]
        set port_net [odb::dbNet_create $block "port_net_$name"]
        $bterm disconnect
        $bterm connect $port_net
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $port_net
        set pin_box [$bterm getBBox]
        $buffer setLocation [$pin_box xMin] [$pin_box yMin]
        $buffer setPlacementStatus PLACED
    }
    [$bterm getNet] setDoNotTouch 1
    incr port_buffers
}
puts "port buffers added: $port_buffers"

# the new port buffers join the supplies
global_connect
