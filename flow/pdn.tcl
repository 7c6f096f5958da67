add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# rails, logic band straps, mesh and the top straps over the whole die
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -pitch 10.8 -offset 2.0 -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width 1.6 -pitch 8.0 -offset 1.0 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# the default cuts between M6 and M7 stand closer than the via spacing rule allows
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
# the default cuts between M8 and M9 break the wire check of the layout
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# M5 straps over the macros, tied down to their M4 pins and up to the mesh
define_pdn_grid -name macros -macro -default -voltage_domains CORE -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.5
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
