define_corners slow fast
foreach lib $::env(TOP_LIBERTY_SLOW) { read_liberty -corner slow $lib }
foreach lib $::env(TOP_LIBERTY_FAST) { read_liberty -corner fast $lib }
read_db $::env(TOP_ODB)
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
source $::env(TOP_RC)
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_dont_use $::env(TOP_DONT_USE)
set_routing_layers -signal $::env(TOP_SIGNAL_LAYERS) -clock $::env(TOP_CLOCK_LAYERS)
set_thread_count $::env(TOP_THREADS)
set reports $::env(TOP_REPORTS)

# EXTRACTED WIRES
# Each corner is given the SPEF by name, so that the fast corner too is timed on the extracted wires.
proc top_extract {name} {
  extract_parasitics -ext_model_file $::env(TOP_RCX)
  write_spef $::env(TOP_REPORTS)/$name.spef
  foreach corner {slow fast} { read_spef -corner $corner $::env(TOP_REPORTS)/$name.spef }
}
proc top_slacks {label} {
  puts "$label:"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  unset_case_analysis [get_ports scan_en]
  puts "$label, scan enable free:"
  report_worst_slack -min -digits 1
  set_case_analysis 0 [get_ports scan_en]
}
top_extract before
top_slacks before

# REPAIR
# Setup and hold in operation, then hold on the scan paths with scan enable free. Free, it is timed from
# clk into the hclk registers' scan enable pins, so setup is repaired only with it held at 0.
remove_fillers
global_route -start_incremental

# TILE CLOCK PINS
# Routing leaves the west tiles' clock pins up to 26 ps after the east tiles' at SS (run 012), over the
# clock report's bar of 25 ps. Each tile pin has a clock buffer of its own at its edge. A pin whose late
# arrival at SS is more than TOP_TILE_CLOCK_SPREAD ps after the earliest gets that buffer in the SLVT flavour
# of the same size: the cells share one layout, so no wire changes. On run 012's layout and sign-off's extraction
# this took the four west tiles 9 to 21 ps earlier at SS (run 015). The repair below then answers for the
# paths that the earlier clock moves.
if {[info exists ::env(TOP_TILE_CLOCK_SPREAD)] && $::env(TOP_TILE_CLOCK_SPREAD) ne ""} {
  set tile_arrivals [dict create]
  foreach pin [get_pins u_tile*/clk] {
    dict set tile_arrivals [get_full_name $pin] [get_property $pin arrival_max_rise]
  }
  set earliest [tcl::mathfunc::min {*}[dict values $tile_arrivals]]
  set swapped 0
  dict for {pin arrival} $tile_arrivals {
    set late [expr {$arrival - $earliest}]
    set driver [lindex [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $pin]] -filter "direction == output"] 0]
    if {$driver eq ""} { error "tile clock pin $pin has no driver" }
    set inst [$driver instance]
    set master [get_property $inst ref_name]
    set loads [llength [get_pins -of_objects [get_nets -of_objects [get_pins $pin]] -filter "direction == input"]]
    puts [format "tile clock pin %s at %.1f ps, %.1f ps after the earliest, driven by %s (%s, %d loads)" \
      $pin $arrival $late [get_full_name $inst] $master $loads]
    if {$late <= $::env(TOP_TILE_CLOCK_SPREAD)} continue
    if {$loads != 1} { error "the clock buffer of $pin drives $loads pins, not the tile pin alone" }
    if {![regsub {_R$} $master _SL faster]} continue
    replace_cell [get_cells [get_full_name $inst]] [get_lib_cells $faster]
    incr swapped
  }
  puts "tile clock pins: $swapped clock buffers in SLVT"
}

# Slews and loads with the test inputs free. Under case analysis their nets are left out, and the
# routed scan enable tree put 15 scan-enable pins over the slew limit at SS. Sign-off read 390 ps on
# a net that our extraction kept under the limit of 320 ps, so the repair keeps a margin of 30%.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin 30
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -setup_margin $::env(TOP_SETUP_MARGIN) -hold_margin $::env(TOP_HOLD_MARGIN) -skip_vt_swap -verbose
unset_case_analysis [get_ports scan_en]
repair_timing -hold -setup_margin $::env(TOP_SETUP_MARGIN) -hold_margin $::env(TOP_HOLD_MARGIN) -skip_vt_swap -verbose
set_case_analysis 0 [get_ports scan_en]

# PORT BUFFERS
# Sign-off wants a buffer between every data input and its logic. The flow's port buffering leaves out
# rst_n, whose loads are the two reset synchronizers, and on the 2.0 placement the hold buffer that
# stood there went with the setup repair (run 022). On the 2.1 placement hresetn, hwdata[3] and hwdata[8]
# drove a buffer and logic beside it (run 026). An input that drives anything but buffers gets one here,
# ahead of all its loads.
set buffered 0
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} continue
  set net [$bterm getNet]
  if {$net eq "NULL" || [lsearch -exact {clk hclk} [$net getName]] >= 0} continue
  set loads [$net getITerms]
  if {[llength $loads] == 0} continue
  set buffers 0
  foreach load $loads {
    if {[regexp {^(BUF|HB)} [[[$load getInst] getMaster] getName]]} { incr buffers }
  }
  if {$buffers == [llength $loads]} continue
  insert_buffer -net [$net getName] -buffer_cell BUFx2_ASAP7_75t_R -buffer_name port_buffer
  incr buffered
}
puts "port buffers: $buffered inputs buffered"

detailed_placement
check_placement
global_route -end_incremental

# ROUTING OF THE CHANGES
detailed_route -output_drc $reports/drc.rpt -verbose 1
filler_placement $::env(TOP_FILL_CELLS)
global_connect
write_db $::env(TOP_ECO_ODB)

top_extract after
top_slacks after
