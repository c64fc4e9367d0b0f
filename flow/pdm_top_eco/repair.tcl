source [file dirname [info script]]/fillers.tcl
define_corners slow fast
foreach lib $::env(ECO_LIBERTY_SLOW) { read_liberty -corner slow $lib }
foreach lib $::env(ECO_LIBERTY_FAST) { read_liberty -corner fast $lib }
read_db $::env(ECO_PATCHED)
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
set start [eco_read_names $::env(ECO_START_CELLS)]
source $::env(ECO_TOOL_SETTINGS)

# PARASITICS
# Nets that kept their wires are extracted, and those that the patch changed are timed on their global
# routes. The extraction writes a net without metal with no load at all, so such nets are taken out of
# its file, and they keep the estimate.
proc eco_parasitics {name} {
  estimate_parasitics -global_routing
  extract_parasitics -ext_model_file $::env(ECO_RCX) {*}$::eco_extract_args
  write_spef $::env(ECO_REPORTS)/$name.spef
  set source [open $::env(ECO_REPORTS)/$name.spef]
  set target [open $::env(ECO_REPORTS)/${name}_wired.spef w]
  set keep 1
  set left 0
  while {[gets $source line] >= 0} {
    if {[string match "\*D_NET *" $line]} {
      set keep [expr {[lindex $line 2] != 0}]
      if {!$keep} { incr left }
    }
    if {$keep} { puts $target $line }
    if {$line eq "*END"} { set keep 1 }
  }
  close $source
  close $target
  puts "parasitics $name: $left nets without metal keep their estimates"
  foreach corner {slow fast} { read_spef -corner $corner $::env(ECO_REPORTS)/${name}_wired.spef }
}
proc eco_slacks {label} {
  puts "$label:"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  unset_case_analysis [get_ports scan_en]
  puts "$label, scan enable free:"
  report_worst_slack -min -digits 1
  set_case_analysis 0 [get_ports scan_en]
  report_check_types -max_slew -max_capacitance -violators
}
eco_parasitics patched
eco_slacks before
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end -digits 1 > $reports/setup_before.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end -digits 1 > $reports/hold_before.rpt
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} -digits 1 \
  > $reports/setup_paths_before.rpt

# REPAIR
# Start cells may change size only where they keep their place, so they are locked and left as they are
# here, and repair buffers, sizes and moves the new cells. Slews and loads are repaired with the test inputs
# free, as in the frozen top's ECO, then setup and hold in operation, then hold on the scan paths.
set places [eco_places $start]
set masters [dict create]
foreach inst [$block getInsts] {
  if {[dict exists $start [$inst getName]]} { dict set masters [$inst getName] [[$inst getMaster] getName] }
}
set fillers [eco_lift_fillers]
set locked [eco_lock $start]
global_route -start_incremental
foreach inst [$block getInsts] { if {[dict exists $start [$inst getName]]} { $inst setDoNotTouch 1 } }
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin 30
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -setup_margin $::env(ECO_SETUP_MARGIN) -hold_margin $::env(ECO_HOLD_MARGIN) {*}$::eco_hold_args -verbose
unset_case_analysis [get_ports scan_en]
repair_timing -hold -setup_margin $::env(ECO_SETUP_MARGIN) -hold_margin $::env(ECO_HOLD_MARGIN) {*}$::eco_hold_args -verbose
set_case_analysis 0 [get_ports scan_en]
foreach inst [$block getInsts] { if {[dict exists $start [$inst getName]]} { $inst setDoNotTouch 0 } }

detailed_placement
eco_unlock $locked
set moved [eco_moved $places]
if {[llength $moved]} { error "start cells moved in legalization: [lrange $moved 0 9]" }
set removed_fillers [eco_restore_fillers $fillers $start eco_repair_fill_ $::env(ECO_FILL_CELLS)]
global_connect

# Nets on new cells lose whatever wires they kept, and are routed again from their global routes.
foreach inst [$block getInsts] {
  if {[dict exists $start [$inst getName]] || [[$inst getMaster] isFiller]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
}
global_route -end_incremental
check_placement

# LISTS
set resized {}
dict for {name master} $masters {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [[$inst getMaster] getName] ne $master} { lappend resized "$name $master [[$inst getMaster] getName]" }
}
set new {}
foreach inst [$block getInsts] {
  if {![dict exists $start [$inst getName]] && ![[$inst getMaster] isFiller]} { lappend new "[$inst getName] [[$inst getMaster] getName]" }
}
set handle [open $reports/resized.txt w]
puts $handle [join $resized \n]
close $handle
set handle [open $reports/new_cells.txt w]
puts $handle [join $new \n]
close $handle
set handle [open $reports/fillers_removed.txt w]
puts $handle [join $removed_fillers \n]
close $handle
puts "repair: [llength $new] new cells in all, [llength $resized] start cells resized, [llength $removed_fillers] more fillers removed"
write_db $::env(ECO_ODB)

eco_parasitics repaired
eco_slacks after
