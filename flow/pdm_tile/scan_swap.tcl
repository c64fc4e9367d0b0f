set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0

foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx(\d)_(ASAP7_75t_\w+)$} $master -> edge drive suffix]} continue
  set twin [$db findMaster "SDF${edge}x${drive}_$suffix"]
  if {$twin eq "NULL"} { error "no scan twin for $master" }

  # Name, place and nets of the old flop
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { lappend nets [[$iterm getMTerm] getName] $net }
  }
  lassign [$inst getLocation] x y
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]
  odb::dbInst_destroy $inst

  set flop [odb::dbInst_create $block $twin $name]
  foreach {pin net} $nets { [$flop findITerm $pin] connect $net }
  # The scan input stays open until the chains are stitched after global placement.
  [$flop findITerm SE] connect $scan_enable
  if {$status ne "NONE"} {
    $flop setOrient $orient
    $flop setLocation $x $y
    $flop setPlacementStatus $status
  }
  incr swapped
}

set leftover {}
foreach inst [$block getInsts] {
  if {[regexp {^DFF} [[$inst getMaster] getName]]} { lappend leftover [$inst getName] }
}
if {[llength $leftover]} { error "flops without a scan twin: [lrange $leftover 0 9]" }
utl::info FLW 901 "Scan swap: $swapped flops now scan flops."
