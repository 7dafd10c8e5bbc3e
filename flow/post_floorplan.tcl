# scan flop swap
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
set swapped 0

# the scan twin has two more pins, so each flop is rebuilt under its own name rather than swapped in place
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$} $master_name -> drive vt]} {
        continue
    }
    set scan_master [$db findMaster "SDFHx${drive}_ASAP7_75t_$vt"]
    if {$scan_master eq "NULL"} {
        error "no scan twin for $master_name"
    }
    set name [$inst getName]
    set pins {}
    foreach term {CLK D QN} {
        lappend pins $term [[$inst findITerm $term] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $scan_master $name]
    foreach {term net} $pins {
        if {$net ne "NULL"} {
            [$scan_flop findITerm $term] connect $net
        }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
}
puts "scan swap: $swapped flops"

set plain [llength [get_cells -hierarchical -filter "ref_name =~ DFFH*"]]
if {$plain > 0} {
    error "scan swap left $plain plain flops"
}
