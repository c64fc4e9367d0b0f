define_corners slow fast
foreach lib $::env(TILE_LIBERTY_SLOW) { read_liberty -corner slow $lib }
foreach lib $::env(TILE_LIBERTY_FAST) { read_liberty -corner fast $lib }
read_db $::env(TILE_ODB)
set ::clock_tree_built 1
read_sdc $::env(TILE_SDC)
# Scan enable stays free, as in the flow, so that the shift paths keep their hold margin.
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
source $::env(TILE_RC)
set_dont_use $::env(TILE_DONT_USE)
set_routing_layers -signal $::env(TILE_SIGNAL_LAYERS) -clock $::env(TILE_CLOCK_LAYERS)
set_thread_count $::env(TILE_THREADS)
set reports $::env(TILE_REPORTS)

# EXTRACTED WIRES
# Each corner is given the SPEF by name, so that the fast corner too is timed on the extracted wires.
proc tile_extract {name} {
  extract_parasitics -ext_model_file $::env(TILE_RCX)
  write_spef $::env(TILE_REPORTS)/$name.spef
  foreach corner {slow fast} { read_spef -corner $corner $::env(TILE_REPORTS)/$name.spef }
}
proc tile_slacks {label} {
  puts "$label:"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
}
tile_extract before
tile_slacks before

# HOLD REPAIR
remove_fillers
global_route -start_incremental
repair_timing -hold -hold_margin $::env(TILE_HOLD_MARGIN) -setup_margin $::env(TILE_SETUP_MARGIN) -verbose
detailed_placement
check_placement
global_route -end_incremental

# ROUTING OF THE CHANGES
detailed_route -output_drc $reports/drc.rpt -verbose 1
filler_placement $::env(TILE_FILL_CELLS)
global_connect
write_db $::env(TILE_ECO_ODB)

tile_extract after
tile_slacks after
