set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# CLUSTER MIX
# One cluster builds a two-bit register with enable and synchronous reset and one decode term beside
# it, or two multiplexers. The flop and the tie cell are RVT like the design's flops, the gates LVT,
# the faster of the two flavours that synthesis maps, since a metal-only fix cannot change a cell's Vt.
set ::spare_mix {
  flop  SDFHx1_ASAP7_75t_R  2
  aoi22 AOI22x1_ASAP7_75t_L 2
  nor2  NOR2x1_ASAP7_75t_L  2
  nand2 NAND2x1_ASAP7_75t_L 2
  inv   INVx2_ASAP7_75t_L   6
  aoi21 AOI21x1_ASAP7_75t_L 1
  oai21 OAI21x1_ASAP7_75t_L 1
  xor2  XOR2x1_ASAP7_75t_L  1
  buf   BUFx4_ASAP7_75t_L   1
}
set ::spare_tie TIELOx1_ASAP7_75t_R

# ROWS
# A cluster takes two rows, one above the other, each lying wholly inside the cluster's region and
# clear of its keep-outs, at the pair nearest the target. The detailed placer then legalizes the cells
# among the placed ones.
proc spare_rows {block region keepouts x y width} {
  lassign $region x_low y_low x_high y_high
  set rows [$block getRows]
  set best ""
  foreach row $rows {
    set box [$row getBBox]
    if {[$box yMin] < $y_low || [$box yMax] > $y_high} continue
    set left [expr {max([$box xMin], $x_low)}]
    set right [expr {min([$box xMax], $x_high)}]
    if {$right - $left < $width} continue
    # The start nearest the target, or else the nearest one beside a keep-out that the row crosses
    set starts [list [expr {$x - $width / 2}]]
    foreach keepout $keepouts {
      lassign $keepout kx_low ky_low kx_high ky_high
      lappend starts [expr {$kx_low - $width}] $kx_high
    }
    set start ""
    foreach candidate [lsort -command [list spare_nearer [expr {$x - $width / 2}]] $starts] {
      set candidate [expr {min(max($candidate, $left), $right - $width)}]
      set blocked 0
      foreach keepout $keepouts {
        lassign $keepout kx_low ky_low kx_high ky_high
        if {$candidate < $kx_high && $candidate + $width > $kx_low && [$box yMin] < $ky_high && [$box yMax] + [$box dy] > $ky_low} {
          set blocked 1
        }
      }
      if {!$blocked} {
        set start $candidate
        break
      }
    }
    if {$start eq ""} continue
    set upper ""
    foreach other $rows {
      set other_box [$other getBBox]
      if {[$other_box yMin] != [$box yMax] || [$other_box yMax] > $y_high} continue
      if {[$other_box xMin] > $start || [$other_box xMax] < $start + $width} continue
      set upper $other
    }
    if {$upper eq ""} continue
    set cost [expr {abs([$box yMax] - $y) + abs($start + $width / 2 - $x)}]
    if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $row $upper $start] }
  }
  if {$best eq ""} { utl::error FLW 960 "No pair of rows of width $width in region $region." }
  return [lrange $best 1 3]
}

# Orders starts by their distance from the target
proc spare_nearer {target first second} {
  return [expr {abs($first - $target) < abs($second - $target) ? -1 : abs($first - $target) > abs($second - $target) ? 1 : 0}]
}

# Creates one cluster at the pair of rows nearest (x, y) and returns its centre
proc spare_cluster {name region keepouts x y} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set tie_master [$db findMaster $::spare_tie]
  set cells {}
  set width [$tie_master getWidth]
  foreach {kind master_name count} $::spare_mix {
    set master [$db findMaster $master_name]
    for {set index 0} {$index < $count} {incr index} {
      lappend cells [list "spare_${name}_$kind$index" $master]
      incr width [$master getWidth]
    }
  }
  set half [expr {$width / 2 + [[$db findMaster SDFHx1_ASAP7_75t_R] getWidth]}]
  lassign [spare_rows $block $region $keepouts $x $y $half] row upper start
  set site_width [[$row getSite] getWidth]
  set start [expr {$start - ($start - [[$row getBBox] xMin]) % $site_width}]

  # Every input of the cluster is on its tie cell. Outputs stay unconnected.
  set tie [odb::dbInst_create $block $tie_master "spare_${name}_tielo"]
  set tie_net [odb::dbNet_create $block "spare_${name}_tie"]
  [$tie findITerm L] connect $tie_net
  $tie setDoNotTouch 1
  set placed [list [list $tie $tie_master]]
  foreach entry $cells {
    lassign $entry inst_name master
    set inst [odb::dbInst_create $block $master $inst_name]
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} continue
      [$inst findITerm [$mterm getName]] connect $tie_net
    }
    if {![string match SDF* [$master getName]]} { $inst setDoNotTouch 1 }
    lappend placed [list $inst $master]
  }
  $tie_net setDoNotTouch 1

  set position $start
  set target $row
  foreach entry $placed {
    lassign $entry inst master
    if {$target eq $row && $position + [$master getWidth] > $start + $half} {
      set target $upper
      set position $start
    }
    $inst setOrient [$target getOrient]
    $inst setLocation $position [[$target getBBox] yMin]
    $inst setPlacementStatus PLACED
    set position [expr {$position + [$master getWidth]}]
  }
  return [list [expr {$start + $half / 2}] [[$upper getBBox] yMin] [expr {[llength $placed] - 1}]]
}

