set out $::env(SYNTH_OUT)
file mkdir $out

set_thread_count $::env(THREADS)

foreach lib $::env(SYNTH_LIBS) {
    read_liberty $lib
}
foreach lib $::env(MACRO_LIBS) {
    read_liberty $lib
}
read_lef -tech $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
    read_lef -library $lef
}

# scan swap needs a twin for every flop, and only the reset synchronizers may use the asynchronous one
set_dont_use $::env(SYNTH_DONT_USE)

# registers pair by name with the RTL, so the sign-off proof and the scan swap can follow them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

read_rtl -top $::env(DESIGN_TOP) {*}$::env(RTL_FILES)
link_design $::env(DESIGN_TOP)

read_sdc -read_dir $::env(SIGNOFF_DIR) $::env(SYNTH_SDC)

# the always-on gate has an enable that never falls after reset
set_dont_touch [get_cells -hierarchical *u_icg]

# without -provable eqcheck gave no answer in 30 minutes, on the netlist of this script as on its layout;
# with it the same RTL was proved in under a minute
synthesize -effort $::env(SYNTH_EFFORT) -provable -stages $out/stages

write_netlist $out/evsched.v
report_results > $out/results.txt
report_cell_usage -flat > $out/cell_usage.txt
report_design_area > $out/area.txt
report_checks -path_count 20 -group_path_count 5 > $out/paths.txt
