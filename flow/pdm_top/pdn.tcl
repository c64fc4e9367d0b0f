# SUPPLY NETS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# The mesh on M8 and M9 takes the supply, and M9 carries the block's pins.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width $::env(TOP_M5_WIDTH) -spacing $::env(TOP_M5_SPACING) \
  -pitch $::env(TOP_M5_PITCH) -offset $::env(TOP_M5_OFFSET)
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.544 -pitch $::env(TOP_M7_PITCH) -offset 2.0
add_pdn_stripe -grid top -layer M8 -width $::env(TOP_MESH_WIDTH) -spacing $::env(TOP_MESH_SPACING) \
  -pitch $::env(TOP_MESH_PITCH) -offset 4.0
add_pdn_stripe -grid top -layer M9 -width $::env(TOP_MESH_WIDTH) -spacing $::env(TOP_MESH_SPACING) \
  -pitch $::env(TOP_MESH_PITCH) -offset 4.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# The default via arrays break the deck's V6 spacing and the GDS check of the M8 to M9 vias, so both
# get an explicit cut pitch.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# TILES
# The tile's supply pins are its M6 straps, which the M7 straps cross.
define_pdn_grid -macro -cells pdm_tile -name tile -voltage_domains CORE
add_pdn_connect -grid tile -layers {M6 M7} -cut_pitch {0.34 0.08}

# SRAMS
# The SRAM's supply is on M4 stripes under its obstruction. M5 straps over it join them to the M6 straps.
define_pdn_grid -macro -cells fakeregfile_128x64 -name sram -voltage_domains CORE
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.5
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
