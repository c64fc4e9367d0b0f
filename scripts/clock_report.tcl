set corner $::env(CLOCK_CORNER)
set reports $::env(CLOCK_REPORTS)
file mkdir $reports
set summary [open $reports/clock_$corner.txt w]

# VERDICT
set failures {}
proc note {text} {
  puts $text
  puts $::summary $text
}
proc judge {name value limit text} {
  if {$value > $limit} {
    lappend ::failures $name
    note [format "FAIL %s %s: %.1f ps, at most %.1f ps, %s" $name $::corner $value $limit $text]
  } else {
    note [format "PASS %s %s: %.1f ps, at most %.1f ps, %s" $name $::corner $value $limit $text]
  }
}
proc verdict {} {
  if {[llength $::failures]} {
    note "clock-report $::corner: FAIL ([join $::failures {, }])"
    close $::summary
    exit 1
  }
  note "clock-report $::corner: PASS"
  close $::summary
  exit 0
}
proc refuse {reason} {
  lappend ::failures $reason
  note "FAIL $reason"
  verdict
}

# INPUTS
foreach variable {CLOCK_ODB CLOCK_SDC CLOCK_RC CLOCK_TILE_LIB} {
  if {![file readable $::env($variable)]} { refuse "input: $variable $::env($variable) can't be read" }
}
foreach file $::env(CLOCK_LIBERTY) {
  if {![file readable $file]} { refuse "input: Liberty $file can't be read" }
}
set parasitics $::env(CLOCK_PARASITICS)
if {$parasitics ni {placement global_route} && ![file readable $parasitics]} {
  refuse "input: parasitics $parasitics can't be read"
}

if {[catch {
  foreach file $::env(CLOCK_LIBERTY) { read_liberty $file }
  read_db $::env(CLOCK_ODB)
  set ::clock_tree_built 1
  read_sdc $::env(CLOCK_SDC)
  set_propagated_clock [all_clocks]
  source $::env(CLOCK_RC)
  set_wire_rc -clock -layer M5
  switch $parasitics {
    placement { estimate_parasitics -placement }
    global_route { estimate_parasitics -global_routing }
    default { read_spef $parasitics }
  }
  note "database $::env(CLOCK_ODB)"
  note "parasitics $parasitics"
} message]} {
  refuse "input: $message"
}

# CLOCK NETWORK
# Walk from each clock port through buffers, inverters and clock gates. Every other cell is a sink.
proc clock_through {master} {
  return [regexp {^(BUF|HB|INV|ICG|CKINV)} $master]
}
set block [ord::get_db_block]
set tree_cells {}
set tree_nets {}
set sink_pins {}
set queue {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set bterm [$block findBTerm [get_full_name $source]]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { refuse "network: clock port [get_full_name $source] has no net" }
    lappend queue [list [$bterm getNet] [get_property $clock name]]
  }
}
set seen [dict create]
while {[llength $queue]} {
  set queue [lassign $queue entry]
  lassign $entry net clock
  if {[dict exists $seen [$net getName]]} continue
  dict set seen [$net getName] $clock
  lappend tree_nets $net
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set name "[$inst getName]/[[$iterm getMTerm] getName]"
    if {![$master isBlock] && [clock_through [$master getName]]} {
      if {[string match ICG* [$master getName]] && [[$iterm getMTerm] getName] ne "CLK"} continue
      lappend tree_cells [list $inst $clock]
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [list [$output getNet] $clock] }
      }
      lappend sink_pins [list $name $clock tree]
    } elseif {[$master isBlock]} {
      lappend sink_pins [list $name $clock macro]
    } else {
      lappend sink_pins [list $name $clock register]
    }
  }
}
note [format "clock network: %d nets, %d buffers and gates, %d pins" [llength $tree_nets] [llength $tree_cells] \
  [llength $sink_pins]]
if {![llength $tree_cells]} { refuse "network: no buffer on any clock net, the database has no tree" }

