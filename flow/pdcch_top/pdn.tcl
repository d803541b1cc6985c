# SUPPLIES
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Followpins and M5 and M6 straps feed the spine's cells. M7 straps run north and south over the
# partitions, and the M8 and M9 mesh carries the supply from the bumps at 50 um pitch, so the M9
# straps are the supply pins. Cut pitches on the upper vias keep the deck's via spacing. The mesh has a
# pair of straps every 6 um: with a pair every 12.5 um the whole hierarchy's drop, with the register
# files' current where they sit, read 4.4% and 5.4% at 1.25 times the power (make ir-flat), 2.7% and
# 3.2% with a pair every 6.25 um, and at 12.5 um every VSS pad landed on one strap only. Straps of 1 um
# or wider need 1 um between them on M8 and M9 (the deck's M8.S.8 and M9.S.8), and may be at most 2 um
# wide, so 1.96 um straps 1.04 um apart give each net the most metal that a 6 um pair allows, and
# every 16 um pad lands on at least two straps of its net.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.4 -pitch 5.4 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 1.96 -spacing 1.04 -pitch 6.0 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.96 -spacing 1.04 -pitch 6.0 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# PARTITIONS
# Each partition's supply pins are its M6 straps: the M7 straps over it drop onto them.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells pdcch_part -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid partitions -layer M7 -width 0.544 -spacing 0.4 -pitch 5.4 -offset 1.0
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid partitions -layers {M7 M8}
