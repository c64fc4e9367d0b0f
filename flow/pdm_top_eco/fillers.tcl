# FILLERS
# Every filler is lifted before cells are placed, and put back with its name, master and place wherever
# no new cell stands, so that only the fillers that new cells need are removed. Gaps that are left get
# new fillers.
proc eco_lift_fillers {} {
  set fillers {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isFiller]} continue
    lappend fillers [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  remove_fillers
  return $fillers
}

# Start cells are every cell of the start database but its fillers, listed in a file a name a line.
proc eco_read_names {path} {
  set names [dict create]
  set handle [open $path]
  foreach name [split [read -nonewline $handle] \n] { dict set names $name 1 }
  close $handle
  return $names
}

proc eco_restore_fillers {fillers start prefix cells} {
  set block [ord::get_db_block]
  set db [ord::get_db]

  # Sites that new cells took, row by row
  set taken [dict create]
  foreach inst [$block getInsts] {
    if {[dict exists $start [$inst getName]] || [[$inst getMaster] isFiller]} continue
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  }

  set removed {}
  foreach filler $fillers {
    lassign $filler name master x y orient
    set master [$db findMaster $master]
    set right [expr {$x + [$master getWidth]}]
    set free 1
    if {[dict exists $taken $y]} {
      foreach span [dict get $taken $y] {
        if {$x < [lindex $span 1] && [lindex $span 0] < $right} { set free 0; break }
      }
    }
    if {!$free} { lappend removed $name; continue }
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  filler_placement -prefix $prefix $cells
  return $removed
}

# LOCKS
# Start cells are locked around legalization, so that only new cells move, and are set back after it.
proc eco_lock {start} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $start [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  return $locked
}

proc eco_unlock {locked} {
  foreach inst $locked { $inst setPlacementStatus PLACED }
}

# Start cells whose place or orientation differs from the start database's
proc eco_moved {places} {
  set block [ord::get_db_block]
  set moved {}
  dict for {name place} $places {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    if {[list {*}[$inst getLocation] [$inst getOrient]] ne $place} { lappend moved $name }
  }
  return $moved
}

proc eco_places {start} {
  set places [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $start [$inst getName]]} { dict set places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]] }
  }
  return $places
}
