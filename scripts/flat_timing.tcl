set_thread_count $::env(FLAT_THREADS)
set design $::env(FLAT_DESIGN)
set corner $::env(FLAT_CORNER)
set reports $::env(FLAT_REPORTS)
file mkdir $reports
set summary [open $reports/summary.txt w]

# VERDICT
set failures {}
proc note {text} {
  puts $text
  puts $::summary $text
}
proc refuse {reason} {
  lappend ::failures $reason
  note "FAIL $reason"
}
proc verdict {} {
  if {[llength $::failures]} {
    note "flat-timing $::corner: FAIL"
    close $::summary
    exit 1
  }
  note "flat-timing $::corner: PASS"
  close $::summary
  exit 0
}

# INPUTS
# A missing library, netlist or SDC stops the check before timing. A missing SPEF does not, so that an
# incomplete set still shows how it links and times, but the verdict stays FAIL.
set fatal 0
foreach {role files} [list liberty $::env(FLAT_LIBERTY) netlist $::env(FLAT_NETLISTS)] {
  if {![llength $files]} {
    refuse "input: no $role given"
    incr fatal
  }
  foreach file $files {
    if {![file readable $file]} {
      refuse "input: missing $role $file"
      incr fatal
    }
  }
}
set sdcs [string map {= " "} $::env(FLAT_SDCS)]
if {![llength $sdcs]} {
  refuse "input: no SDC given"
  incr fatal
}
foreach {mode file} $sdcs {
  if {![file readable $file]} {
    refuse "input: missing SDC of mode $mode $file"
    incr fatal
  }
}

set top_spef $::env(FLAT_SPEF)
if {$top_spef eq ""} {
  refuse "parasitics: no SPEF given for $design, so the run is incomplete"
} elseif {![file readable $top_spef]} {
  refuse "parasitics: missing SPEF for $design $top_spef, so the run is incomplete"
  set top_spef ""
}
set given [string map {= " "} $::env(FLAT_TILE_SPEFS)]
set tile_spefs {}
foreach {instance file} $given {
  if {[file readable $file]} {
    dict set tile_spefs $instance $file
  } else {
    refuse "parasitics: missing SPEF for $instance $file"
  }
}
if {$fatal} verdict

