# CONSTRAINTS ON THE TREE
# The port budgets count from the mean clock arrival, which exists only once the tree stands.
set ::clock_tree_built 1
read_sdc $::env(TILE_FLOW_SDC)
# Scan enable is left free from here on, so that hold repair also covers the shift paths.
unset_case_analysis [get_ports scan_en]

# FEED-THROUGH BUFFERS
# Placement leaves the pass outputs wired straight to their inputs, which fails hold and leaves both ports
# without a buffer. Each such output gets one halfway across the tile, kept out of later repair's reach.
# The smallest buffer is used for its delay, which these paths need for hold at the fast corner.
set block [ord::get_db_block]
set feed_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set feeds {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [llength [$net getITerms]]} continue
  set input ""
  set outputs {}
  foreach port [$net getBTerms] {
    if {[$port getIoType] eq "INPUT"} { set input $port } else { lappend outputs $port }
  }
  if {$input eq ""} continue
  foreach output $outputs {
    set name "feedthrough_[llength $feeds]"
    set buffer [odb::dbInst_create $block $feed_master $name]
    set inner [odb::dbNet_create $block "${name}_net"]
    $output disconnect
    $output connect $inner
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
    set from [$input getBBox]
    set to [$output getBBox]
    $buffer setLocation [expr {([$from xMin] + [$to xMin]) / 2}] [$to yMin]
    $buffer setPlacementStatus PLACED
    lappend feeds $name
  }
}
global_connect
if {[llength $feeds]} {
  detailed_placement
  set_dont_touch [get_cells $feeds]
}
utl::info FLW 903 "Feed-through buffers: [llength $feeds]."
estimate_parasitics -placement

# REPAIR
repair_timing_helper
detailed_placement
estimate_parasitics -placement
