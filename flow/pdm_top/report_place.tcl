foreach lib $::env(TOP_LIBERTY) { read_liberty $lib }
read_db $::env(TOP_ODB)
read_sdc $::env(TOP_SDC)
source $::env(TOP_RC)
estimate_parasitics -placement
set reports $::env(TOP_REPORTS)

# TIMING
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
  -digits 1 > $reports/setup_paths.rpt
report_checks -path_delay max -group_path_count 200 -endpoint_path_count 1 -format end -digits 1 \
  > $reports/setup_ends.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 > $reports/hold_paths.rpt
report_checks -path_delay max -through [get_pins {u_tile3/pass_* u_tile4/pass_*}] -to [get_pins {u_tile0/* u_tile7/*}] \
  -group_path_count 2 -format full_clock_expanded -digits 1 > $reports/broadcast_paths.rpt
report_checks -path_delay max -to [get_ports {out_data[*] out_valid}] -group_path_count 2 -digits 1 > $reports/output_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
set wns [sta::worst_slack_cmd max]
set tns [sta::total_negative_slack_cmd max]
set hold [sta::worst_slack_cmd min]

# CELLS
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set counts [dict create R 0 L 0 SL 0]
set cells 0
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set name [$master getName]
  set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
  incr cells
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $name -> flavor]} { dict incr counts $flavor }
}

# POWER GRID
check_power_grid -net VDD
check_power_grid -net VSS

# CONGESTION
# A global route on the placed cells, without repair, tells whether the channels and the centre can be routed.
set_global_routing_layer_adjustment M2-M7 0.25
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -allow_congestion -congestion_report_file $reports/congestion.rpt -verbose

set summary [open $reports/summary.txt w]
puts $summary [format "cells %d" $cells]
puts $summary [format "cell_area_um2 %.1f" $area]
puts $summary [format "wns_ps %.1f" [expr {min(0, [sta::time_sta_ui $wns])}]]
puts $summary [format "worst_setup_slack_ps %.1f" [sta::time_sta_ui $wns]]
puts $summary [format "tns_ps %.1f" [sta::time_sta_ui $tns]]
puts $summary [format "hold_ps %.1f" [sta::time_sta_ui $hold]]
foreach {flavor label} {SL slvt L lvt R rvt} {
  puts $summary [format "%s_pct %.1f" $label [expr {100.0 * [dict get $counts $flavor] / $cells}]]
}
close $summary
