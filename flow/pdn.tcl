# Power grid: rails on M1 and M2, straps on M5 and M6, mesh on M8 and M9

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cells, with the block pins on M9
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
# Each M8 stripe lies between two M6 strap pairs, because a stacked via from
# M5 to M8 would otherwise land on an M6 strap of the other net. At 1.6 um
# the wide-wire spacing of M8 blocks the stacked vias, so M8 stays at 1.0 um.
add_pdn_stripe -grid core -layer M8 -width 1.0 -spacing 4.4 -pitch 21.6 -offset 4.9
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# M7 carries signals only, so the vertical M5 straps reach the horizontal M8
# mesh by stacked vias, spaced for the V6 rule.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078
# Default via arrays between the mesh layers break the wire rules in the GDS.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Macros, M5 straps over their M4 supply pins
define_pdn_grid -name macro -voltage_domains CORE -macro -cells $macro_masters -halo {1.08 1.08 1.08 1.08} -grid_over_boundary
add_pdn_stripe -grid macro -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.6
add_pdn_connect -grid macro -layers {M4 M5}
add_pdn_connect -grid macro -layers {M5 M6}

pdngen
