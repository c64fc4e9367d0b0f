# Moves SLVT cells back to LVT by slack until SLVT holds at most VT_SLVT_LIMIT of the cells.
foreach lib $::env(VT_LIBERTY) { read_liberty $lib }
read_db $::env(VT_ODB)
read_sdc $::env(VT_SDC)
source $::env(VT_RC)
estimate_parasitics -placement

set block [ord::get_db_block]
set db [ord::get_db]
set limit $::env(VT_SLVT_LIMIT)
set batch 200

# COUNT
proc vt_counts {block} {
  set cells 0
  set slvt {}
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
    if {[[$inst getMaster] isBlock]} continue
    incr cells
    if {[string match *_ASAP7_75t_SL $name]} { lappend slvt $inst }
  }
  return [list $cells $slvt]
}

# WORST SLACK OF A CELL
# The slack at its output pins, which every path through the cell crosses.
proc cell_slack {inst} {
  set worst 1e9
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"] {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack ne "INF" && $slack < $worst} { set worst $slack }
  }
  return $worst
}

lassign [vt_counts $block] cells slvt
set allowed [expr {int(floor($limit * $cells))}]
set start_wns [sta::worst_slack_cmd max]
set floor [expr {min(0.0, $start_wns)}]
utl::info FLW 910 "Vt recovery: [llength $slvt] SLVT of $cells cells, at most $allowed allowed, WNS [sta::time_sta_ui $start_wns] ps."

set ranked {}
foreach inst $slvt { lappend ranked [list [cell_slack $inst] $inst] }
set ranked [lsort -real -decreasing -index 0 $ranked]

# SWAPS
# Cells with the most slack go first, a batch at a time. A batch that makes the worst slack worse than
# at the start is undone and skipped, and recovery stops after eight such batches.
set excess [expr {[llength $slvt] - $allowed}]
set swapped 0
set index 0
set undone 0
while {$swapped < $excess && $index < [llength $ranked] && $undone < 8} {
  set done {}
  foreach entry [lrange $ranked $index [expr {$index + $batch - 1}]] {
    set inst [lindex $entry 1]
    set master [$inst getMaster]
    set twin [$db findMaster [regsub {_SL$} [$master getName] {_L}]]
    if {$twin eq "NULL"} continue
    $inst swapMaster $twin
    lappend done [list $inst $master]
  }
  incr index $batch
  estimate_parasitics -placement
  set wns [sta::worst_slack_cmd max]
  if {$wns < $floor} {
    foreach pair $done { [lindex $pair 0] swapMaster [lindex $pair 1] }
    estimate_parasitics -placement
    incr undone
    utl::warn FLW 911 "Vt recovery: a batch took the worst slack to [sta::time_sta_ui $wns] ps and was undone."
    continue
  }
  incr swapped [llength $done]
}

lassign [vt_counts $block] cells slvt
set share [expr {double([llength $slvt]) / $cells}]
utl::info FLW 912 "Vt recovery: $swapped cells to LVT, SLVT now [format %.1f [expr {100 * $share}]]% of $cells, WNS [sta::time_sta_ui [sta::worst_slack_cmd max]] ps."
write_db $::env(VT_ODB_OUT)
if {$share > $limit} { error "SLVT is still [format %.1f [expr {100 * $share}]]% of the cells" }
