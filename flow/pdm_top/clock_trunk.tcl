set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# FREE SITES
# Each cell of the trunk goes to the free site nearest its aim, in the rows of the south margin. The tiles'
# bottom edge bounds the margin.
set ::clock_rows {}
set ::clock_taken [dict create]
proc clock_index_rows {block ymax} {
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] > $ymax} continue
    lappend ::clock_rows [list [$box yMin] [$box yMax] [$box xMin] [$box xMax] [[$row getSite] getWidth] [$row getOrient]]
    dict set ::clock_taken [$box yMin] {}
  }
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$box yMin] >= $ymax} continue
    foreach row $::clock_rows {
      lassign $row y0 y1
      if {[$box yMin] < $y1 && [$box yMax] > $y0} { dict lappend ::clock_taken $y0 [list [$box xMin] [$box xMax]] }
    }
  }
}

proc clock_place {inst x y} {
  set width [[$inst getMaster] getWidth]
  set best ""
  set best_distance 1e18
  foreach row $::clock_rows {
    lassign $row y0 y1 row_x0 row_x1 site orient
    set taken [lsort -integer -index 0 [dict get $::clock_taken $y0]]
    lappend taken [list $row_x1 $row_x1]
    set gap_start $row_x0
    foreach interval $taken {
      lassign $interval start end
      set gap_end [expr {min($start, $row_x1)}]
      set low [expr {$row_x0 + (($gap_start - $row_x0 + $site - 1) / $site) * $site}]
      set high [expr {$row_x0 + (($gap_end - $width - $row_x0) / $site) * $site}]
      if {$high >= $low} {
        set aim [expr {$row_x0 + round(($x - $row_x0) / double($site)) * $site}]
        set candidate [expr {max($low, min($high, $aim))}]
        set distance [expr {abs($candidate - $x) + abs($y0 - $y)}]
        if {$distance < $best_distance} {
          set best [list $candidate $y0 $orient]
          set best_distance $distance
        }
      }
      set gap_start [expr {max($gap_start, $end)}]
    }
  }
  if {$best eq ""} { utl::error FLW 960 "No free site for [$inst getName]." }
  lassign $best bx by orient
  $inst setOrient $orient
  $inst setLocation $bx $by
  $inst setPlacementStatus FIRM
  dict lappend ::clock_taken $by [list $bx [expr {$bx + $width}]]
}

# A buffer at (x, y) driven by one net, with a new net of its own
proc clock_buffer {block master name input x y} {
  set inst [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block $name]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  clock_place $inst $x $y
  lappend ::clock_structure_cells $name
  lappend ::clock_structure_nets $name
  return $output
}

# A straight run of repeaters from (x0, y) to (x1, y), at most clock_segment apart, ending in a buffer at x1
proc clock_run {block master name input x0 x1 y} {
  set count [expr {max(1, int(ceil(abs($x1 - $x0) / double($::clock_segment))))}]
  set net $input
  for {set index 1} {$index <= $count} {incr index} {
    set x [expr {$x0 + ($x1 - $x0) * $index / $count}]
    set net [clock_buffer $block $master "${name}_$index" $net $x $y]
  }
  return $net
}

# SINKS
set clock_port [$block findBTerm clk]
set clock_net [$clock_port getNet]
set tile_pins {}
set centre_pins {}
foreach iterm [$clock_net getITerms] {
  if {[$iterm isOutputSignal]} { utl::error FLW 961 "The clk net has a driver besides its port." }
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend tile_pins $iterm
  } else {
    lappend centre_pins $iterm
  }
}
if {[llength $tile_pins] != 8} { utl::error FLW 962 "[llength $tile_pins] tile clock pins on clk, 8 expected." }
set tile_y 0
set tile_xs {}
foreach iterm $tile_pins {
  lassign [$iterm getAvgXY] found x y
  lappend tile_xs $x
  set tile_y $y
}
set tile_xs [lsort -integer $tile_xs]

