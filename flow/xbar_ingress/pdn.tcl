# Ingress power grid

# Connect supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build rails and M5 straps, which are also the supply pins for the top's M6 straps
define_pdn_grid -name ingress -voltage_domains CORE -pins M5
add_pdn_stripe -grid ingress -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid ingress -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid ingress -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_connect -grid ingress -layers {M1 M2}
add_pdn_connect -grid ingress -layers {M2 M5}
