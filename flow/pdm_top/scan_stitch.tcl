set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set first_chain $::env(TOP_SCAN_FIRST_CHAIN)
set chains $::env(TOP_SCAN_OWN_CHAINS)
set band [expr {5.4 * $dbu}]

# CLOCK DOMAINS
# Walks up from a clock pin through clock gates to the clock port.
proc top_clock_port {iterm} {
  for {set depth 0} {$depth < 10} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq ""} { return "" }
    set iterm [[$driver getInst] findITerm CLK]
    if {$iterm eq "NULL"} { return "" }
  }
  return ""
}

# FLOPS
# A serpentine over bands of 5.4 um in each domain.
set domains [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^SDF([HL])x} $master -> edge]} continue
  if {$edge ne "H"} { utl::error FLW 940 "[$inst getName] is a falling-edge flop." }
  set port [top_clock_port [$inst findITerm CLK]]
  if {$port eq ""} { utl::error FLW 941 "[$inst getName] has no clock port." }
  lassign [$inst getLocation] x y
  set row [expr {int($y / $band)}]
  set key [expr {$row % 2 ? -$x : $x}]
  dict lappend domains $port [list $row $key [$inst getName] $inst]
}

# Each domain gets the fewest chains that keep it within the length limit, and the rest go to the
# largest domain.
set limit $::env(TOP_SCAN_CHAIN_LENGTH)
set shares [dict create]
set used 0
foreach port [dict keys $domains] {
  set count [llength [dict get $domains $port]]
  dict set shares $port [expr {($count + $limit - 1) / $limit}]
  incr used [dict get $shares $port]
}
set largest ""
foreach port [dict keys $domains] {
  if {$largest eq "" || [llength [dict get $domains $port]] > [llength [dict get $domains $largest]]} { set largest $port }
}
dict incr shares $largest [expr {$chains - $used}]
if {$used > $chains} { utl::error FLW 942 "The domains need $used chains, more than $chains." }

# STITCHING
# The buffers of scan_in and scan_out stand at their ports, and the gate with test_mode at the end of the chain.
proc top_port_buffer {port name direction inner} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] $name]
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
}

set test_mode [[$block findBTerm test_mode] getNet]
set gate_master [$db findMaster AND2x2_ASAP7_75t_R]
set chain $first_chain
set open_outputs 0
foreach port [lsort [dict keys $domains]] {
  set flops [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 [dict get $domains $port]]]]
  set count [llength $flops]
  set parts [dict get $shares $port]
  set length [expr {($count + $parts - 1) / $parts}]
  for {set part 0} {$part < $parts} {incr part} {
    set members [lrange $flops [expr {$part * $length}] [expr {($part + 1) * $length - 1}]]

    # A chain must not end on a synchronizer's first stage, which would put an unsynchronized input
    # on scan_out. The last flop of another kind moves to the end.
    set last [lsearch -all -not -regexp [lmap entry $members {lindex $entry 2}] {first_stage}]
    if {![llength $last]} { utl::error FLW 944 "Chain $chain holds only synchronizer first stages." }
    set last [lindex $last end]
    set members [concat [lreplace $members $last $last] [list [lindex $members $last]]]

    set previous [odb::dbNet_create $block "scan_in_${chain}_net"]
    top_port_buffer [$block findBTerm "scan_in\[$chain\]"] "scan_in_buffer_$chain" input $previous
    foreach entry $members {
      set flop [lindex $entry 3]
      [$flop findITerm SI] connect $previous
      set previous [[$flop findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_q_[incr open_outputs]"]
        [$flop findITerm QN] connect $previous
      }
    }

    # The RTL ties the top's own scan outputs low, on a net that other ports share.
    set out_port [$block findBTerm "scan_out\[$chain\]"]
    $out_port disconnect
    $out_port connect [odb::dbNet_create $block "scan_out_port_$chain"]
    set out_net [odb::dbNet_create $block "scan_out_gate_${chain}_net"]
    top_port_buffer $out_port "scan_out_buffer_$chain" output $out_net

    set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$chain"]
    [$gate findITerm A] connect $previous
    [$gate findITerm B] connect $test_mode
    [$gate findITerm Y] connect $out_net
    lassign [[lindex $members end 3] getLocation] x y
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    utl::info FLW 902 "Scan chain $chain: [llength $members] flops on $port."
    incr chain
  }
}
if {$chain != $first_chain + $chains} { utl::error FLW 943 "Stitched [expr {$chain - $first_chain}] of $chains chains." }

# TILE CHAIN OUTPUTS
# The tiles' chains leave through the RTL's gates with test_mode, whose outputs the flow leaves without
# a port buffer, since they are constant under the functional constraints. Each gate moves to a net of
# its own, because a net that keeps the port's name is the port in the written netlist.
for {set chain 0} {$chain < $first_chain} {incr chain} {
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  set gate_net [odb::dbNet_create $block "scan_out_tile_${chain}_net"]
  foreach iterm [[$out_port getNet] getITerms] {
    if {![$iterm isOutputSignal]} continue
    $iterm disconnect
    $iterm connect $gate_net
  }
  top_port_buffer $out_port "scan_out_buffer_$chain" output $gate_net
}
global_connect

# MARGINS
# The density limits of the margins held only while the cells were spread.
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0} { odb::dbBlockage_destroy $blockage }
}

# SPARE CELLS
# Spares go in once the chains are stitched, so that no chain holds a spare flop.
source $::env(SPARE_CLUSTERS_TCL)
