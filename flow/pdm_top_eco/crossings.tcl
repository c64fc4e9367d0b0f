foreach lib $::env(ECO_LIBERTY_SLOW) { read_liberty $lib }
read_db $::env(ECO_ODB)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(ECO_SPEF)

# NEW REGISTERS ACROSS THE CLOCKS
# The SDC bounds the paths out of the register bank and the status snapshot by the registers' names. The
# report lists every new register with a path into the other clock and the bound it falls under, if any.
set bounds {}
set handle [open $::env(ECO_SDC)]
foreach line [split [read $handle] \n] {
  if {[regexp {^set_max_delay\s+(\S+).*-from \[get_cells \{([^\}]+)\}\] -to \[get_clocks (\w+)\]} $line -> limit patterns clock]} {
    foreach pattern $patterns { lappend bounds [list $pattern $clock $limit] }
  }
}
close $handle

set registers {}
set handle [open $::env(ECO_PATCH)]
foreach line [split [read -nonewline $handle] \n] {
  set words [regexp -all -inline {\S+} $line]
  if {[lindex $words 0] eq "register"} { lappend registers [lindex $words 1] [lindex $words 3] }
}
close $handle

set report [open $::env(ECO_REPORT) w]
set unbounded 0
foreach {name clock} $registers {
  set other [expr {$clock eq "clk" ? "hclk" : "clk"}]
  set cell [get_cells [string map {[ \\[ ] \\]} $name]]
  set path [find_timing_paths -from $cell -to [get_clocks $other] -path_delay max]
  if {![llength $path]} {
    puts $report "$name: $clock only"
    continue
  }
  set bound ""
  foreach entry $bounds {
    lassign $entry pattern to limit
    if {$to eq $other && [lsearch -exact [lmap match [get_cells -quiet $pattern] {get_full_name $match}] [get_full_name $cell]] >= 0} {
      set bound $entry
      break
    }
  }
  set end [get_full_name [get_property $path endpoint]]
  if {$bound eq ""} {
    puts $report [format "%s: into %s at %s with no bound of the SDC" $name $other $end]
    incr unbounded
  } else {
    puts $report [format "%s: into %s at %s, under %s to %s (%s ps), slack %.1f ps" $name $other $end {*}$bound \
      [get_property $path slack]]
  }
}
close $report
puts "new registers across the clocks with no bound: $unbounded"
