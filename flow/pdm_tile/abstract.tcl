foreach lib $::env(TILE_LIBERTY) { read_liberty $lib }
read_db $::env(TILE_ODB)
read_sdc $::env(TILE_SDC)
source $::env(TILE_RC)
estimate_parasitics -placement
write_abstract_lef -bloat_occupied_layers $::env(TILE_LEF)
write_timing_model -library_name pdm_tile_$::env(TILE_CORNER) $::env(TILE_LIB)