# The region that holds a point, or none
proc spare_region_of {regions x y} {
  dict for {name box} $regions {
    lassign $box x_low y_low x_high y_high
    if {$x >= $x_low && $x <= $x_high && $y >= $y_low && $y <= $y_high} { return $name }
  }
  return ""
}

# The point of any region nearest to a point
proc spare_nearest_in_regions {regions x y} {
  set best ""
  dict for {name box} $regions {
    lassign $box x_low y_low x_high y_high
    set near_x [expr {min(max($x, $x_low), $x_high)}]
    set near_y [expr {min(max($y, $y_low), $y_high)}]
    set d [expr {abs($x - $near_x) + abs($y - $near_y)}]
    if {$best eq "" || $d < [lindex $best 0]} { set best [list $d $near_x $near_y] }
  }
  return [lrange $best 1 2]
}

# NAMED CLUSTERS
# Each cluster sits at the middle of the flops of its anchor unit inside its region, or of the ports
# that it names. A unit that takes several clusters is cut into equal slices along its longer side.
# Ports lie on the die's edge, so only their x counts against the region.
set spare_count 0
set centres {}
foreach cluster $spare_clusters {
  lassign $cluster name pattern part parts region_name
  set region [dict get $spare_regions $region_name]
  lassign $region x_low y_low x_high y_high
  set points {}
  if {[regexp {^port:(.*)} $pattern -> port_pattern]} {
    foreach port [$block getBTerms] {
      if {![string match $port_pattern [$port getName]]} continue
      set box [$port getBBox]
      lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  } else {
    foreach inst [$block getInsts] {
      if {![string match SDF* [[$inst getMaster] getName]]} continue
      if {![regexp $pattern [string map {\\ {}} [$inst getName]]]} continue
      lappend points [$inst getLocation]
    }
  }
  set anchors {}
  foreach point $points {
    lassign $point x y
    if {$x < $x_low || $x > $x_high} continue
    if {[string match port:* $pattern] || ($y >= $y_low && $y <= $y_high)} { lappend anchors $point }
  }
  if {[llength $anchors] < $parts} { utl::error FLW 961 "Spare cluster $name finds [llength $anchors] anchors of $pattern." }

  set xs [lsort -integer [lmap point $anchors { lindex $point 0 }]]
  set ys [lsort -integer [lmap point $anchors { lindex $point 1 }]]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
  set sorted [lsort -integer -index $axis $anchors]
  set size [llength $sorted]
  set slice [lrange $sorted [expr {($part - 1) * $size / $parts}] [expr {$part * $size / $parts - 1}]]
  set middle [expr {[llength $slice] / 2}]
  set x [lindex [lsort -integer [lmap point $slice { lindex $point 0 }]] $middle]
  set y [lindex [lsort -integer [lmap point $slice { lindex $point 1 }]] $middle]

  lassign [spare_cluster $name $region $spare_keepouts $x $y] centre_x centre_y cells
  lappend centres [list $centre_x $centre_y]
  incr spare_count $cells
  utl::info FLW 962 [format "Spare cluster %s at (%.2f, %.2f) um by %d anchors of %s." $name \
    [expr {double($centre_x) / $dbu}] [expr {double($centre_y) / $dbu}] [llength $anchors] $pattern]
}

# REACH
# Clusters are added where a flop of the design lies farther than the reach from every cluster, at the
# farthest one first, until every flop is within reach. Flops inside a keep-out are served from the
# clusters around it and take no cluster of their own. A flop that a new cluster cannot bring within
# reach is left for the spare check to report.
set reach [expr {round($spare_reach * $dbu)}]
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
  lassign [$inst getLocation] x y
  # Global placement may still leave a flop over a macro, outside every region. Legalization moves
  # it to the nearest rows, so it counts at the nearest point of a region.
  if {[spare_region_of $spare_regions $x $y] eq ""} {
    lassign [spare_nearest_in_regions $spare_regions $x $y] x y
  }
  set kept 0
  foreach keepout $spare_keepouts {
    lassign $keepout kx_low ky_low kx_high ky_high
    if {$x >= $kx_low && $x <= $kx_high && $y >= $ky_low && $y <= $ky_high} { set kept 1 }
  }
  if {!$kept} { lappend flops [list $x $y] }
}
set fills 0
set unreachable 0
while {1} {
  set farthest ""
  set distance -1
  foreach flop $flops {
    lassign $flop x y
    set nearest ""
    foreach centre $centres {
      set d [expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}]
      if {$nearest eq "" || $d < $nearest} { set nearest $d }
    }
    if {$nearest > $distance} {
      set distance $nearest
      set farthest $flop
    }
  }
  if {$distance <= $reach} break
  lassign $farthest x y
  set region_name [spare_region_of $spare_regions $x $y]
  set name "${region_name}_fill[incr fills]"
  lassign [spare_cluster $name [dict get $spare_regions $region_name] $spare_keepouts $x $y] centre_x centre_y cells
  lappend centres [list $centre_x $centre_y]
  incr spare_count $cells
  set reached [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
  utl::info FLW 965 [format "Spare cluster %s at (%.2f, %.2f) um for a flop %.1f um from the others." $name \
    [expr {double($centre_x) / $dbu}] [expr {double($centre_y) / $dbu}] [expr {double($distance) / $dbu}]]
  if {$reached > $reach} {
    incr unreachable
    set flops [lsearch -all -inline -exact -not $flops $farthest]
  }
}
global_connect
utl::info FLW 963 "Spare cells: $spare_count in [llength $centres] clusters, $fills of them added for a reach of $spare_reach um, $unreachable flops out of reach."