# ANNOTATION
# With a SPEF, every net of the clock network must carry parasitics.
if {$parasitics ni {placement global_route}} {
  set annotation [sta::redirect_string_begin; report_parasitic_annotation -report_unannotated; sta::redirect_string_end]
  set unannotated {}
  set counted 0
  foreach line [split $annotation \n] {
    if {[regexp {^Found (\d+) (unannotated|partially)} $line]} { incr counted; continue }
    set pin [string map {\\ {}} [string trim $line]]
    if {$pin ne ""} { lappend unannotated $pin }
  }
  if {$counted < 2} { refuse "parasitics: report_parasitic_annotation gave a report that could not be read" }
  set clock_drivers [dict create]
  foreach net $tree_nets {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        dict set clock_drivers [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] 1
      }
    }
  }
  set missing 0
  foreach pin $unannotated {
    if {[dict exists $clock_drivers $pin]} { incr missing }
  }
  if {$missing} { refuse "parasitics: $missing clock nets have no parasitics in $parasitics" }
}

# ARRIVALS
# Midway between early and late, as in the stage reports.
proc arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {$early eq "" || $late eq "" || $early eq "INF" || $late eq "INF" || $early eq "-INF"} { return "" }
  return [expr {($early + $late) / 2.0}]
}
proc spread {values} {
  set values [lsort -real $values]
  set sum 0.0
  foreach value $values { set sum [expr {$sum + $value}] }
  return [list [lindex $values 0] [expr {$sum / [llength $values]}] [lindex $values end]]
}

# Registers of each clock, and the port registers among them: those that take an input port or feed an
# output port through logic alone. Clock ports are left out, and so are the asynchronous ports and those held
# by case analysis, which CLOCK_ASYNC_PORTS lists.
set data_inputs {}
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {[llength [get_clocks -quiet $name]]} continue
  if {[get_property $port is_clock] eq "1"} continue
  if {$name in $::env(CLOCK_ASYNC_PORTS)} continue
  lappend data_inputs $port
}
set port_instances [dict create]
foreach inst [get_fanout -from $data_inputs -endpoints_only -only_cells] {
  if {[get_full_name $inst] ne ""} { dict set port_instances [get_full_name $inst] 1 }
}
foreach inst [get_fanin -to [all_outputs] -startpoints_only -only_cells] {
  if {[get_full_name $inst] ne ""} { dict set port_instances [get_full_name $inst] 1 }
}

set registers [dict create]
set port_registers [dict create]
foreach clock [all_clocks] {
  set name [get_property $clock name]
  dict set registers $name {}
  dict set port_registers $name {}
  foreach pin [all_registers -clock_pins -clock $clock] {
    set inst [$pin instance]
    if {[[[sta::sta_to_db_inst $inst] getMaster] isBlock]} continue
    set value [arrival $pin]
    if {$value eq ""} continue
    dict lappend registers $name $value
    if {[dict exists $port_instances [get_full_name $inst]]} {
      dict lappend port_registers $name [list [get_full_name $pin] $value]
    }
  }
}

# Insertion delay
note "insertion delay from the clock ports (ps):"
foreach name [dict keys $registers] {
  if {![llength [dict get $registers $name]]} { refuse "arrivals: no register of $name has a clock arrival" }
  lassign [spread [dict get $registers $name]] low mean high
  note [format "  %-22s %5d  min %6.1f  mean %6.1f  max %6.1f" "$name registers" \
    [llength [dict get $registers $name]] $low $mean $high]
  set values {}
  foreach entry [dict get $port_registers $name] { lappend values [lindex $entry 1] }
  if {[llength $values]} {
    lassign [spread $values] low mean high
    note [format "  %-22s %5d  min %6.1f  mean %6.1f  max %6.1f" "$name port registers" [llength $values] $low $mean $high]
  }
}

# Tile clock pins, and the tile's own insertion delay from its view at the pin's slew
set tiles {}
set tile_lines {}
set tile_slews {}
foreach pin [get_pins -quiet u_tile*/clk] {
  set value [arrival $pin]
  if {$value eq ""} { refuse "arrivals: [get_full_name $pin] has no clock arrival" }
  lappend tiles $value
  lappend tile_slews [get_property $pin slew_max]
  lappend tile_lines [format "    %-12s %6.1f" [get_full_name $pin] $value]
}
if {[llength $tiles] != 8} { refuse "arrivals: [llength $tiles] tile clock pins found, 8 expected" }
lassign [spread $tiles] low tile_mean high
note [format "  %-22s %5d  min %6.1f  mean %6.1f  max %6.1f" "tile clock pins" 8 $low $tile_mean $high]
foreach line $tile_lines { note $line }