if {[catch {
  foreach file $::env(FLAT_LIBERTY) { read_liberty $file }
  foreach file $::env(FLAT_NETLISTS) { read_verilog $file }

  # Where a path starts and ends
  set copies {}
  proc holder {pin} {
    set head [lindex [split $pin /] 0]
    expr {$head in $::copies ? $head : ""}
  }
  proc path_class {start end} {
    set from [holder $start]
    set to [holder $end]
    if {$from eq "" && $to eq ""} { return "top only" }
    if {$from eq ""} { return "top to tile" }
    if {$to eq ""} { return "tile to top" }
    if {$from eq $to} { return "inside a tile" }
    return "tile to tile"
  }
  proc port_class {start end} {
    expr {[string first / $start] < 0 || [string first / $end] < 0 ? "from or to ports" : "between registers"}
  }

  # The fanout and fanin walks stop where a net leaves a tile, except when they start at the tile's own pin.
  # Each walk therefore starts again from every tile pin that it meets, on the top's side of a net or, from
  # inside, on the net named after the port.
  proc walk {direction seeds} {
    set found {}
    set crossed {}
    set frontier $seeds
    while {[llength $frontier]} {
      if {$direction eq "forward"} {
        set pins [get_fanout -from $frontier]
      } else {
        set pins [get_fanin -to $frontier]
      }
      set frontier {}
      foreach pin $pins {
        set name [get_full_name $pin]
        if {[dict exists $found $name]} continue
        dict set found $name $pin
        foreach net [get_nets -quiet -of_objects $pin] {
          foreach edge [concat [get_pins -quiet -of_objects $net] [get_pins -quiet [get_full_name $net]]] {
            set label [get_full_name $edge]
            if {[dict exists $crossed $label] || ![get_property $edge is_hierarchical]} continue
            dict set crossed $label 1
            lappend frontier $edge
          }
        }
      }
    }
    return $found
  }

  set first 1
  foreach {mode sdc} $sdcs {
    # LINK
    # Linking again clears the constraints and the parasitics of the mode before.
    if {![link_design -no_black_boxes $design]} {
      refuse "link: $design does not link from the netlists and libraries given"
      verdict
    }

    # Tile copies and their SPEFs
    if {$first} {
      set tile_cell $::env(FLAT_TILE_CELL)
      if {$tile_cell ne ""} {
        foreach cell [get_cells -quiet -filter "ref_name == $tile_cell" *] { lappend copies [get_full_name $cell] }
        if {![llength $copies]} { refuse "netlist: $design holds no instance of $tile_cell" }
      }
      foreach copy $copies {
        if {![llength [get_cells -quiet $copy/*]]} {
          refuse "netlist: $copy is linked as a library cell, not from its netlist"
        }
        if {[lsearch -exact $given $copy] < 0} { refuse "parasitics: no SPEF given for $copy" }
      }
      foreach {instance file} $given {
        if {$instance ni $copies} {
          refuse "parasitics: $instance is no instance of $tile_cell"
          dict unset tile_spefs $instance
        }
      }
      note [format "%s %s: %d cells, %d registers, %d tile copies" $design $corner \
        [llength [get_cells -hierarchical -quiet *]] [llength [all_registers -cells]] [llength $copies]]
    }

    # PARASITICS
    if {$top_spef ne ""} { read_spef $top_spef }
    dict for {instance file} $tile_spefs { read_spef -path $instance $file }

    # CONSTRAINTS
    # The port budgets count from the mean clock arrival, which the SDC measures only on a built tree.
    set ::clock_tree_built 1
    read_sdc $sdc
    set_propagated_clock [all_clocks]
    write_sdc $reports/$mode.sdc

    # ANNOTATION
    # Only drivers with loads count, since a driver without any has no wire.
    if {$first} {
      report_parasitic_annotation -report_unannotated > $reports/annotation.txt
      set drivers {none {} partial {}}
      set section ""
      set counts {}
      set stream [open $reports/annotation.txt]
      foreach line [split [read $stream] \n] {
        if {[regexp {^Found (\d+) unannotated} $line -> count]} {
          set section none
          dict set counts none $count
        } elseif {[regexp {^Found (\d+) partially} $line -> count]} {
          set section partial
          dict set counts partial $count
        } elseif {$section ne "" && [string trim $line] ne ""} {
          dict lappend drivers $section [string map {\\ {}} [string trim $line]]
        }
      }
      close $stream
      foreach section {none partial} {
        if {![dict exists $counts $section] || [dict get $counts $section] != [llength [dict get $drivers $section]]} {
          error "report_parasitic_annotation gave a report that could not be read"
        }
      }
      set loaded {}
      set unloaded 0
      # A step of the fanout may also cross a cell arc of the driver, as from CON to SN of a full adder.
      foreach name [dict get $drivers none] {
        set pin [get_pins -quiet $name]
        if {$pin eq ""} { set pin [get_ports -quiet $name] }
        set loads 0
        if {$pin ne ""} {
          set own [string range $name 0 [string last / $name]]
          foreach next [get_fanout -from $pin -pin_levels 1] {
            set other [get_full_name $next]
            if {$other ne $name && ($own eq "" || [string first $own $other] != 0)} { incr loads }
          }
        }
        if {$pin ne "" && !$loads} {
          incr unloaded
        } else {
          lappend loaded $name
        }
      }
      set missing [expr {[llength $loaded] + [llength [dict get $drivers partial]]}]
      set stream [open $reports/unannotated.txt w]
      foreach name $loaded { puts $stream "none $name" }
      foreach name [dict get $drivers partial] { puts $stream "partial $name" }
      close $stream
      note [format "parasitics: %d drivers with loads have none, %d have them in part, %d without loads have none (limit %d)" \
        [llength $loaded] [llength [dict get $drivers partial]] $unloaded $::env(FLAT_UNANNOTATED_LIMIT)]
      if {$missing > $::env(FLAT_UNANNOTATED_LIMIT)} {
        refuse "parasitics: $missing drivers with loads lack them in whole or in part, over the limit"
      }
    }

    # ENDS
    # Every end counts once, with its worst path. Paths from or to the ports are also counted apart, because
    # their delays count from a reference pin.
    foreach {side check} {max setup min hold} {
      set worst {}
      foreach end [find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1] {
        set slack [get_property $end slack]
        set pin [get_full_name [get_property $end endpoint]]
        if {![dict exists $worst $pin] || $slack < [lindex [dict get $worst $pin] 0]} {
          dict set worst $pin [list $slack [get_property $end startpoint] [get_property $end endpoint]]
        }
      }

      # Totals by class
      set classes {}
      foreach class {all "inside a tile" "top to tile" "tile to top" "top only" "tile to tile" "from or to ports" \
        "between registers"} {
        dict set classes $class {ends 0 failing 0 tns 0.0 worst {}}
      }
      dict for {pin found} $worst {
        lassign $found slack start end
        set from [get_full_name $start]
        foreach class [list all [path_class $from $pin] [port_class $from $pin]] {
          set entry [dict get $classes $class]
          dict incr entry ends
          if {$slack < 0} {
            dict incr entry failing
            dict set entry tns [expr {[dict get $entry tns] + $slack}]
          }
          if {[dict get $entry worst] eq "" || $slack < [lindex [dict get $entry worst] 0]} {
            dict set entry worst [list $slack $start $end]
          }
          dict set classes $class $entry
        }
      }

      # Table and worst paths
      note [format "%s %s %s" $corner $mode $check]
      note [format "  %-17s %7s %8s %11s %9s  %s" class ends failing tns_ps worst_ps path]
      set paths $reports/${mode}_$check.rpt
      close [open $paths w]
      dict for {class entry} $classes {
        if {[dict get $entry worst] eq ""} {
          note [format "  %-17s %7d" $class 0]
          continue
        }
        lassign [dict get $entry worst] slack start end
        note [format "  %-17s %7d %8d %11.1f %9.1f  %s -> %s" $class [dict get $entry ends] [dict get $entry failing] \
          [dict get $entry tns] $slack [get_full_name $start] [get_full_name $end]]
        set stream [open $paths a]
        puts $stream "WORST PATH, [string toupper $class]\n"
        close $stream
        report_checks -path_delay $side -from $start -to $end -format full_clock_expanded -fields {slew cap fanout} \
          -digits 1 >> $paths
      }
      set entry [dict get $classes all]
      if {[dict get $entry failing]} {
        refuse [format "%s %s: %d ends fail, worst %.1f ps, total %.1f ps" $check $mode [dict get $entry failing] \
          [lindex [dict get $entry worst] 0] [dict get $entry tns]]
      }
    }

    # REFERENCE PINS
    # The port delays count from these clock pins. The timer takes no reconvergence credit between a port
    # and its reference pin, so port paths read up to the gap between late and early arrival here worse
    # than in a timer that does.
    set references {}
    set stream [open $reports/$mode.sdc]
    foreach line [split [read $stream] \n] {
      if {[regexp {\-clock \[get_clocks \{([^\}]+)\}\].*-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> clock name]} {
        dict set references $clock $name 1
      }
    }
    close $stream
    dict for {clock names} $references {
      foreach name [dict keys $names] {
        set pin [get_pins $name]
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        if {[string is double -strict $early] && [string is double -strict $late]} {
          note [format "  reference of %s: %s, early %.1f ps, late %.1f ps" $clock $name $early $late]
        } else {
          note "  reference of $clock: $name, not reached by the clock"
        }
      }
    }

    # PORT REGISTERS
    if {$first} {
      # Inputs other than clocks
      set sources {}
      foreach clock [all_clocks] {
        foreach pin [get_property $clock sources] { lappend sources [get_full_name $pin] }
      }
      set inputs {}
      foreach port [all_inputs] {
        if {[get_full_name $port] ni $sources} { lappend inputs $port }
      }
      set clock_pins {}
      foreach pin [all_registers -clock_pins] {
        set name [get_full_name $pin]
        dict set clock_pins [string range $name 0 [string last / $name]-1] $pin
      }
      # Data inputs reached from an input port, by the kit's pin name D, which leaves out scan inputs
      set sides {}
      dict for {name pin} [walk forward $inputs] {
        set register [string range $name 0 [string last / $name]-1]
        if {[string range $name end-1 end] eq "/D" && [dict exists $clock_pins $register]} {
          dict set sides $register in 1
        }
      }
      # Clock pins reached back from an output port
      dict for {name pin} [walk backward [all_outputs]] {
        set register [string range $name 0 [string last / $name]-1]
        if {[dict exists $clock_pins $register] && [get_full_name [dict get $clock_pins $register]] eq $name} {
          dict set sides $register out 1
        }
      }

      # Mean of early and late arrival
      set arrivals {}
      dict for {register found} $sides {
        set pin [dict get $clock_pins $register]
        set clocks [get_property $pin clocks]
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        if {![llength $clocks] || ![string is double -strict $early] || ![string is double -strict $late]} continue
        set clock [get_name [lindex $clocks 0]]
        foreach side [concat all [dict keys $found]] { dict lappend arrivals "$clock $side" [expr {($early + $late) / 2}] }
      }
      note [format "%s port registers, clock arrival (%s)" $corner $mode]
      note [format "  %-6s %-4s %6s %8s %8s %9s" clock side count min_ps max_ps spread_ps]
      foreach key [lsort [dict keys $arrivals]] {
        set times [lsort -real [dict get $arrivals $key]]
        note [format "  %-6s %-4s %6d %8.1f %8.1f %9.1f" {*}$key [llength $times] [lindex $times 0] [lindex $times end] \
          [expr {[lindex $times end] - [lindex $times 0]}]]
      }
    }
    set first 0
  }
} message]} {
  refuse "tool: [lindex [split $message \n] 0]"
}
verdict
