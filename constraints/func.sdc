source [file join [file dirname [info script]] flow.sdc]

# functional mode holds the test controls low
set_case_analysis 0 [get_ports test_mode]
# functional mode holds the scan enable low
set_case_analysis 0 [get_ports scan_en]
