foreach lib $::env(TILE_LIBERTY) { read_liberty $lib }
read_db $::env(TILE_ODB)
set reports $::env(TILE_REPORTS)
set failures 0

proc tile_result {name ok text} {
  puts [format "%s %s: %s" [expr {$ok ? "PASS" : "FAIL"}] $name $text]
  if {!$ok} { incr ::failures }
}

# SDC
# Every object that a command names must exist. read_sdc only warns about those it can't find, so its
# messages are captured and counted.
utl::teeStringBegin
set sdc_error [catch {read_sdc $::env(TILE_SDC)} sdc_message]
set sdc_log [utl::teeStringEnd]
set unmatched {}
foreach line [split $sdc_log "\n"] {
  if {[regexp {^\[WARNING STA-\d+\] .*(not found|does nothing)} $line]} { lappend unmatched $line }
}
if {$sdc_error} {
  tile_result sdc_read 0 $sdc_message
} else {
  tile_result sdc_read 1 "[file tail $::env(TILE_SDC)] read"
}
tile_result sdc_unmatched [expr {!$sdc_error && [llength $unmatched] == 0}] \
  "[llength $unmatched] names or commands matched nothing"
foreach line [lrange $unmatched 0 19] { puts "  - $line" }

# CONSTRAINTS
check_setup -verbose > $reports/check_setup.rpt
set channel [open $reports/check_setup.rpt]
set report [split [read $channel] "\n"]
close $channel

# The spare flops have their clocks tied low, so a warning that lists only their clock pins is theirs.
set warnings {}
set spare_pins 0
set warning ""
set items {}
foreach line [concat $report [list "Warning: end"]] {
  if {[regexp {^Warning: } $line]} {
    if {$warning ne ""} {
      set spares [llength [lsearch -all -regexp $items {^spare_\S+/CLK$}]]
      if {[regexp {unclocked} $warning] && [llength $items] > 0 && $spares == [llength $items]} {
        incr spare_pins $spares
      } else {
        lappend warnings $warning
      }
    }
    set warning $line
    set items {}
  } elseif {[string trim $line] ne ""} {
    lappend items [string trim $line]
  }
}
tile_result setup [expr {!$sdc_error && [llength $warnings] == 0}] \
  "[llength $warnings] warnings from check_setup (unconstrained endpoints, port delays, clocks, loops), and $spare_pins unclocked spare flop clock pins"
foreach line $warnings { puts "  - $line" }

# PLACEMENT
set placement_error [catch {check_placement -verbose -report_file_name $reports/check_placement.rpt} placement_message]
tile_result placement [expr {!$placement_error}] \
  [expr {$placement_error ? "$placement_message, listed in check_placement.rpt" : "every instance is legally placed"}]

# SUPPLY PINS
set block [ord::get_db_block]
set open_pins {}
set checked 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {$type ni {POWER GROUND}} continue
    incr checked
    set net [$iterm getNet]
    set want [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $want} {
      lappend open_pins "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
tile_result supply [expr {$checked > 0 && [llength $open_pins] == 0}] \
  "[llength $open_pins] of $checked supply pins are not on VDD or VSS"
foreach pin [lrange $open_pins 0 19] { puts "  - $pin" }

if {$failures} {
  puts "check_placed: $failures checks failed"
  exit 1
}
puts "check_placed: all checks passed"
