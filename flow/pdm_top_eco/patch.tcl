source [file dirname [info script]]/fillers.tcl
read_db $::env(ECO_START)
set block [ord::get_db_block]
set db [ord::get_db]
set reports $::env(ECO_REPORTS)
set_thread_count $::env(ECO_THREADS)

# START CELLS
set start [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isFiller]} { dict set start [$inst getName] 1 }
}
set places [eco_places $start]
set handle [open $reports/start_cells.txt w]
puts $handle [join [dict keys $start] \n]
close $handle

global_route -start_incremental

# PATCH
set registers {}
set endpoints {}
set cells {}
set leaves [dict create]
set handle [open $::env(ECO_PATCH)]
foreach line [split [read -nonewline $handle] \n] {
  set words [regexp -all -inline {\S+} $line]
  switch [lindex $words 0] {
    register { lappend registers [lrange $words 1 end] }
    endpoint { lappend endpoints [lrange $words 1 end] }
    cell { lappend cells [lrange $words 1 end] }
    leaf { dict set leaves [lindex $words 1] [lrange $words 2 end] }
    default { error "unknown patch line: $line" }
  }
}
close $handle

set touched [dict create]
set added {}
set nets [dict create]
proc eco_net {name} {
  global nets block
  if {![dict exists $nets $name]} { dict set nets $name [odb::dbNet_create $block $name] }
  return [dict get $nets $name]
}
proc eco_connect {inst pin net} {
  global touched
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { error "[$inst getName] has no pin $pin" }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $iterm disconnect
    dict set touched [$old getName] $old
  }
  $iterm connect $net
  dict set touched [$net getName] $net
  return $old
}

# New registers are scan flops, as the swap after the floorplan makes them. Their scan input, scan
# enable and clock are joined once they are placed.
foreach entry $registers {
  lassign $entry name master clock data
  set flop [odb::dbInst_create $block [$db findMaster $master] [string map {[ \\[ ] \\]} $name]]
  if {$flop eq "NULL"} { error "cannot create $name ($master)" }
  eco_connect $flop D [eco_net $data]
  lappend added $flop
}

# Gates of the new cones
foreach entry $cells {
  set pins [lassign $entry name master]
  set gate [odb::dbInst_create $block [$db findMaster $master] $name]
  if {$gate eq "NULL"} { error "cannot create $name ($master)" }
  foreach {pin net} $pins {
    if {[dict exists $leaves $net]} continue
    eco_connect $gate $pin [eco_net $net]
  }
  lappend added $gate
}

