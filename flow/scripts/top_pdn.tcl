# Top power grid

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and M5 straps for the top's own cells as in the lane, and the M8 and M9 mesh
# over the die with VSS centred at 2.5 + 10k um and VDD at 7.5 + 10k um from its corner.
# pdngen centres the first strap of each pair, the ground one, on the offset.
set spacing [expr {$::env(MESH_PITCH) / 2 - $::env(MESH_WIDTH)}]
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width $::env(STRAP_WIDTH) -spacing 0.072 \
  -pitch $::env(STRAP_PITCH) -offset $::env(STRAP_OFFSET)
add_pdn_stripe -grid top -layer M8 -width $::env(MESH_WIDTH) -spacing $spacing \
  -pitch $::env(MESH_PITCH) -offset 2.5
add_pdn_stripe -grid top -layer M9 -width $::env(MESH_WIDTH) -spacing $spacing \
  -pitch $::env(MESH_PITCH) -offset 2.5
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}

# Space the cuts of the stacks wider than pdngen's default, which breaks the deck's via
# spacing on V6 and the GDS check on V8. The stacks from M5 to M8 take four rows of cuts,
# not the whole 1.6 um of the M8 strap: full stacks under every M8 strap closed a third
# of the M6 tracks over the die, where the buses run (run R8 overflowed on M6).
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch {0.34 0.08} -max_rows 4
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# Join the lanes' M5 straps to the M8 mesh above them
define_pdn_grid -name lanes -voltage_domains CORE -macro -cells kuusamo_lane \
  -halo {0 0 0 0}
add_pdn_connect -grid lanes -layers {M5 M8} -cut_pitch {0.34 0.08} -max_rows 4
