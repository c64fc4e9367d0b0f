foreach lib $::env(TILE_LIBERTY) { read_liberty $lib }
read_db $::env(TILE_ODB)
set ::clock_tree_built 1
read_sdc $::env(TILE_SDC)
set_propagated_clock [all_clocks]
source $::env(TILE_RC)
set_wire_rc -clock -layer M5
switch $::env(TILE_PARASITICS) {
  extracted {
    extract_parasitics -ext_model_file $::env(TILE_RCX)
    write_spef $::env(TILE_REPORTS)/$::env(TILE_LABEL).spef
    read_spef $::env(TILE_REPORTS)/$::env(TILE_LABEL).spef
  }
  routed { estimate_parasitics -global_routing }
  default { estimate_parasitics -placement }
}
set reports $::env(TILE_REPORTS)
set label $::env(TILE_LABEL)

# TIMING
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
  -digits 1 > $reports/setup_paths_$label.rpt
report_checks -path_delay max -group_path_count 100 -endpoint_path_count 1 -format end -digits 1 \
  > $reports/setup_ends_$label.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 > $reports/hold_paths_$label.rpt
report_checks -path_delay min -group_path_count 100 -endpoint_path_count 1 -format end -digits 1 \
  > $reports/hold_ends_$label.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical_$label.rpt
report_clock_skew -setup -digits 1 > $reports/skew_$label.rpt
set wns [sta::worst_slack_cmd max]
set tns [sta::total_negative_slack_cmd max]
set hold [sta::worst_slack_cmd min]

# CLOCK TREE
# Spread of the latency over every register clock pin, taken midway between early and late.
set latencies {}
foreach pin [all_registers -clock_pins -clock [get_clocks clk]] {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {$early eq "" || $late eq ""} continue
  lappend latencies [expr {($early + $late) / 2}]
}
set latencies [lsort -real $latencies]

# CELLS
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells 0
set area 0.0
set buffers 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
  incr cells
  set area [expr {$area + [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight] / double($dbu * $dbu)}]
  if {[regexp {^(BUF|HB)} $name]} { incr buffers }
}

set summary [open $reports/summary_$label.txt w]
puts $summary [format "cells %d" $cells]
puts $summary [format "buffers %d" $buffers]
puts $summary [format "cell_area_um2 %.1f" $area]
puts $summary [format "worst_setup_slack_ps %.1f" [sta::time_sta_ui $wns]]
puts $summary [format "tns_ps %.1f" [sta::time_sta_ui $tns]]
puts $summary [format "hold_ps %.1f" [sta::time_sta_ui $hold]]
if {[llength $latencies]} {
  puts $summary [format "latency_min_ps %.1f" [lindex $latencies 0]]
  puts $summary [format "latency_max_ps %.1f" [lindex $latencies end]]
  puts $summary [format "latency_spread_ps %.1f" [expr {[lindex $latencies end] - [lindex $latencies 0]}]]
}
close $summary
