# SRAM CLOCK PINS
# Each pin joins the leaf net of its own clock whose driver stands nearest to it. A leaf is a net of the
# tree that drives register clock pins, and its root is found by walking up through the tree's buffers.
# The walk stops at any other cell, so that no SRAM hangs behind a clock gate, as two did in run 008's
# first layout.
set block [ord::get_db_block]

# CLOCK BALANCE
if {$::env(TOP_CLOCK_STRUCTURE) eq "trunk"} { source $::env(TOP_CLOCK_BALANCE_TCL) }

proc top_clock_root {net} {
  for {set depth 0} {$depth < 40} {incr depth} {
    if {[llength [$net getBTerms]]} { return [$net getName] }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return "" }

    # A leaf behind a clock gate is no leaf of the free-running tree.
    if {![string match BUF* [[[$driver getInst] getMaster] getName]]} { return "" }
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

# Each SRAM gets a buffer of its own at its clock pins, fed from the net that feeds the nearest leaf
# buffer, so that it is clocked at a leaf's latency. Hung on the leaf itself, two SRAMs with their wire
# loaded one leaf with 112 fF and a slew of 230 ps, which cost its registers 130 ps.
set buffer_master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_R]
set sram_nets [dict create]
set joined 0
foreach entry $::top_sram_clocks {
  lassign $entry inst_name pin root_name
  set inst [$block findInst $inst_name]
  set iterm [$inst findITerm $pin]
  if {![dict exists $sram_nets $inst_name]} {
    lassign [$iterm getAvgXY] found x y
    set best ""
    set best_distance 1e18
    foreach leaf $leaves {
      lassign $leaf net driver root
      if {$root ne $root_name} continue
      lassign [$driver getLocation] dx dy
      set distance [expr {abs($dx - $x) + abs($dy - $y)}]
      if {$distance < $best_distance} {
        set best $driver
        set best_distance $distance
      }
    }
    if {$best eq ""} { utl::error FLW 931 "No leaf of the clock tree for $inst_name/$pin." }
    set index [dict size $sram_nets]
    set buffer [odb::dbInst_create $block $buffer_master "sram_clock_buffer_$index"]
    set net [odb::dbNet_create $block "sram_clock_$index"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [[$best findITerm A] getNet]
    [$buffer findITerm Y] connect $net
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    set_dont_touch [get_cells "sram_clock_buffer_$index"]
    dict set sram_nets $inst_name $net
  }
  $iterm connect [dict get $sram_nets $inst_name]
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

# CLOCK NETS IN THE SRAM BLOCK
# The tree builder gives its upper nets double spacing. The SRAMs' pin channels are the most crowded
# wiring of the top, so the nets with a pin in the SRAM block or under it keep the default rule.
set block [ord::get_db_block]
set srams {}
foreach inst [$block getInsts] {
  if {[string match fakeregfile* [[$inst getMaster] getName]]} { lappend srams [$inst getBBox] }
}
set launch_gap [expr {round($::env(TOP_LAUNCH_GAP) * [$block getDbUnitsPerMicron])}]
set x_low [expr {[tcl::mathfunc::min {*}[lmap box $srams { $box xMin }]] - $launch_gap}]
set x_high [expr {[tcl::mathfunc::max {*}[lmap box $srams { $box xMax }]] + $launch_gap}]
set y_high [tcl::mathfunc::max {*}[lmap box $srams { $box yMax }]]
set plain 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] eq "NULL"} continue
  foreach iterm [$net getITerms] {
    lassign [[$iterm getInst] getLocation] x y
    if {$x >= $x_low && $x <= $x_high && $y <= $y_high} {
      $net setNonDefaultRule NULL
      incr plain
      break
    }
  }
}
utl::info FLW 966 "Clock nets with a pin in the SRAM block on the default rule: $plain."
