# the platform figure for clock wires is about that of M2; the tree runs on M5 and above
set_wire_rc -clock -layer M5

# the tree builder would put the SRAM clock pins on a macro tree of their own, far ahead of the
# flops around them, so they are taken off here and hung on the register tree after it is built
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match fake* [[$inst getMaster] getName]]} {
        continue
    }
    foreach pin {clk rclk wclk} {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            continue
        }
        lappend ::sram_clock_pins [list $iterm [$iterm getNet]]
        $iterm disconnect
    }
}
puts "sram clock pins taken off the tree: [llength $::sram_clock_pins]"
