set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set chains $::env(TILE_SCAN_CHAINS)
set band [expr {5.4 * $dbu}]

# FLOPS
# A serpentine over bands of 5.4 um, cut into chains of equal length. Falling-edge flops go last.
set rising {}
set falling {}
foreach inst [$block getInsts] {
  if {![regexp {^SDF([HL])x} [[$inst getMaster] getName] -> edge]} continue
  lassign [$inst getLocation] x y
  set row [expr {int($y / $band)}]
  set key [expr {$row % 2 ? -$x : $x}]
  set entry [list $row $key [$inst getName] $inst]
  if {$edge eq "H"} { lappend rising $entry } else { lappend falling $entry }
}
set flops [concat [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $rising]]] \
                  [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $falling]]]]
set count [llength $flops]
set length [expr {($count + $chains - 1) / $chains}]
if {$length > $::env(TILE_SCAN_CHAIN_LENGTH)} { error "$count flops need chains of $length" }

# The output pin that drives a net
proc tile_driver {net} {
  foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { return $iterm } }
  error "[$net getName] has no driver"
}

# Removes a tie cell once nothing reads it
proc tile_drop_tie {net} {
  set driver [tile_driver $net]
  if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} return
  if {![regexp {^TIE} [[[$driver getInst] getMaster] getName]]} { error "[$net getName] is not tied" }
  odb::dbInst_destroy [$driver getInst]
  odb::dbNet_destroy $net
}

# Adds a buffer between a port's net and an inner net, next to the port
proc tile_port_buffer {port name direction {inner ""}} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] $name]
  if {$inner eq ""} { set inner [odb::dbNet_create $block "${name}_net"] }
  if {$direction eq "input"} {
    [$buffer findITerm A] connect [$port getNet]
    [$buffer findITerm Y] connect $inner
  } else {
    [$buffer findITerm A] connect $inner
    [$buffer findITerm Y] connect [$port getNet]
  }
  set box [$port getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - 1000)}]
  set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - 1000)}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $inner
}

# The net behind a port's input buffer. Ports under case analysis get none from the flow, so one is
# put in here and takes over every load.
proc tile_buffered_input {port} {
  set net [$port getNet]
  set loads [$net getITerms]
  set first [[lindex $loads 0] getInst]
  if {[llength $loads] == 1 && [regexp {^BUF} [[$first getMaster] getName]]} {
    return [[$first findITerm Y] getNet]
  }
  set inner [tile_port_buffer $port "[$port getName]_buffer" input]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $inner
  }
  return $inner
}

# STITCHING
set test_mode [tile_buffered_input [$block findBTerm test_mode]]
tile_buffered_input [$block findBTerm scan_en]
set gate_master [$db findMaster AND2x2_ASAP7_75t_R]
set open_outputs 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set members [lrange $flops [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
  if {![llength $members]} continue

  # A chain must not end on a synchronizer's first stage, which would put an unsynchronized input
  # on scan_out.
  if {[regexp {first_stage} [lindex $members end 2]] && [llength $members] > 1} {
    set members [concat [lrange $members 0 end-2] [list [lindex $members end] [lindex $members end-1]]]
  }

  set previous [tile_port_buffer [$block findBTerm "scan_in\[$chain\]"] "scan_in_buffer_$chain" input]
  foreach entry $members {
    set flop [lindex $entry 3]
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_q_[incr open_outputs]"]
      [$flop findITerm QN] connect $previous
    }
  }

  # The port gets a buffer of its own that reads the gate, and the tie that held it low goes once
  # nothing else reads it.
  set port [$block findBTerm "scan_out\[$chain\]"]
  set tied [$port getNet]
  set driver [tile_driver $tied]
  set out_net [odb::dbNet_create $block "scan_out_gate_${chain}_net"]
  if {[regexp {^BUF} [[[$driver getInst] getMaster] getName]] && [llength [$tied getITerms]] == 1} {
    set sink [[$driver getInst] findITerm A]
    set tied [$sink getNet]
    $sink disconnect
    $sink connect $out_net
  } else {
    $port disconnect
    $port connect [odb::dbNet_create $block "scan_out_port_$chain"]
    tile_port_buffer $port "scan_out_buffer_$chain" output $out_net
  }
  tile_drop_tie $tied

  set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$chain"]
  [$gate findITerm A] connect $previous
  [$gate findITerm B] connect $test_mode
  [$gate findITerm Y] connect $out_net
  lassign [[lindex $members end 3] getLocation] x y
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  utl::info FLW 902 "Scan chain $chain: [llength $members] flops."
}
global_connect

# SPARE CELLS
# Spares go in once the chains are stitched, so that no chain holds a spare flop.
if {$::env(SPARE_CLUSTERS_TCL) ne ""} { source $::env(SPARE_CLUSTERS_TCL) }
