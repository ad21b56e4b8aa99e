add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# Rails on M1 and M2 follow the rows. M3 straps tie the rails together between the
# M5 straps, and M6 carries the supply to the block pins that the top reaches from M7.
# M5 straps stand every 2.7 um, so that each 5.8 um channel between grid memories
# holds a pair within its rows, 1 um clear of the macros. At 5.4 um the channel east
# of bank B macro 2 had none, and its cells drew their supply along 84 um of rails
# (3.2% static drop). The offset keeps every M5 strap off the M3 straps, which run at
# a multiple of that pitch and would block the rail vias of the other net.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M3 -width 0.09 -spacing 0.234 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.9
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M3}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# memories
# Their supply pins are M4 bars across the whole macro, which the core grid's M5
# straps cross. M1 to M3 stop at the halo.
define_pdn_grid -name memories -voltage_domains CORE -macro -cells {fakeram_256x64 fakeram_256x128} -halo {1.0 1.0 1.0 1.0} -grid_over_boundary
add_pdn_connect -grid memories -layers {M4 M5}