# Clock gates of the centre, whose own nets need a tree of their own
proc clock_is_gate {iterm} {
  return [expr {[string match ICG* [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"}]
}
set gate_pins {}
set register_pins {}
foreach iterm $centre_pins {
  if {[clock_is_gate $iterm]} { lappend gate_pins $iterm } else { lappend register_pins $iterm }
}
set gated_nets {}
set queue $gate_pins
while {[llength $queue]} {
  set queue [lassign $queue iterm]
  if {![clock_is_gate $iterm]} continue
  set output [[$iterm getInst] findITerm GCLK]
  if {[$output getNet] eq "NULL"} continue
  lappend gated_nets [[$output getNet] getName]
  foreach load [[$output getNet] getITerms] {
    if {[$load isInputSignal]} { lappend queue $load }
  }
}

# GEOMETRY
# The root stands on the axis of the tile pins, which the floorplan places in mirror image about the centre.
# The trunk runs in the row of the clock port and the tile branches in the row below the tiles' pins.
set port_x [[$clock_port getBBox] xMin]
set port_y [[$clock_port getBBox] yMin]
set root_x [expr {([lindex $tile_xs 0] + [lindex $tile_xs end]) / 2}]
set ::clock_margin_top [expr {$tile_y - 41}]
clock_index_rows $block $::clock_margin_top
set ::clock_segment [expr {int($::env(TOP_CLOCK_SEGMENT) * $dbu)}]
set trunk_y $port_y
set branch_y [expr {$::clock_margin_top - 1300}]
set ::clock_structure_cells {}
set ::clock_structure_nets {}
set master [[ord::get_db] findMaster $::env(TOP_CLOCK_TRUNK_BUF)]

# TRUNK
# From the west pin to the root with no load on the way
foreach iterm [$clock_net getITerms] { $iterm disconnect }
set net [clock_buffer $block $master clock_trunk_0 $clock_net $port_x $trunk_y]
set root_net [clock_run $block $master clock_trunk $net $port_x $root_x $trunk_y]
set ::clock_root [lindex $::clock_structure_cells end]

# TILE TREE
# Root to the middle of each half, then of each pair, then the pins: equal branches at every level.
set west [lrange $tile_xs 0 3]
set east [lrange $tile_xs 4 7]
set tile_net [clock_buffer $block $master clock_tiles $root_net $root_x $branch_y]
foreach half [list $west $east] side {west east} {
  set half_x [expr {([lindex $half 0] + [lindex $half 3]) / 2}]
  set half_net [clock_run $block $master clock_half_$side $tile_net $root_x $half_x $branch_y]
  foreach pair [list [lrange $half 0 1] [lrange $half 2 3]] index {0 1} {
    set pair_x [expr {([lindex $pair 0] + [lindex $pair 1]) / 2}]
    set pair_net [clock_buffer $block $master clock_pair_${side}_$index $half_net $pair_x $branch_y]
    foreach x $pair {
      foreach iterm $tile_pins {
        lassign [$iterm getAvgXY] found pin_x pin_y
        if {$pin_x == $x} { $iterm connect $pair_net }
      }
    }
  }
}

# CENTRE
# The centre's free-running registers hang on a tap at the root, and the tree builder works below it. The
# clock gates hang on the root itself, because their own trees are the latest and set the aim of the
# balance after the builder, and each gate can be delayed on its own there.
set centre_net [clock_buffer $block $master clock_centre $root_net $root_x $branch_y]
foreach iterm $register_pins { $iterm connect $centre_net }
foreach iterm $gate_pins { $iterm connect $root_net }

# WIRES
# Double width and spacing on the trunk and the tile tree, to halve their resistance and keep coupling off.
create_ndr -name clock_trunk -width "M4:M7 *2" -spacing "M4:M7 *2"
foreach name $::clock_structure_nets {
  if {$name ne "clock_centre"} { assign_ndr -ndr clock_trunk -net $name }
}
assign_ndr -ndr clock_trunk -net clk
foreach name $::clock_structure_cells { set_dont_touch [get_cells $name] }
foreach name $::clock_structure_nets {
  if {$name ne "clock_centre"} { set_dont_touch [get_nets $name] }
}

# TREES BELOW THE TAPS
# Only the listed nets get a tree: the centre tap, every gated net behind it and the fabric clock.
# The trees are aligned after the builder, so none of them waits for another.
set ::env(CTS_ARGS) "$::env(CTS_ARGS) -no_tree_balance -clk_nets [list [concat clock_centre $gated_nets hclk]]"
utl::info FLW 963 "Clock trunk: [llength $::clock_structure_cells] buffers, root at\
  [format %.2f [expr {$root_x / double($dbu)}]] um, [llength $register_pins] registers and [llength $gate_pins] gates\
  at the centre, [llength $gated_nets] gated nets."
