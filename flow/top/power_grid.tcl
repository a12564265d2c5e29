add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M1 and M2 rails in the spine, channels and port strips. Vertical M7 straps run over the whole die and land on the
# tiles' horizontal M6 pins, and the M8 and M9 mesh above them carries the bumps. The M9 straps are the top's supply
# pins.
set rail_pitch 0.54
set m7_pitch 10.8
set m7_width 0.544
set mesh_pitch 25.0
set mesh_width 1.6

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing [expr {$m7_pitch / 2 - $m7_width}] -pitch $m7_pitch \
    -offset 2.0
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing [expr {$mesh_pitch / 2 - $mesh_width}] \
    -pitch $mesh_pitch -offset 5.0
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing [expr {$mesh_pitch / 2 - $mesh_width}] \
    -pitch $mesh_pitch -offset 5.0

# Default via arrays above M6 stand closer than the rules allow: V6 and V7 cuts need 0.078 um pitch, V8 0.114 um.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# TILE GRID
# The tiles bring their own grid up to M6. Only the vias from their M6 pins to the top's M7 straps are added here.
define_pdn_grid -name tiles -voltage_domains CORE -macro -cells $tile_cell
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.078

pdngen