# LEAVES
# A register leaf is its flop's QN, as in the synthesized netlists (both keep the polarity of the RTL).
# A port leaf is the net behind its input buffer, and a macro leaf the net on its pin.
set ties 0
proc eco_leaf_net {kind args} {
  global block db ties added
  switch $kind {
    register {
      set flop [$block findInst [lindex $args 0]]
      if {$flop eq "NULL"} { error "no register [lindex $args 0]" }
      if {![string match SDF* [[$flop getMaster] getName]]} { error "[lindex $args 0] is no scan flop" }
      set iterm [$flop findITerm QN]
      if {[$iterm getNet] eq "NULL"} { $iterm connect [odb::dbNet_create $block "eco_q_[$flop getId]"] }
      return [$iterm getNet]
    }
    port {
      set net [[$block findBTerm [lindex $args 0]] getNet]
      set loads [$net getITerms]
      if {[llength $loads] == 1 && [regexp {^(BUF|HB)} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        return [[[[lindex $loads 0] getInst] findITerm Y] getNet]
      }
      return $net
    }
    pin {
      lassign $args name pin
      set net [[[$block findInst $name] findITerm $pin] getNet]
      if {$net eq "NULL"} { error "$name/$pin has no net" }
      return $net
    }
    const {
      set master [expr {[lindex $args 0] ? "TIEHIx1_ASAP7_75t_R" : "TIELOx1_ASAP7_75t_R"}]
      incr ties
      set tie [odb::dbInst_create $block [$db findMaster $master] "eco_tie_$ties"]
      set net [odb::dbNet_create $block "eco_tie_${ties}_net"]
      [$tie findITerm [expr {[lindex $args 0] ? "H" : "L"}]] connect $net
      lappend added $tie
      return $net
    }
  }
  error "unknown leaf $kind"
}
foreach entry $cells {
  set pins [lassign $entry name master]
  set gate [$block findInst $name]
  foreach {pin net} $pins {
    if {[dict exists $leaves $net]} { eco_connect $gate $pin [eco_leaf_net {*}[dict get $leaves $net]] }
  }
}
foreach entry $registers {
  lassign $entry name master clock data
  if {[dict exists $leaves $data]} { eco_connect [$block findInst $name] D [eco_leaf_net {*}[dict get $leaves $data]] }
}

# ENDPOINTS
# A changed register takes its new data input, and a changed output the input of its port buffer.
set old_nets {}
foreach entry $endpoints {
  set net [lindex $entry end]
  set net [expr {[dict exists $leaves $net] ? [eco_leaf_net {*}[dict get $leaves $net]] : [eco_net $net]}]
  switch [lindex $entry 0] {
    register {
      set flop [$block findInst [lindex $entry 1]]
      if {$flop eq "NULL"} { error "no register [lindex $entry 1]" }
      set old [eco_connect $flop D $net]
    }
    port {
      set driver {}
      foreach iterm [[[$block findBTerm [lindex $entry 1]] getNet] getITerms] {
        if {[$iterm isOutputSignal]} { lappend driver [$iterm getInst] }
      }
      if {[llength $driver] != 1 || ![regexp {^(BUF|HB)} [[[lindex $driver 0] getMaster] getName]]} {
        error "output [lindex $entry 1] has no port buffer"
      }
      set old [eco_connect [lindex $driver 0] A $net]
    }
    pin {
      set old [eco_connect [$block findInst [lindex $entry 1]] [lindex $entry 2] $net]
    }
  }
  if {$old ne "NULL"} { lappend old_nets $old }
  puts "endpoint [lrange $entry 0 end-1]: [expr {$old eq "NULL" ? "unconnected" : [$old getName]}] -> [$net getName]"
}

# DEAD LOGIC
# Gates whose outputs drive nothing after the rewiring are removed, back along their inputs.
set removed {}
set pending [lmap net $old_nets {$net getName}]
while {[llength $pending]} {
  set net [$block findNet [lindex $pending end]]
  set pending [lrange $pending 0 end-1]
  if {$net eq "NULL" || [llength [$net getBTerms]]} continue
  set drivers {}
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { lappend drivers $iterm } else { incr loads }
  }
  if {$loads} continue
  foreach iterm $drivers {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW} || [regexp {^(SDF|DFF|ICG|DHL|DLL)} [$master getName]]} continue
    set used 0
    foreach other [$inst getITerms] {
      if {[$other isOutputSignal] && [$other getNet] ne "NULL" && [$other getNet] ne $net} { set used 1 }
    }
    if {$used} continue
    set inputs {}
    foreach other [$inst getITerms] {
      if {[$other isInputSignal] && [$other getNet] ne "NULL"} { lappend inputs [$other getNet] }
    }
    lassign [$inst getLocation] x y
    lappend removed [list [$inst getName] [$master getName] $x $y]
    odb::dbInst_destroy $inst
    foreach input $inputs {
      dict set touched [$input getName] $input
      lappend pending [$input getName]
    }
  }
  if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
    dict unset touched [$net getName]
    odb::dbNet_destroy $net
  }
}
puts "dead cells removed: [llength $removed]"

