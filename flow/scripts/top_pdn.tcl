add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# rails and M5 straps in the strips and channels, M6 and M7 over the whole L
# A lane draws its current through its own M5 straps, which are 0.12 um wide, up to the M6
# straps that cross them. With M6 at a pitch of 5.4 um and M7 at 10.8 two thirds of the static
# drop to the lanes lay in those M5 pieces, and the drop was 3.0 % against the 2 % allowed.
# At a quarter of those pitches it is 1.5 %, and the two layers keep about half their tracks.
# M7 is as wide as M6, 0.288 um, so that pdngen takes the kit's bar via M7_M6widePWR1p152,
# whose V6 cuts span the strap as the deck's V6.M7.AUX.2 wants. On 0.544 um straps every cut
# of the default array stood clear of both strap edges and broke that rule. The narrower M7
# raised the drop to 1.9 %, against the 2 % allowed.
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 1.35 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.288 -spacing 1.062 -pitch 2.7 -offset 2.128

# mesh, VSS half a pitch from VDD
set mesh_pitch $::env(TOP_MESH_PITCH)
set mesh_spacing [expr { $mesh_pitch / 2.0 - 1.6 }]
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing $mesh_spacing -pitch $mesh_pitch -offset 4.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing $mesh_spacing -pitch $mesh_pitch -offset 4.0

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M7 M8}

# default via arrays here break the V6 and V8 spacing rules
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# lanes: their M5 straps are their supply pins
define_pdn_grid -name lane -macro -cells ymir_lane -voltage_domains CORE -halo {2 2 2 2}
add_pdn_connect -grid lane -layers {M5 M6}
