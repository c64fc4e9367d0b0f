foreach lib $::env(TILE_LIBERTY) { read_liberty $lib }
read_db $::env(TILE_ODB)
set ::clock_tree_built 1
read_sdc $::env(TILE_SDC)
set_propagated_clock [all_clocks]
source $::env(TILE_RC)
extract_parasitics -ext_model_file $::env(TILE_RCX)
write_spef [file rootname $::env(TILE_LIB)].spef
read_spef [file rootname $::env(TILE_LIB)].spef
write_abstract_lef -bloat_occupied_layers $::env(TILE_LEF)
write_timing_model -library_name pdm_tile_$::env(TILE_CORNER) $::env(TILE_LIB)