# PLACES
# Each new cell starts at the mean place of the pins on its nets, where a leaf counts at its driver and an
# endpoint at its cell. A few rounds of averaging draw the cones' inner gates between them.
proc eco_anchor {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set new [dict create]
foreach inst $added { dict set new [$inst getName] $inst }
set anchors [dict create]
set members [dict create]
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    set name [$net getName]
    dict lappend members $name [$inst getName]
    if {[dict exists $anchors $name]} continue
    set points {}
    foreach other [$net getITerms] {
      if {[dict exists $new [[$other getInst] getName]]} continue
      if {[$other isOutputSignal] || [string match eco_n* $name]} { lappend points [eco_anchor $other] }
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend points [list [$box xMin] [$box yMin]]
    }
    dict set anchors $name $points
  }
}
set position [dict create]
dict for {name inst} $new {
  set points {}
  foreach net [dict keys $members] {
    if {$name in [dict get $members $net]} { lappend points {*}[dict get $anchors $net] }
  }
  dict set position $name $points
}
set all_points {}
dict for {name points} $position { lappend all_points {*}$points }
proc eco_mean {points} {
  set x 0
  set y 0
  foreach point $points { set x [expr {$x + [lindex $point 0]}]; set y [expr {$y + [lindex $point 1]}] }
  return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}
set centre [eco_mean $all_points]
set nets_of [dict create]
dict for {net names} $members { foreach name $names { dict lappend nets_of $name $net } }
dict for {name points} $position {
  dict set position $name [expr {[llength $points] ? [eco_mean $points] : $centre}]
}
for {set round 0} {$round < 30} {incr round} {
  set next [dict create]
  dict for {name inst} $new {
    set points {}
    foreach net [dict get $nets_of $name] {
      lappend points {*}[dict get $anchors $net]
      foreach other [dict get $members $net] {
        if {$other ne $name} { lappend points [dict get $position $other] }
      }
    }
    dict set next $name [expr {[llength $points] ? [eco_mean $points] : [dict get $position $name]}]
  }
  set position $next
}

# LEGALIZATION
# New cells go to the nearest free sites with every start cell locked, and the fillers are put back
# wherever no new cell stands.
set fillers [eco_lift_fillers]
set rows [dict create]
foreach row [$block getRows] { dict set rows [lindex [$row getOrigin] 1] [$row getOrient] }
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set core [$block getCoreArea]
dict for {name inst} $new {
  lassign [dict get $position $name] x y
  set y [expr {[$core yMin] + round(($y - [$core yMin]) / double($row_height)) * $row_height}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - $row_height)}]
  $inst setLocation [expr {int($x)}] $y
  if {[dict exists $rows $y]} { $inst setOrient [dict get $rows $y] }
  $inst setPlacementStatus PLACED
}
set locked [eco_lock $start]
detailed_placement
eco_unlock $locked
set moved [eco_moved $places]
if {[llength $moved]} { error "start cells moved in legalization: [lrange $moved 0 9]" }

# SCAN CHAINS
# The top's own chains are traced from their scan inputs through buffers and inverters. Each new flop
# goes into the chain of its own clock right ahead of the nearest flop there, and takes that flop's scan
# enable net.
proc eco_scan_next {net} {
  set found {}
  set seen [dict create]
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDF* $master]} {
        if {$pin eq "SI"} { lappend found $iterm }
      } elseif {[string match scan_out_gate_* [$inst getName]]} {
        lappend found $iterm
      } elseif {[regexp {^(BUF|HB|INV)} $master]} {
        set out [[$inst findITerm Y] getNet]
        if {$out ne "NULL"} { lappend pending $out }
      }
    }
  }
  return $found
}

set chains [dict create]
set handle [open $::env(ECO_STITCH_LOG)]
foreach {- chain length port} [regexp -all -inline {Scan chain (\d+): (\d+) flops on (\w+)} [read $handle]] {
  dict set chains $chain [list $length $port]
}
close $handle
set chain_of [dict create]
dict for {chain entry} $chains {
  lassign $entry length port
  set step [eco_scan_next [[$block findBTerm "scan_in\[$chain\]"] getNet]]
  set count 0
  while 1 {
    if {[llength $step] != 1} { error "chain $chain branches or stops after $count flops" }
    set inst [[lindex $step 0] getInst]
    if {[string match scan_out_gate_* [$inst getName]]} break
    dict set chain_of [$inst getName] $chain
    incr count
    set step [eco_scan_next [[$inst findITerm QN] getNet]]
  }
  if {$count != $length} { error "chain $chain holds $count flops, the stitch log says $length" }
}

