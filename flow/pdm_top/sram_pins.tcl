# SRAM PIN ACCESS
# The SRAMs' signal pins lie on M4 at their pin edge, 48 nm from the ends of the SRAMs' own M4 supply
# stripes. A via that reaches such a pin from over the SRAM leaves its M4 end against a stripe, and at the
# outer SRAMs detailed routing did not clear those faults (run 025). M5 and V4 are blocked over the first
# 0.2 um inside each SRAM's pin edge, so that every way into a pin comes from outside.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set strip [expr {round(0.2 * [$block getDbUnitsPerMicron])}]
set blocked 0
foreach inst [$block getInsts] {
  if {![string match fakeregfile* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  switch [$inst getOrient] {
    R0 { set x_low [$box xMin]; set x_high [expr {[$box xMin] + $strip}] }
    MY { set x_low [expr {[$box xMax] - $strip}]; set x_high [$box xMax] }
    default { utl::error FLW 967 "[$inst getName] is placed [$inst getOrient], with its pins on no side edge." }
  }
  foreach layer {M5 V4} {
    odb::dbObstruction_create $block [$tech findLayer $layer] $x_low [$box yMin] $x_high [$box yMax]
  }
  incr blocked
}
utl::info FLW 968 "Ways into the pins of $blocked SRAMs kept outside them."
