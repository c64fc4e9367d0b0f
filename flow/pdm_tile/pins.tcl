set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_x0 [expr {[$die xMin] / double($dbu)}]
set die_y0 [expr {[$die yMin] / double($dbu)}]
set die_x1 [expr {[$die xMax] / double($dbu)}]
set die_y1 [expr {[$die yMax] / double($dbu)}]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]

# Tracks of a layer in um, across the given direction, between two bounds
proc tile_tracks {layer axis low high} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  set tracks {}
  foreach position [expr {$axis eq "x" ? [$grid getGridX] : [$grid getGridY]}] {
    set um [expr {$position / double($dbu)}]
    if {$um >= $low && $um <= $high} { lappend tracks $um }
  }
  return $tracks
}

# Every step-th track, centred in the list
proc tile_spread {tracks count} {
  set step [expr {[llength $tracks] / $count}]
  if {$step < 2} { error "[llength $tracks] tracks for $count pins" }
  set first [expr {([llength $tracks] - ($count - 1) * $step - 1) / 2}]
  set chosen {}
  for {set index 0} {$index < $count} {incr index} {
    lappend chosen [lindex $tracks [expr {$first + $index * $step}]]
  }
  return $chosen
}

proc tile_place {name layer x y} {
  place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
}

# BUS WIDTHS
set width [dict create]
foreach bterm [$block getBTerms] {
  if {[regexp {^(\w+)\[(\d+)\]$} [$bterm getName] -> base bit]} {
    dict set width $base [expr {max($bit + 1, [dict exists $width $base] ? [dict get $width $base] : 0)}]
  }
}

# EAST EDGE
# The four 64-bit slots of the bus are interleaved bit by bit, so in_data[i+64] lies next to in_data[i] and
# the shift by one slot between neighbouring tiles costs one pin pitch.
set east {}
for {set bit 0} {$bit < 64} {incr bit} {
  for {set slot 0} {$slot < 4} {incr slot} { lappend east "in_data\[[expr {64 * $slot + $bit}]\]" }
}
lappend east in_valid coef_load
foreach bus {coef_step coef_phase coef_tone coef_matrix} {
  for {set bit 0} {$bit < [dict get $width $bus]} {incr bit} { lappend east "$bus\[$bit\]" }
}
set edge_margin 1.0
set rows [tile_spread [tile_tracks M4 y [expr {$die_y0 + $edge_margin}] [expr {$die_y1 - $edge_margin}]] [llength $east]]

# WEST EDGE
# Each pass output sits level with the input it continues, so its feed-through runs straight across.
foreach name $east y $rows {
  tile_place $name M4 $die_x1 $y
  if {[regexp {^in_data\[(\d+)\]$} $name -> bit]} {
    if {$bit >= 64} { tile_place "pass_data\[[expr {$bit - 64}]\]" M4 $die_x0 $y }
  } elseif {$name eq "in_valid"} {
    tile_place pass_valid M4 $die_x0 $y
  } else {
    tile_place "pass_$name" M4 $die_x0 $y
  }
}

# STRAP CLEARANCE
# Vertical pins keep 0.3 um from the M5 straps, so their wires can leave inwards.
set strap_span [expr {2 * $::env(TILE_M5_STRAP_WIDTH) + $::env(TILE_M5_STRAP_SPACING)}]
set free_columns {}
foreach x [tile_tracks M5 x [expr {$die_x0 + $edge_margin}] [expr {$die_x1 - $edge_margin}]] {
  set from_strap [expr {fmod($x - $core_x0 - $::env(TILE_M5_STRAP_OFFSET) + 10 * $::env(TILE_STRAP_PITCH), $::env(TILE_STRAP_PITCH))}]
  if {$from_strap > $strap_span + 0.3 && $from_strap < $::env(TILE_STRAP_PITCH) - 0.3} { lappend free_columns $x }
}

# NORTH EDGE
set north {}
for {set bit 0} {$bit < [dict get $width out_data]} {incr bit} { lappend north "out_data\[$bit\]" }
lappend north out_valid
foreach name $north x [tile_spread $free_columns [llength $north]] { tile_place $name M5 $x $die_y1 }

# SOUTH EDGE
# The clock is in the middle, the other ports to either side of it at 0.48 um or more.
set south_left {}
for {set chain 0} {$chain < [dict get $width scan_in]} {incr chain} { lappend south_left "scan_in\[$chain\]" }
for {set bit 0} {$bit < [dict get $width tile_index]} {incr bit} { lappend south_left "tile_index\[$bit\]" }
lappend south_left rst_n scan_en
set south_right [list test_mode]
for {set chain 0} {$chain < [dict get $width scan_out]} {incr chain} { lappend south_right "scan_out\[$chain\]" }

set middle [expr {($die_x0 + $die_x1) / 2}]
set centre 0
foreach x $free_columns {
  if {abs($x - $middle) < abs([lindex $free_columns $centre] - $middle)} { set centre [lsearch -exact $free_columns $x] }
}
tile_place clk M5 [lindex $free_columns $centre] $die_y0
set last [lindex $free_columns $centre]
foreach name [lreverse $south_left] {
  set index [lsearch -exact $free_columns $last]
  while {$last - [lindex $free_columns $index] < 0.48} { incr index -1 }
  set last [lindex $free_columns $index]
  tile_place $name M5 $last $die_y0
}
set last [lindex $free_columns $centre]
foreach name $south_right {
  set index [lsearch -exact $free_columns $last]
  while {[lindex $free_columns $index] - $last < 0.48} { incr index }
  set last [lindex $free_columns $index]
  tile_place $name M5 $last $die_y0
}

# Every port must now have a place.
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} { lappend unplaced [$bterm getName] }
}
if {[llength $unplaced]} { error "ports without a place: $unplaced" }
