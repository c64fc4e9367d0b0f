set block [ord::get_db_block]

# TILE INSERTION DELAY
# The tile's registers sit behind its own tree. Its delay is taken midway between the min and max clock tree
# paths of the tile's slow view, at the slew on the tile pins.
proc clock_view_insertion {file slew} {
  set stream [open $file]
  set text [read $stream]
  close $stream
  if {![regexp {lu_table_template\s*\(\s*template_2\s*\)\s*\{[^\}]*index_1\s*\(\s*"([^"]+)"} $text -> index]} {
    utl::error FLW 970 "No slew index for the clock tree paths in $file."
  }
  set index [split [string map {" " ""} $index] ,]
  set delays {}
  foreach type {min_clock_tree_path max_clock_tree_path} {
    if {![regexp "timing_type\\s*:\\s*$type;\\s*cell_rise\\s*\\(template_2\\)\\s*.\\s*values\\(\"(\[^\"\]+)\"" \
      $text -> values]} { utl::error FLW 971 "No $type in $file." }
    set values [split [string map {" " ""} $values] ,]
    set delay [lindex $values end]
    for {set i 1} {$i < [llength $index]} {incr i} {
      set x0 [lindex $index [expr {$i - 1}]]
      set x1 [lindex $index $i]
      if {$slew <= $x1} {
        set y0 [lindex $values [expr {$i - 1}]]
        set y1 [lindex $values $i]
        set delay [expr {$y0 + ($y1 - $y0) * (max($slew, $x0) - $x0) / ($x1 - $x0)}]
        break
      }
    }
    lappend delays $delay
  }
  return [expr {([lindex $delays 0] + [lindex $delays 1]) / 2.0}]
}

set tile_lib ""
foreach file $::env(SLOW_LIB_FILES) {
  if {[string match *pdm_tile_slow.lib $file]} { set tile_lib $file }
}
if {$tile_lib eq ""} { utl::error FLW 972 "No slow view of the tile among the libraries." }

# GROUPS
# The tiles' registers, the free-running registers of the centre and those behind each clock gate. Each
# group has a pin in front of which delay buffers can go.
proc clock_loads {net} {
  set pins {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {[string match BUF* [$master getName]]} {
        lappend queue [[[$iterm getInst] findITerm Y] getNet]
      } elseif {![string match ICG* [$master getName]] && ![$master isBlock]} {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return $pins
}
set groups [dict create centre [list [[$block findInst clock_centre] findITerm A] [clock_loads [$block findNet clock_centre]]]]
foreach iterm [[[[$block findInst $::clock_root] findITerm Y] getNet] getITerms] {
  if {![$iterm isInputSignal] || ![string match ICG* [[[$iterm getInst] getMaster] getName]]} continue
  set gate [$iterm getInst]
  set net [[$gate findITerm GCLK] getNet]
  if {$net eq "NULL"} continue
  set pins [clock_loads $net]
  if {[llength $pins]} { dict set groups [$gate getName] [list $iterm $pins] }
}
dict for {name group} $groups {
  utl::info FLW 976 "Clock balance group $name: [llength [lindex $group 1]] registers."
}

# Mean late arrival at the slow corner, the tiles' own tree added to their pins
proc clock_mean {values} {
  set sum 0.0
  foreach value $values { set sum [expr {$sum + $value}] }
  return [expr {$sum / [llength $values]}]
}
proc clock_arrivals {groups tile_lib} {
  estimate_parasitics -placement
  set arrivals [dict create]
  set tiles {}
  set slews {}
  foreach pin [get_pins u_tile*/clk] {
    lappend tiles [get_property $pin arrival_max_rise]
    lappend slews [get_property $pin slew_max]
  }
  set insertion [clock_view_insertion $tile_lib [clock_mean $slews]]
  dict set arrivals tiles [expr {[clock_mean $tiles] + $insertion}]
  dict for {name group} $groups {
    if {$name eq "tiles"} continue
    set values {}
    foreach pin [lindex $group 1] {
      set value [get_property [get_pins $pin] arrival_max_rise]
      if {[string is double -strict $value] && $value < 1e6} { lappend values $value }
    }
    if {![llength $values]} { utl::error FLW 975 "No clock arrival at the registers of $name." }
    dict set arrivals $name [clock_mean $values]
  }
  return $arrivals
}

# DELAY BUFFERS
# Every group is brought up to the latest one, a few buffers at a time. The tile and centre taps stand at
# the root in the margin, and a gate's buffers next to the gate, where the repair's legalizing places them.
set master [[ord::get_db] findMaster $::env(TOP_CLOCK_DELAY_BUF)]
set root [[$block findInst $::clock_root] getLocation]
set ::clock_rows {}
set ::clock_taken [dict create]
clock_index_rows $block $::clock_margin_top
dict set groups tiles [list [[$block findInst clock_tiles] findITerm A] {}]
# The aim is the latest group as the builder left it, and stays so. A buffer's delay is first taken as
# TOP_CLOCK_DELAY_STEP and then as each group's own buffers measured in the round before. Counts are rounded
# down from three quarters of a buffer, because a group that ends past the aim sets the skew.
set steps [dict create]
set added 0
set arrivals [clock_arrivals $groups $tile_lib]
set target [tcl::mathfunc::max {*}[dict values $arrivals]]
set counts [dict create]
for {set round 0} {$round < 4} {incr round} {
  set lines {}
  dict for {name value} $arrivals { lappend lines [format "%s %.1f" $name $value] }
  utl::info FLW 973 "Clock balance, round $round: [join $lines {, }] ps."
  set changed 0
  set before $arrivals
  set counts [dict create]
  dict for {name group} $groups {
    if {![dict exists $steps $name]} { dict set steps $name $::env(TOP_CLOCK_DELAY_STEP) }
    set count [expr {int(floor(($target - [dict get $arrivals $name]) / [dict get $steps $name] + 0.25))}]
    if {$count <= 0} continue
    dict set counts $name $count
    set iterm [lindex $group 0]
    set inst [$iterm getInst]
    set net [$iterm getNet]
    set source $net
    set held [$net isDoNotTouch]
    $inst setDoNotTouch 0
    $net setDoNotTouch 0
    $iterm disconnect
    set created {}
    for {set index 0} {$index < $count} {incr index} {
      set buffer "clock_delay_$added"
      if {$name in {tiles centre}} {
        set net [clock_buffer $block $master $buffer $net [lindex $root 0] [lindex $root 1]]
        if {$name eq "tiles"} { assign_ndr -ndr clock_trunk -net $buffer }
      } else {
        set cell [odb::dbInst_create $block $master $buffer]
        set output [odb::dbNet_create $block $buffer]
        $output setSigType CLOCK
        [$cell findITerm A] connect $net
        [$cell findITerm Y] connect $output
        $cell setLocation {*}[$inst getLocation]
        $cell setPlacementStatus PLACED
        set net $output
      }
      lappend created $buffer
      incr added
    }
    $iterm connect $net
    $source setDoNotTouch $held

    # The taps at the root and their delay buffers stay out of the repair.
    if {$name in {tiles centre}} {
      $inst setDoNotTouch 1
      foreach buffer $created {
        [$block findInst $buffer] setDoNotTouch 1
        [$block findNet $buffer] setDoNotTouch 1
      }
    }
    set changed 1
  }
  if {!$changed} break
  set arrivals [clock_arrivals $groups $tile_lib]
  dict for {name count} $counts {
    set delay [expr {([dict get $arrivals $name] - [dict get $before $name]) / $count}]
    if {$delay > 5.0} { dict set steps $name $delay }
  }
}
set arrivals [clock_arrivals $groups $tile_lib]
set values [dict values $arrivals]
utl::info FLW 974 [format "Clock balance: %d delay buffers, groups %.1f to %.1f ps." $added \
  [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
