# ROWS AND STOCK TAPS
tapcell \
  -distance $::env(TOP_TAP_DISTANCE) \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(TOP_ROW_HALO_X) \
  -halo_width_y $::env(TOP_ROW_HALO_Y)

# OWN TAPS
# The stock command leaves rows without taps where a band of rows is short, as in the north strip and
# the SRAM pin channels. Every row is walked here, and a tap goes wherever a stretch of it lies farther
# than the tap distance from one.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tap_master [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]
set tap_width [$tap_master getWidth]
set reach [expr {round($::env(TOP_TAP_DISTANCE) * $dbu)}]

set taps [dict create]
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $tap_master} continue
  lassign [$inst getLocation] x y
  dict lappend taps $y $x
}

set added 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set x0 [$box xMin]
  set x1 [$box xMax]
  set y [$box yMin]
  set step [[$row getSite] getWidth]
  set here {}
  foreach x [expr {[dict exists $taps $y] ? [dict get $taps $y] : {}}] {
    if {$x >= $x0 && $x < $x1} { lappend here $x }
  }
  set here [lsort -integer $here]

  # Walk east: cover is the first point that no tap reaches yet.
  set cover $x0
  while {$cover < $x1} {
    set nearest ""
    foreach x $here {
      if {abs($x - $cover) <= $reach} { set nearest $x }
    }
    if {$nearest eq ""} {
      set x [expr {min($cover + $reach, $x1 - $tap_width)}]
      set x [expr {$x0 + (($x - $x0) / $step) * $step}]
      foreach other $here {
        if {$other < $x + $tap_width && $other + $tap_width > $x} { set x [expr {$other - $tap_width}] }
      }
      set tap [odb::dbInst_create $block $tap_master "TAP_TOP_$added"]
      $tap setOrient [$row getOrient]
      $tap setLocation $x $y
      $tap setPlacementStatus FIRM
      lappend here $x
      set here [lsort -integer $here]
      set nearest $x
      incr added
    }
    set cover [expr {$nearest + $reach + 1}]
  }
}
utl::info FLW 911 "Own taps: $added added to rows that the stock command left short."
