# SPARE REGIONS
# The west region, south margin and north strip lie between the core's edges and the tiles, and the
# centre block between T3 and T4 above the south margin.
set block [ord::get_db_block]
set core [$block getCoreArea]
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "pdm_tile"} { lappend tiles [$inst getBBox] }
}
set tiles_west [tcl::mathfunc::min {*}[lmap box $tiles { $box xMin }]]
set tiles_south [tcl::mathfunc::min {*}[lmap box $tiles { $box yMin }]]
set tiles_north [tcl::mathfunc::max {*}[lmap box $tiles { $box yMax }]]
set centre_west [[[$block findInst u_tile3] getBBox] xMax]
set centre_east [[[$block findInst u_tile4] getBBox] xMin]
set spare_regions [dict create \
  west   [list [$core xMin] [$core yMin] $tiles_west [$core yMax]] \
  south  [list $tiles_west [$core yMin] [$core xMax] $tiles_south] \
  north  [list [$core xMin] $tiles_north [$core xMax] [$core yMax]] \
  centre [list $centre_west $tiles_south $centre_east $tiles_north]]

# KEEP-OUTS
# The SRAMs with their pin channels, the launch rows beside them, the feeder rows and the south margin
# under them, where the input bus climbs, and 5 um above them hold the most crowded wiring of the top,
# and so do the mouths of the channels between tiles. No cluster goes there.
set srams {}
foreach inst [$block getInsts] {
  if {[string match fakeregfile* [[$inst getMaster] getName]]} { lappend srams [$inst getBBox] }
}
set launch_gap [expr {round($::env(TOP_LAUNCH_GAP) * [$block getDbUnitsPerMicron])}]
set mouth [expr {5 * [$block getDbUnitsPerMicron]}]
set spare_keepouts [list [list \
  [expr {[tcl::mathfunc::min {*}[lmap box $srams { $box xMin }]] - $launch_gap}] [$core yMin] \
  [expr {[tcl::mathfunc::max {*}[lmap box $srams { $box xMax }]] + $launch_gap}] \
  [expr {[tcl::mathfunc::max {*}[lmap box $srams { $box yMax }]] + $mouth}]]]
set edges [lsort -integer [concat [lmap box $tiles { $box xMin }] [lmap box $tiles { $box xMax }]]]
foreach edge [lrange $edges 1 end-1] {
  lappend spare_keepouts [list [expr {$edge - $mouth}] [expr {$tiles_south - $mouth}] [expr {$edge + $mouth}] $tiles_south]
}

# SPARE CLUSTERS
set spare_clusters {
  {west_slave        {^u_slave\.}                    1 1 west}
  {west_reset        {^u_reset\.}                    1 1 west}
  {west_transfer     {^u_(transfer|status)\.}        1 1 west}
  {south_transfer1   {^u_(transfer|status)\.}        1 2 south}
  {south_transfer2   {^u_(transfer|status)\.}        2 2 south}
  {south_delay_loop1 {^u_loops\.u_delay_loop\.}      1 2 south}
  {south_delay_loop2 {^u_loops\.u_delay_loop\.}      2 2 south}
  {south_feeder1     {^u_feeder\.}                   1 2 south}
  {south_feeder2     {^u_feeder\.}                   2 2 south}
  {centre_tracker1   {^u_loops\.u_tracker\.}         1 3 centre}
  {centre_tracker2   {^u_loops\.u_tracker\.}         2 3 centre}
  {centre_tracker3   {^u_loops\.u_tracker\.}         3 3 centre}
  {centre_carrier1   {^u_loops\.u_carrier\.}         1 2 centre}
  {centre_carrier2   {^u_loops\.u_carrier\.}         2 2 centre}
  {centre_cordic     {^u_loops\.u_cordic\.}          1 1 centre}
  {centre_estimator  {^u_loops\.u_estimator\.}       1 1 centre}
  {centre_loops      {^u_loops\.[^.]+$}              1 1 centre}
  {centre_launch1    {^u_launch\.}                   1 2 centre}
  {centre_launch2    {^u_launch\.}                   2 2 centre}
  {centre_buffer1    {^u_buffer\.}                   1 2 centre}
  {centre_buffer2    {^u_buffer\.}                   2 2 centre}
  {north_west        port:out_data*                  3 8 north}
  {north_centre      port:out_data*                  2 3 north}
  {north_east        port:out_data*                  3 3 north}
}
# Reach from every flop to its nearest cluster, in um
set spare_reach 40
source [file join [file dirname [info script]] .. common spares.tcl]
