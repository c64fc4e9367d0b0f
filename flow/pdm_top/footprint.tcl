# The flow sources this file inside a procedure, so what the procedures below share is global.
global core_x0 site strap_span columns taken die_y1 dbu
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_x0 [expr {[$die xMin] / double($dbu)}]
set die_y0 [expr {[$die yMin] / double($dbu)}]
set die_x1 [expr {[$die xMax] / double($dbu)}]
set die_y1 [expr {[$die yMax] / double($dbu)}]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set site 0.054
set row 0.27

# Snaps a distance from the core's west edge to the site grid
proc top_site {x} {
  upvar #0 core_x0 core_x0 site site
  expr {$core_x0 + round(($x - $core_x0) / $site) * $site}
}

proc top_place {inst x y orient} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

# Moves a tile's origin west and south onto the signal tracks, so that its M4 and M5 pins, which lie on
# the tile's own tracks, meet the top's. Both start 12 nm in and repeat every 48 nm. Off them the router
# finds no access point on any tile pin (DRT-0073). A mirrored tile's pins are counted from its east edge.
proc top_tile_origin {x y orient width} {
  upvar #0 dbu dbu
  set pitch [expr {round(0.048 * $dbu)}]
  set offset [expr {round(0.012 * $dbu)}]
  set x_dbu [expr {round($x * $dbu)}]
  set y_dbu [expr {round($y * $dbu)}]
  set phase 0
  if {$orient eq "MY"} { set phase [expr {(2 * $offset - round($width * $dbu)) % $pitch}] }
  set x_dbu [expr {$x_dbu - (($x_dbu - $phase) % $pitch)}]
  set y_dbu [expr {$y_dbu - ($y_dbu % $pitch)}]
  return [list [expr {$x_dbu / double($dbu)}] [expr {$y_dbu / double($dbu)}]]
}

# A mirrored SRAM's pins are 24 nm wide at its east edge, 48 nm from the ends of its M4 supply stripes.
# With an M5 track 8 nm inside that edge, the router put vias into the pins against those ends and left
# 451 spacing faults at one SRAM. Each mirrored SRAM moves east by up to a track and a half, so that its edge
# stands 26 nm past an M5 track and no track crosses a pin.
proc top_sram_east_edge {x width} {
  upvar #0 dbu dbu
  set pitch [expr {round(0.048 * $dbu)}]
  set x_dbu [expr {round($x * $dbu)}]
  set phase [expr {($x_dbu + round($width * $dbu) - round(0.012 * $dbu)) % $pitch}]
  set shift [expr {(round(0.026 * $dbu) - $phase) % $pitch}]

  # Ten nanometres from the next pair's SRAM, their obstructions break the spacing rule on M1 to M3.
  if {$shift < $pitch / 2} { incr shift $pitch }
  return [expr {($x_dbu + $shift) / double($dbu)}]
}

# An unmirrored SRAM's pins lie at its west edge. The same clearance, mirrored, puts that edge 22 nm
# past an M5 track. At 12 nm past one, bank 7 kept a short and two spacing faults at its pins.
proc top_sram_west_edge {x} {
  upvar #0 dbu dbu
  set pitch [expr {round(0.048 * $dbu)}]
  set x_dbu [expr {round($x * $dbu)}]
  set phase [expr {($x_dbu - round(0.012 * $dbu)) % $pitch}]
  set shift [expr {($phase - round(0.022 * $dbu)) % $pitch}]
  return [expr {($x_dbu - $shift) / double($dbu)}]
}

