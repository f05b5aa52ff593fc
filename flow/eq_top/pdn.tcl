add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# standard cell grid
# M8 and M9 straps are as wide as the layers allow (2 um) and a pair repeats every 12.5 um. With straps of
# 1.6 um every 25 um, each partition's current reached the bumps through too few of them (2.16% at u_partition3).
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -pitch 21.6 -offset 5.4
add_pdn_stripe -grid top -layer M8 -width 2.0 -pitch 12.5 -offset 6.0
add_pdn_stripe -grid top -layer M9 -width 2.0 -pitch 12.5 -offset 6.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# the default via arrays break the spacing rules of V6 and V8, so the cuts get pitches of their own
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# partitions
# M7 stubs over each partition join its M6 grid pins to the top's M8 straps.
define_pdn_grid -name partitions -macro -cells $::env(PARTITION_MASTER) -voltage_domains CORE -halo 0
add_pdn_stripe -grid partitions -layer M7 -width 0.544 -pitch 10.8 -offset 2.7
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid partitions -layers {M7 M8}

# memories
define_pdn_grid -name memories -macro -cells fakeram_256x64 -voltage_domains CORE -halo $::env(SRAM_HALO)
add_pdn_connect -grid memories -layers {M4 M5}
