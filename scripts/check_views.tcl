set_thread_count $::env(VIEWS_THREADS)
set corner $::env(VIEWS_CORNER)
set figures $::env(VIEWS_FIGURES)
file mkdir [file dirname $figures]

# DESIGN
# The model is linked inside a wrapper of the same ports, the flat macro from its netlists with the
# parasitics of every copy.
foreach file $::env(VIEWS_LIBERTY) { read_liberty $file }
foreach file $::env(VIEWS_NETLISTS) { read_verilog $file }
link_design $::env(VIEWS_DESIGN)
if {$::env(VIEWS_SPEF) ne ""} { read_spef $::env(VIEWS_SPEF) }
foreach {instance file} [string map {= " "} $::env(VIEWS_TILE_SPEFS)] { read_spef -path $instance $file }

# CONSTRAINTS
foreach file $::env(VIEWS_SDC) { read_sdc $file }
set_propagated_clock [all_clocks]

# PORT FIGURES
# Each port is timed at the clock edge, so the figures follow from its slacks: the setup time is the
# period less the setup slack, the hold time the negative hold slack, and the clock-to-output the period
# less the setup slack (late) or the hold slack itself (early).
set period {}
foreach clock [all_clocks] { dict set period [get_name $clock] [get_property $clock period] }
set stream [open $figures w]
puts $stream "# port figures of $::env(VIEWS_DESIGN) at $corner: port figure clock ps"
foreach {direction ports} [list in [all_inputs] out [all_outputs]] {
  foreach port $ports {
    set name [get_full_name $port]
    if {$name in {clk hclk}} continue
    foreach side {max min} {
      if {$direction eq "in"} {
        set paths [find_timing_paths -from $port -path_delay $side -group_path_count 1]
      } else {
        set paths [find_timing_paths -to $port -path_delay $side -group_path_count 1]
      }
      if {![llength $paths]} continue
      set path [lindex $paths 0]
      set slack [get_property $path slack]
      if {![string is double -strict $slack]} continue
      set clock [get_name [get_property $path endpoint_clock]]
      if {$direction eq "in"} {
        if {$side eq "max"} {
          puts $stream [format "%s setup %s %.1f" $name $clock [expr {[dict get $period $clock] - $slack}]]
        } else {
          puts $stream [format "%s hold %s %.1f" $name $clock [expr {-$slack}]]
        }
      } else {
        if {$side eq "max"} {
          puts $stream [format "%s clock_to_out_max %s %.1f" $name $clock [expr {[dict get $period $clock] - $slack}]]
        } else {
          puts $stream [format "%s clock_to_out_min %s %.1f" $name $clock $slack]
        }
      }
    }
  }
}
close $stream
puts "check-views: wrote [file tail $figures]"
