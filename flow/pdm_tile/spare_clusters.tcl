# SPARE CLUSTERS
# Each lane has two clusters on its rotator, one on its tone subtraction and one on its output
# rounding.
set core [[ord::get_db_block] getCoreArea]
set spare_regions [dict create core [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]]
set spare_keepouts {}
set spare_clusters {
  {lane0_rotator1 {^g_lane\[0\]\.u_rotator\.} 1 2 core}
  {lane0_rotator2 {^g_lane\[0\]\.u_rotator\.} 2 2 core}
  {lane0_tone     {^g_lane\[0\]\.u_tone\.}    1 1 core}
  {lane0_output   {^g_lane\[0\]\.u_output\.}  1 1 core}
  {lane1_rotator1 {^g_lane\[1\]\.u_rotator\.} 1 2 core}
  {lane1_rotator2 {^g_lane\[1\]\.u_rotator\.} 2 2 core}
  {lane1_tone     {^g_lane\[1\]\.u_tone\.}    1 1 core}
  {lane1_output   {^g_lane\[1\]\.u_output\.}  1 1 core}
}
# Reach from every flop to its nearest cluster, in um
set spare_reach 30
source [file join [file dirname [info script]] .. common spares.tcl]
