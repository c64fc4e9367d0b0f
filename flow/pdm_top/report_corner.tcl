foreach lib $::env(TOP_LIBERTY) { read_liberty $lib }
read_db $::env(TOP_ODB)
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
source $::env(TOP_RC)
set_wire_rc -clock -layer M5
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
switch $::env(TOP_PARASITICS) {
  extracted {
    extract_parasitics -ext_model_file $::env(TOP_RCX)
    write_spef $::env(TOP_REPORTS)/$::env(TOP_LABEL).spef
    read_spef $::env(TOP_REPORTS)/$::env(TOP_LABEL).spef
  }
  routed { estimate_parasitics -global_routing }
  default { estimate_parasitics -placement }
}
set reports $::env(TOP_REPORTS)
set label $::env(TOP_LABEL)

# TIMING
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
  -digits 1 > $reports/setup_paths_$label.rpt
report_checks -path_delay max -group_path_count 200 -endpoint_path_count 1 -format end -digits 1 \
  > $reports/setup_ends_$label.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 > $reports/hold_paths_$label.rpt
report_checks -path_delay min -group_path_count 200 -endpoint_path_count 1 -format end -digits 1 \
  > $reports/hold_ends_$label.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical_$label.rpt
report_clock_skew -setup -digits 1 > $reports/skew_$label.rpt
set wns [sta::worst_slack_cmd max]
set tns [sta::total_negative_slack_cmd max]
set hold [sta::worst_slack_cmd min]

# CLOCK ARRIVALS
# Latency of clk at the registers of the centre, at the tiles' clock pins and at the SRAMs', taken midway
# between early and late. A tile's own tree comes on top of its pin's arrival.
proc top_arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {$early eq "" || $late eq "" || $early eq "INF" || $late eq "INF"} { return "" }
  return [expr {($early + $late) / 2}]
}
proc top_spread {name values} {
  set values [lsort -real $values]
  if {![llength $values]} { return [format "%s_count 0" $name] }
  set sum 0.0
  foreach value $values { set sum [expr {$sum + $value}] }
  return [format "%s_count %d\n%s_min_ps %.1f\n%s_mean_ps %.1f\n%s_max_ps %.1f" $name [llength $values] \
    $name [lindex $values 0] $name [expr {$sum / [llength $values]}] $name [lindex $values end]]
}
set registers {}
foreach pin [all_registers -clock_pins -clock [get_clocks clk]] {
  if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} continue
  set arrival [top_arrival $pin]
  if {$arrival ne ""} { lappend registers $arrival }
}
set tiles {}
set tile_lines {}
foreach pin [get_pins u_tile*/clk] {
  set arrival [top_arrival $pin]
  if {$arrival eq ""} continue
  lappend tiles $arrival
  lappend tile_lines [format "%s %.1f" [get_full_name $pin] $arrival]
}
set srams {}
foreach pin [get_pins -quiet -hierarchical *u_buffer*/rclk] {
  set arrival [top_arrival $pin]
  if {$arrival ne ""} { lappend srams $arrival }
}
set clock_report [open $reports/clock_$label.txt w]
puts $clock_report [top_spread registers $registers]
puts $clock_report [top_spread tile_pins $tiles]
puts $clock_report [top_spread sram_pins $srams]
puts $clock_report [join $tile_lines "\n"]
close $clock_report

# CELLS
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set counts [dict create R 0 L 0 SL 0]
set cells 0
set buffers 0
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set name [$master getName]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
  incr cells
  set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[regexp {^(BUF|HB)} $name]} { incr buffers }
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $name -> flavor]} { dict incr counts $flavor }
}

set summary [open $reports/summary_$label.txt w]
puts $summary [format "cells %d" $cells]
puts $summary [format "buffers %d" $buffers]
puts $summary [format "cell_area_um2 %.1f" $area]
puts $summary [format "worst_setup_slack_ps %.1f" [sta::time_sta_ui $wns]]
puts $summary [format "tns_ps %.1f" [sta::time_sta_ui $tns]]
puts $summary [format "hold_ps %.1f" [sta::time_sta_ui $hold]]
foreach {flavor name} {SL slvt L lvt R rvt} {
  puts $summary [format "%s_pct %.1f" $name [expr {100.0 * [dict get $counts $flavor] / $cells}]]
}
puts $summary [top_spread registers $registers]
puts $summary [top_spread tile_pins $tiles]
puts $summary [top_spread sram_pins $srams]
close $summary
