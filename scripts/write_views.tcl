set_thread_count $::env(VIEWS_THREADS)
foreach lib $::env(VIEWS_LIBERTY) { read_liberty $lib }
read_db $::env(VIEWS_ODB)
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]

# PARASITICS
# The same settings as the final stage's timing, so that the SPEF matches the one it wrote.
source $::env(VIEWS_RC)
set_wire_rc -clock -layer M5
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
extract_parasitics -ext_model_file $::env(VIEWS_RCX)
write_spef $::env(VIEWS_SPEF)
read_spef $::env(VIEWS_SPEF)

# VIEWS
if {$::env(VIEWS_LEF) ne ""} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEWS_LEF)
}
write_timing_model -library_name $::env(VIEWS_LIBRARY) $::env(VIEWS_LIB)
