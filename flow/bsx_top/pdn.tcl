add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard cell grid
# The M5 straps stand every 2.7 um, as in the partition. At 5.4 um a row that the halo of a
# memory cut short ended up to 4.6 um past its last ground via, and a clock buffer there
# drew its current along the rails alone (12.2 mV on VSS, top-route-29).
# The M9 columns are the die's supply pins, where the bumps land: they become the layout's VDD
# and VSS pins, so that the GDS labels them and the abstract gives them alone as its pins.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# upper straps and mesh
# M7 runs over the whole die and lands on the partitions' M6 pins. M8 rows and M9 columns alternate
# the two nets every 5 um, a tenth of the 50 um bump pitch, so that every bump stands on an M8 row
# and an M9 column of its own net, VDD at 25 um and VSS at 50 um from the die origin. The VSS bumps
# nearest the west edge stand 50 um in, and the clock root and the APB logic there draw their
# ground current along the mesh, so the straps take the 2 um that the layers allow.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.0
set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set mesh_width 2.0
set mesh_pitch 10.0
set mesh_spacing 3.0
set row_offset [expr {25.0 - $mesh_pitch - $mesh_width / 2 - [$core yMin] / double($dbu)}]
set column_offset [expr {25.0 - $mesh_pitch - $mesh_width / 2 - [$core xMin] / double($dbu)}]
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset $row_offset -starts_with POWER
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset $column_offset -starts_with POWER

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# the default via arrays stand 34 nm apart, under the deck's V6 spacing
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
# the default arrays break the wire rules between M8 and M9
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# memories
# their supply pins are M4 rails, crossed by the M5 straps
define_pdn_grid -name memories -macro -cells {fakeram7_2048x39 fakeram_256x64} -halo 2.0 -voltage_domains CORE
add_pdn_connect -grid memories -layers {M4 M5}

# partitions
# each partition brings its grid to M6 pins, crossed by the top's M7 straps
define_pdn_grid -name partitions -macro -cells bsx_part -voltage_domains CORE
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078
