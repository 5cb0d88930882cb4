# Top power grid

# Connect supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build rails for the top's own cells in the band and the channels
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 2.7

# Cross the die on M6, M7 and M8
# Every layer has about 0.4 ohm a square in sign-off's drop analysis, M7 to M9 included, so the straps are wide and
# close. With 0.544 um M7, 1.6 um M8 and M9 straps 50 um apart, the drop was 20.6% of the supply (top route run 7).
# M6 passes over the strip, whose M5 supply pins it meets, and stops at the slices. Its straps are 10.8 um apart
# to leave east-west tracks in the band to the broadcast, while M5 stays at 5.4 um, since the band's rails must reach
# an M5 strap within 2.7 um (M5 at 10.8 um put the drop at 3.2% in the band's bottom row).
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 2.7
# M7 takes two pairs of 0.544 um straps every 10.8 um, as much metal as one pair of 1.088 um, since the deck allows
# M7 640 nm at most (M7.W.2: 59 markers on the 1.088 um straps in 24 of top route run 18's drc windows).
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.096 -pitch 5.4 -offset 5.4
add_pdn_stripe -grid top -layer M8 -width 2.0 -spacing 4.25 -pitch 12.5 -offset 6.0

# Feed from the bumps on M9, a rail every 50 um, each rail a group of eight 2 um straps under its pads
# The deck allows M9 2 um at most (M9.W.5: the single 20 um straps of top route run 20 and earlier broke it). One
# pattern of sixteen straps 3.125 um apart gives each rail 16 um of metal against 20, and each pad's feed points, 6 um
# apart across its rail (scripts/power_sources.py), fall within a strap. Separate stripes for each strap lost every
# second one in pdngen. With the 20 um straps, top route run 20's drop was 1.89% on VDD and 1.54% on VSS, worst at
# the slices' pins.
add_pdn_stripe -grid top -layer M9 -width 2.0 -spacing 1.125 -pitch 50.0 -offset 15.2 \
  -nets {VDD VDD VDD VDD VDD VDD VDD VDD VSS VSS VSS VSS VSS VSS VSS VSS}

# Join the layers
# V6 and V8 cuts get a wider pitch than pdngen's own, which breaks the via spacing rules.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Join the ingress M5 pins from M6
define_pdn_grid -name ingress -voltage_domains CORE -macro -cells xbar_ingress
add_pdn_connect -grid ingress -layers {M5 M6}

# Join the slice M6 pins from M7
define_pdn_grid -name slice -voltage_domains CORE -macro -cells xbar_slice
add_pdn_connect -grid slice -layers {M6 M7} -cut_pitch 0.078
