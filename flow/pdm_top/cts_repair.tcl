# SRAM CLOCK PINS
# Each pin joins the leaf net of its own clock whose driver stands nearest to it. A leaf is a net of the
# tree that drives register clock pins, and its root is found by walking up through the tree's buffers.
set block [ord::get_db_block]

proc top_clock_root {net} {
  for {set depth 0} {$depth < 40} {incr depth} {
    if {[llength [$net getBTerms]]} { return [$net getName] }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return "" }
    set input ""
    foreach iterm [[$driver getInst] getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      if {$input eq "" || [[$iterm getMTerm] getSigType] eq "CLOCK"} { set input $iterm }
    }
    if {$input eq ""} { return "" }
    set net [$input getNet]
  }
  return ""
}

set leaves {}
foreach net [$block getNets] {
  set driver ""
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[[$iterm getMTerm] getSigType] eq "CLOCK" && ![[[$iterm getInst] getMaster] isBlock]} {
      incr sinks
    }
  }
  if {$driver eq "" || $sinks == 0} continue
  if {![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
  lappend leaves [list $net [$driver getInst] [top_clock_root $net]]
}

set joined 0
foreach entry $::top_sram_clocks {
  lassign $entry inst_name pin root_name
  set inst [$block findInst $inst_name]
  set iterm [$inst findITerm $pin]
  lassign [$iterm getAvgXY] found x y
  set best ""
  set best_distance 1e18
  foreach leaf $leaves {
    lassign $leaf net driver root
    if {$root ne $root_name} continue
    lassign [$driver getLocation] dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} { utl::error FLW 931 "No leaf of the clock tree for $inst_name/$pin." }
  $iterm connect $best
  incr joined
}
utl::info FLW 932 "SRAM clock pins on the register tree: $joined."

# CONSTRAINTS ON THE TREE
# The port budgets count from the mean clock arrival, which exists only once the tree stands.
set ::clock_tree_built 1
read_sdc $::env(TOP_FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# REPAIR
# Scan enable is freed for the repair of loads and slews, which gives it a tree, and held at 0 again for
# timing repair. Free, it is timed from clk into the hclk registers' scan pins, which meet clk edges
# 2 ps apart and missed setup by 1.1 ns, and that stopped setup repair early. Shift timing has its
# own constraints.
unset_case_analysis [get_ports scan_en]
repair_design_helper
detailed_placement
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
repair_timing_helper
detailed_placement
estimate_parasitics -placement

# SHIFT HOLD
# Hold on the scan paths, which the timing repair above left out, is repaired with scan enable free.
unset_case_analysis [get_ports scan_en]
repair_timing -hold -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN) -skip_vt_swap
detailed_placement
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