# MACROS BY QUERY
# Tiles and SRAMs are fixed here, so the macro placer that follows finds nothing left to place.
set tiles [dict create]
set srams [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "pdm_tile"} {
    if {![regexp {(\d+)$} [$inst getName] -> index]} { error "no index in tile [$inst getName]" }
    dict set tiles $index $inst
  } elseif {$master eq "fakeregfile_128x64"} {
    if {![regexp {g_bank\\?\[(\d+)\\?\]} [$inst getName] -> index]} { error "no bank in SRAM [$inst getName]" }
    dict set srams $index $inst
  }
}
if {[dict size $tiles] != 8 || [dict size $srams] != 8} {
  error "expected 8 tiles and 8 SRAMs, found [dict size $tiles] and [dict size $srams]"
}
set tile_master [[dict get $tiles 0] getMaster]
set tile_width [expr {[$tile_master getWidth] / double($dbu)}]
set tile_height [expr {[$tile_master getHeight] / double($dbu)}]
set sram_master [[dict get $srams 0] getMaster]
set sram_width [expr {[$sram_master getWidth] / double($dbu)}]
set sram_height [expr {[$sram_master getHeight] / double($dbu)}]

# TILES
# T0 to T3 run east from the west region in R0, T4 to T7 end at the core's east edge in MY, so every
# inner edge faces the centre and each outer pass edge faces the next tile's inputs across a channel.
set channel $::env(TOP_CHANNEL)
set tile_y [expr {$core_y0 + $::env(TOP_SOUTH_ROWS) * $row}]
set west_x [top_site [expr {$core_x0 + $::env(TOP_WEST_WIDTH)}]]
for {set index 0} {$index < 4} {incr index} {
  set x [expr {$west_x + $index * ($tile_width + $channel)}]
  top_place [dict get $tiles $index] {*}[top_tile_origin $x $tile_y R0 $tile_width] R0
}
for {set index 4} {$index < 8} {incr index} {
  set x [expr {$core_x1 - (8 - $index) * $tile_width - (7 - $index) * $channel}]
  top_place [dict get $tiles $index] {*}[top_tile_origin $x $tile_y MY $tile_width] MY
}
set centre_x0 [expr {$west_x + 4 * $tile_width + 3 * $channel}]
set centre_x1 [expr {$core_x1 - 4 * $tile_width - 3 * $channel}]

# SRAMS
# Pairs face each other across a shared pin channel, the left one mirrored. Four pairs stand in one row
# when the centre leaves room for the launch registers beside them, otherwise two rows of two pairs.
set second [expr {ceil(($sram_width + $::env(TOP_SRAM_CHANNEL)) / $site - 1e-6) * $site}]
set pair_width [expr {ceil(($second + $sram_width) / $site - 1e-6) * $site}]
set sram_y [expr {$tile_y + round($::env(TOP_FEEDER_HEIGHT) / $row) * $row}]
if {$centre_x1 - $centre_x0 - 4 * $pair_width >= 2 * $::env(TOP_LAUNCH_GAP)} {
  set pair_columns 4
} else {
  set pair_columns 2
}
set block_x0 [top_site [expr {($centre_x0 + $centre_x1 - $pair_columns * $pair_width) / 2}]]
for {set pair 0} {$pair < 4} {incr pair} {
  set column [expr {$pair_columns == 4 ? $pair : $pair / 2}]
  set level [expr {$pair_columns == 4 ? 0 : $pair % 2}]
  set x [expr {$block_x0 + $column * $pair_width}]
  set y [expr {$sram_y + $level * $sram_height}]
  top_place [dict get $srams [expr {2 * $pair}]] [top_sram_east_edge $x $sram_width] $y MY
  top_place [dict get $srams [expr {2 * $pair + 1}]] [top_sram_west_edge [expr {$x + $second}]] $y R0
}
utl::info FLW 910 [format "Centre block %.3f to %.3f um, SRAMs in %d columns of pairs." $centre_x0 $centre_x1 $pair_columns]

