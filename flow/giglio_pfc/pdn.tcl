# giglio_pfc power grid

# Supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and straps
# M7 runs over everything, partitions included, and its straps are the supply pins. The keep-out's
# obstructions stop every strap that would cross it. M7 is at the pitch of M6, since the four
# partitions draw about 170 mW through the top's grid.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch 5.4 -offset 1.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default V6 cuts stand closer than the deck's spacing, so they are spread.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078

# Partitions
# Over each partition the M6 straps are wide and at half the strip's pitch, and they drop onto the
# partition's M5 supply pins. The strip's signal tracks are left as they were. The halo keeps the
# strip's own M5 straps out of the partitions' side margins, where the abstract shows no
# obstruction.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells pfc_channel -halo {1.2 1.2 1.2 1.2}
add_pdn_stripe -grid partitions -layer M6 -width 0.544 -spacing 0.096 -pitch 2.7 -offset 0.513
add_pdn_connect -grid partitions -layers {M5 M6}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078

# Descriptor macros
define_pdn_grid -name descriptor_macros -voltage_domains CORE -macro -cells fakeram_256x64 -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid descriptor_macros -layers {M4 M5}
