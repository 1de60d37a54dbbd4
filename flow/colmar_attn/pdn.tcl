add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
# M7 feeds the tiles' M6 pins, and each tile draws about 40 mA through the
# crossings, so M7 takes a pair every 5.4 um, twice the first grid's.
add_pdn_stripe -grid core -layer M7 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 2.0
# M8 and M9 carry the bump current across the die, and their sheet resistance
# decides the drop, so each is filled to 60% with straps near the rule's
# maximum width of 2 um. A VSS and VDD pair every 6 um lies under every bump.
add_pdn_stripe -grid core -layer M8 -width 1.8 -spacing 1.0 -pitch 6.0 -offset 1.0
add_pdn_stripe -grid core -layer M9 -width 1.8 -spacing 1.0 -pitch 6.0 -offset 1.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# TILES
define_pdn_grid -name tiles -voltage_domains CORE -macro -cells $tile_master -halo 1.0
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch {0.34 0.08}

# SRAMS
define_pdn_grid -name srams -voltage_domains CORE -macro -cells {fakeram.*} -halo 1.0
add_pdn_connect -grid srams -layers {M4 M5}

pdngen
