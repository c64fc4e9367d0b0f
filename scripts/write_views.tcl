set_thread_count $::env(VIEWS_THREADS)
foreach lib $::env(VIEWS_LIBERTY) { read_liberty $lib }
read_db $::env(VIEWS_ODB)
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]

# PARASITICS
# Sign-off's SPEF as it is, or an extraction with the final stage's settings, so that the SPEF matches the
# one that stage wrote.
if {$::env(VIEWS_PARASITICS) eq "signoff"} {
  read_spef $::env(VIEWS_SPEF)
} else {
  source $::env(VIEWS_RC)
  set_wire_rc -clock -layer M5
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
  extract_parasitics -ext_model_file $::env(VIEWS_RCX)
  write_spef $::env(VIEWS_SPEF)
  read_spef $::env(VIEWS_SPEF)
}

# ANNOTATION
# A SPEF of another layout leaves most drivers bare, and the model would then be timed on pin loads. A
# driver without loads has no wire, and neither does a full adder's CON that feeds only its own SN.
report_parasitic_annotation -report_unannotated > $::env(VIEWS_ANNOTATION)
set stream [open $::env(VIEWS_ANNOTATION)]
set bare {}
set partial {}
set counts {}
set section ""
foreach line [split [read $stream] \n] {
  if {[regexp {^Found (\d+) unannotated} $line -> count]} {
    set section bare
    dict set counts bare $count
  } elseif {[regexp {^Found (\d+) partially} $line -> count]} {
    set section partial
    dict set counts partial $count
  } elseif {$section ne "" && [string trim $line] ne ""} {
    lappend $section [string map {\\ {}} [string trim $line]]
  }
}
close $stream
if {![dict exists $counts bare] || ![dict exists $counts partial]
    || [dict get $counts bare] != [llength $bare] || [dict get $counts partial] != [llength $partial]} {
  error "views: report_parasitic_annotation gave a report that could not be read"
}
set loaded {}
foreach name $bare {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} { set pin [get_ports -quiet $name] }
  set own [string range $name 0 [string last / $name]]
  set loads 0
  if {$pin ne ""} {
    foreach next [get_fanout -from $pin -pin_levels 1] {
      set other [get_full_name $next]
      if {$other ne $name && ($own eq "" || [string first $own $other] != 0)} { incr loads }
    }
  }
  if {$pin eq "" || $loads} { lappend loaded $name }
}
set missing [expr {[llength $loaded] + [llength $partial]}]
puts [format "views: %d drivers with loads lack parasitics, %d have them in part, %d without loads have none (limit %d)" \
  [llength $loaded] [llength $partial] [expr {[llength $bare] - [llength $loaded]}] $::env(VIEWS_UNANNOTATED_LIMIT)]
if {$missing > $::env(VIEWS_UNANNOTATED_LIMIT)} {
  error "views: $missing drivers with loads lack parasitics in whole or in part, such as [lrange [concat $loaded $partial] 0 4]"
}

# VIEWS
if {$::env(VIEWS_LEF) ne ""} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEWS_LEF)
}
write_timing_model -library_name $::env(VIEWS_LIBRARY) $::env(VIEWS_LIB)
