# supply nets
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# cell rails on M1 and M2, straps on M5 and M6
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# mesh on M8 and M9, fed at the bumps from above. M8 runs parallel to M6, so it drops to the M5 straps
# through stacked vias, and its straps sit in the middle of the gaps between M6 pairs so that the M6
# landings short nothing. The stack leaves an M6 landing as tall as the M8 strap is wide, and M6 may be
# at most 0.64 um wide across its direction, so M8 takes narrow straps at a short pitch.
add_pdn_stripe -grid core -layer M8 -width 0.64 -spacing 4.76 -pitch 10.8 -offset 3.405
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 10.9 -pitch 25.0 -offset 5.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# the stock via arrays break the V6 spacing rule and the wide-metal rule on V8, so cuts are spread out
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# macros take their M4 supply pins from the M5 straps
define_pdn_grid -name macros -voltage_domains CORE -macro -default -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid macros -layers {M4 M5}