# CLOCK LEAVES
# A leaf net of a clock is one that its tree's buffers drive from the port, with no clock gate on the way,
# and that clocks flops.
proc eco_clock_port {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver ""
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
    if {$driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} { return "" }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}
set leaves_of [dict create]
set seen [dict create]
dict for {name chain} $chain_of {
  set net [[[$block findInst $name] findITerm CLK] getNet]
  if {[dict exists $seen [$net getName]]} continue
  dict set seen [$net getName] 1
  set port [eco_clock_port $net]
  if {$port eq ""} continue
  foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
  dict lappend leaves_of $port [list $net {*}[eco_anchor [$driver findITerm A]]]
}

proc eco_distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}
set stitched [dict create]
foreach entry $registers {
  lassign $entry name master clock
  set flop [$block findInst $name]
  set here [eco_anchor [$flop findITerm D]]

  set best ""
  dict for {other chain} $chain_of {
    if {[lindex [dict get $chains $chain] 1] ne $clock} continue
    set distance [eco_distance $here [eco_anchor [[$block findInst $other] findITerm D]]]
    if {$best eq "" || $distance < $best_distance} { set best $other; set best_distance $distance }
  }
  if {$best eq ""} { error "no chain on $clock for $name" }
  set next [$block findInst $best]
  set chain [dict get $chain_of $best]
  set next_name $best
  eco_connect $flop SI [[$next findITerm SI] getNet]
  set output [[$flop findITerm QN] getNet]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block "eco_q_[$flop getId]"]
    [$flop findITerm QN] connect $output
  }
  eco_connect $next SI $output
  eco_connect $flop SE [[$next findITerm SE] getNet]
  dict set chain_of [$flop getName] $chain
  dict incr stitched $chain

  set best ""
  foreach leaf [dict get $leaves_of $clock] {
    set distance [eco_distance $here [lrange $leaf 1 2]]
    if {$best eq "" || $distance < $best_distance} { set best [lindex $leaf 0]; set best_distance $distance }
  }
  eco_connect $flop CLK $best
  puts [format "%s: chain %d ahead of %s, clock %s at %.1f um" $name $chain $next_name [$best getName] \
    [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}
dict for {chain entry} $chains {
  lassign $entry length port
  set extra [expr {[dict exists $stitched $chain] ? [dict get $stitched $chain] : 0}]
  puts "Scan chain $chain: [expr {$length + $extra}] flops on $port, $extra of them new."
}

# FILL AND SUPPLIES
set removed_fillers [eco_restore_fillers $fillers $start eco_fill_ $::env(ECO_FILL_CELLS)]
global_connect

# WIRES
# Every net whose pins changed loses its wires, and is routed again from its global route.
set rerouted 0
dict for {name net} $touched {
  if {[$block findNet $name] eq "NULL"} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire; incr rerouted }
}
global_route -end_incremental
check_placement

# LISTS
set handle [open $reports/added.txt w]
foreach inst $added { puts $handle "[$inst getName] [[$inst getMaster] getName]" }
close $handle
set handle [open $reports/removed.txt w]
foreach entry $removed { puts $handle [join $entry] }
close $handle
set handle [open $reports/fillers_removed.txt w]
puts $handle [join $removed_fillers \n]
close $handle
set handle [open $reports/touched_nets.txt w]
puts $handle [join [lsort [dict keys $touched]] \n]
close $handle
puts "patch: [llength $added] cells added, [llength $removed] removed, [llength $removed_fillers] fillers removed,\
  [dict size $touched] nets with changed pins, $rerouted of them lost their wires"
write_db $::env(ECO_ODB)
