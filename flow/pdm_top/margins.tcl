# TILE BANDS
set block [ord::get_db_block]
set core [$block getCoreArea]
set sides [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "pdm_tile"} continue
  set box [$inst getBBox]
  set side [expr {[regexp {[0-3]$} [$inst getName]] ? "west" : "east"}]
  if {[dict exists $sides $side]} {
    lassign [dict get $sides $side] x0 y0 x1 y1
    dict set sides $side [list [expr {min($x0, [$box xMin])}] [$box yMin] [expr {max($x1, [$box xMax])}] [$box yMax]]
  } else {
    dict set sides $side [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# NORTH STRIP AND SOUTH MARGIN
# Partial blockages beside the tiles keep the centre's logic out of the rows meant for the port buffers,
# the clock trunk, crossings, resets and scan. They hold only while the cells are spread, because the
# legalizer counts the taps under them as misplaced.
dict for {side box} $sides {
  lassign $box x0 y0 x1 y1
  set north [odb::dbBlockage_create $block $x0 $y1 $x1 [$core yMax]]
  $north setMaxDensity $::env(TOP_NORTH_DENSITY)
  set south [odb::dbBlockage_create $block $x0 [$core yMin] $x1 $y0]
  $south setMaxDensity $::env(TOP_SOUTH_DENSITY)
}
