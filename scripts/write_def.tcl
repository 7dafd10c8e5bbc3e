read_db $::env(CHECK_ODB)
write_def $::env(CHECK_DEF)
if {[info exists ::env(CHECK_VERILOG)]} {
    write_verilog $::env(CHECK_VERILOG)
}
