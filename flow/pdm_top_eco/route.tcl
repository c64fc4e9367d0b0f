source [file dirname [info script]]/fillers.tcl
define_corners slow fast
foreach lib $::env(ECO_LIBERTY_SLOW) { read_liberty -corner slow $lib }
foreach lib $::env(ECO_LIBERTY_FAST) { read_liberty -corner fast $lib }
read_db $::env(ECO_REPAIRED)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
source $::env(ECO_RC)
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_dont_use $::env(ECO_DONT_USE)
set_routing_layers -signal $::env(ECO_SIGNAL_LAYERS) -clock $::env(ECO_CLOCK_LAYERS)
set_thread_count $::env(ECO_THREADS)
set block [ord::get_db_block]
set reports $::env(ECO_REPORTS)

# DETAILED ROUTE
detailed_route -output_drc $reports/drc.rpt -verbose 1

# ANTENNAS
# Rerouted long nets can break the antenna rules again, so the check repeats after each repair and route.
set antennas [check_antennas -report_file $reports/antenna.rpt]
for {set round 1} {$antennas > 0 && $round <= 3} {incr round} {
  puts "antenna round $round: $antennas violations"
  repair_antennas
  detailed_route -output_drc $reports/drc.rpt -verbose 1
  set antennas [check_antennas -report_file $reports/antenna.rpt]
}
puts "antenna violations: $antennas"

# FILL AND SUPPLIES
# Gaps that antenna repair may have left get fillers of their own.
filler_placement -prefix eco_route_fill_ $::env(ECO_FILL_CELLS)
global_connect
check_placement
write_db $::env(ECO_ODB)

# TIMING ON EXTRACTED WIRES
extract_parasitics -ext_model_file $::env(ECO_RCX)
write_spef $reports/routed.spef
foreach corner {slow fast} { read_spef -corner $corner $reports/routed.spef }
puts "after:"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
unset_case_analysis [get_ports scan_en]
puts "after, scan enable free:"
report_worst_slack -min -digits 1
set_case_analysis 0 [get_ports scan_en]
report_check_types -max_slew -max_capacitance -violators