# PINS
# Tracks of a layer in um along one axis, between two bounds
proc top_tracks {layer axis low high} {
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
proc top_spread {tracks count} {
  set step [expr {[llength $tracks] / $count}]
  if {$step < 2} { error "[llength $tracks] tracks for $count pins" }
  set first [expr {([llength $tracks] - ($count - 1) * $step - 1) / 2}]
  set chosen {}
  for {set index 0} {$index < $count} {incr index} {
    lappend chosen [lindex $tracks [expr {$first + $index * $step}]]
  }
  return $chosen
}

proc top_pin {name layer x y} {
  place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
}

# Vertical pins keep 0.3 um from the M5 straps, so their wires can leave inwards.
set strap_span [expr {2 * $::env(TOP_M5_WIDTH) + $::env(TOP_M5_SPACING)}]
proc top_clear_of_straps {x} {
  upvar #0 core_x0 core_x0 strap_span strap_span
  set from_strap [expr {fmod($x - $core_x0 - $::env(TOP_M5_OFFSET) + 100 * $::env(TOP_M5_PITCH), $::env(TOP_M5_PITCH))}]
  expr {$from_strap > $strap_span + 0.3 && $from_strap < $::env(TOP_M5_PITCH) - 0.3}
}
set columns {}
foreach x [top_tracks M5 x [expr {$core_x0 + 1}] [expr {$core_x1 - 1}]] {
  if {[top_clear_of_straps $x]} { lappend columns $x }
}

# SOUTH EDGE
# Samples enter under the centre block, lane 0 at the west end, with in_valid in the middle.
set south {}
for {set bit 0} {$bit < 512} {incr bit} {
  if {$bit == 256} { lappend south in_valid }
  lappend south "in_data\[$bit\]"
}
set south_columns {}
foreach x $columns {
  if {$x > $centre_x0 + 1 && $x < $centre_x1 - 1} { lappend south_columns $x }
}
foreach name $south x [top_spread $south_columns [llength $south]] { top_pin $name M5 $x $die_y0 }

# NORTH EDGE
# Each result leaves on the free column nearest the tile pin that drives it, one track clear of the
# pins already placed.
set taken [dict create]
proc top_north {name x} {
  upvar #0 columns columns taken taken die_y1 die_y1
  set right [lsearch -bisect -real $columns $x]
  set left $right
  incr right
  while {$left >= 0 || $right < [llength $columns]} {
    set low [lindex $columns $left]
    set high [lindex $columns $right]
    if {$high eq "" || ($low ne "" && $x - $low <= $high - $x)} {
      set best $low
      incr left -1
    } else {
      set best $high
      incr right
    }
    set nm [expr {round($best * 1000)}]
    if {[dict exists $taken [expr {$nm - 48}]] || [dict exists $taken $nm] || [dict exists $taken [expr {$nm + 48}]]} continue
    dict set taken $nm 1
    top_pin $name M5 $best $die_y1
    return
  }
  error "no column left for $name"
}
proc top_pin_x {inst pin} {
  set box [[$inst findITerm $pin] getBBox]
  expr {([$box xMin] + [$box xMax]) / 2.0 / [[ord::get_db_block] getDbUnitsPerMicron]}
}
for {set index 0} {$index < 8} {incr index} {
  set tile [dict get $tiles $index]
  for {set bit 0} {$bit < 64} {incr bit} {
    top_north "out_data\[[expr {64 * $index + $bit}]\]" [top_pin_x $tile "out_data\[$bit\]"]
  }
}
top_north out_valid [top_pin_x [dict get $tiles 7] out_valid]

# WEST EDGE
# The clock, reset and test enables sit in the south margin, where the clock trunk starts. The AHB
# port follows above them, and the scan ports above that.
proc top_bus {name} {
  set block [ord::get_db_block]
  set bits {}
  while {[$block findBTerm "$name\[[llength $bits]\]"] ne "NULL"} { lappend bits "$name\[[llength $bits]\]" }
  return $bits
}
set west [concat {clk rst_n scan_en test_mode hclk hresetn hsel hready hwrite} [top_bus htrans] [top_bus hsize] \
  [top_bus haddr] [top_bus hwdata] [top_bus hrdata] {hreadyout hresp} [top_bus scan_in] [top_bus scan_out]]
set west_rows [top_tracks M4 y [expr {$core_y0 + 2}] [expr {$core_y1 - 2}]]
set index 0
foreach name $west {
  top_pin $name M4 $die_x0 [lindex $west_rows [expr {4 * $index}]]
  incr index
}

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} { lappend unplaced [$bterm getName] }
}
if {[llength $unplaced]} { error "ports without a place: $unplaced" }