proc view_insertion {file slew} {
  set stream [open $file]
  set text [read $stream]
  close $stream
  if {![regexp {lu_table_template\s*\(\s*template_2\s*\)\s*\{[^\}]*index_1\s*\(\s*"([^"]+)"} $text -> index]} {
    return ""
  }
  set index [split [string map {" " ""} $index] ,]
  set delays {}
  foreach type {min_clock_tree_path max_clock_tree_path} {
    if {![regexp "timing_type\\s*:\\s*$type;\\s*cell_rise\\s*\\(template_2\\)\\s*.\\s*values\\(\"(\[^\"\]+)\"" \
      $text -> values]} { return "" }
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
lassign [spread $tile_slews] low slew_mean high
set insertion [view_insertion $::env(CLOCK_TILE_LIB) $slew_mean]
if {$insertion eq ""} { refuse "input: no clock tree path in $::env(CLOCK_TILE_LIB)" }
lassign [spread [dict get $registers clk]] low register_mean high
note [format "  tile's own tree (view)        %6.1f" $insertion]
note [format "  tile registers, estimated     %6.1f" [expr {$tile_mean + $insertion}]]
note [format "  centre registers less tiles'  %6.1f" [expr {$register_mean - $tile_mean - $insertion}]]

set srams {}
foreach pin [get_pins -quiet -hierarchical *u_regfile/rclk] {
  set value [arrival $pin]
  if {$value ne ""} { lappend srams $value }
}
if {[llength $srams]} {
  lassign [spread $srams] low mean high
  note [format "  %-22s %5d  min %6.1f  mean %6.1f  max %6.1f" "SRAM clock pins" [llength $srams] $low $mean $high]
}

# SKEW
lassign [spread $tiles] low mean high
judge tile_skew [expr {$high - $low}] $::env(CLOCK_TILE_SKEW_PS) "between the tile clock pins"

# Port registers against the mean arrival of their clock, and within a share of its period
foreach name [dict keys $port_registers] {
  set entries [dict get $port_registers $name]
  if {![llength $entries]} continue
  lassign [spread [dict get $registers $name]] low mean high
  set worst 0.0
  set worst_pin ""
  foreach entry $entries {
    lassign $entry pin value
    if {abs($value - $mean) >= $worst} {
      set worst [expr {abs($value - $mean)}]
      set worst_pin $pin
    }
  }
  set period [get_property [get_clocks $name] period]
  judge port_skew_$name $worst [expr {$period * $::env(CLOCK_PORT_SKEW_PCT) / 100.0}] \
    "port register $worst_pin from the mean of $name"
}

# SLEW
# Every pin of the network, at register clock pins against the tighter bar of the clock's sinks.
set worst [dict create register {0 ""} macro {0 ""} tree {0 ""}]
foreach entry $sink_pins {
  lassign $entry name clock kind
  set pin [get_pins -quiet $name]
  if {![llength $pin]} { refuse "slew: pin $name not found in the timer" }
  set value [get_property $pin slew_max]
  if {$value eq "" || $value eq "INF"} continue
  if {$value > [lindex [dict get $worst $kind] 0]} { dict set worst $kind [list $value $name] }
}
foreach {inst clock} [join $tree_cells] {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set name "[$inst getName]/[[$iterm getMTerm] getName]"
    set value [get_property [get_pins $name] slew_max]
    if {$value > [lindex [dict get $worst tree] 0]} { dict set worst tree [list $value $name] }
  }
}
lassign [dict get $worst register] value name
judge sink_slew $value $::env(CLOCK_SINK_SLEW_PS) "register clock pins, worst $name"
lassign [dict get $worst macro] value name
judge macro_slew $value $::env(CLOCK_TREE_SLEW_PS) "tile and SRAM clock pins, worst $name"
lassign [dict get $worst tree] value name
judge tree_slew $value $::env(CLOCK_TREE_SLEW_PS) "buffers and gates of the tree, worst $name"

# POWER
# The timer's clock group: the cells of the clock network, with the clocks toggling at their period.
set power [sta::redirect_string_begin; report_power -digits 6; sta::redirect_string_end]
set clock_power ""
foreach line [split $power \n] {
  if {[regexp {^\s*Clock\s+([-0-9.eE+]+)\s+([-0-9.eE+]+)\s+([-0-9.eE+]+)\s+([-0-9.eE+]+)} $line -> \
    internal switching leakage total]} {
    set clock_power $total
  }
}
if {$clock_power eq ""} { refuse "power: no Clock row in report_power" }
note [format "clock power: %.3f mW in %d buffers and gates" [expr {$clock_power * 1000.0}] [llength $tree_cells]]

verdict
