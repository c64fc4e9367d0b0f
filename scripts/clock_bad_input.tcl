read_db $::env(CLOCK_ODB)
set block [ord::get_db_block]
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]

# LATE TILE CLOCK
# Eight buffers in series between u_tile0's clock pin and its net
set pin [[$block findInst u_tile0] findITerm clk]
lassign [$pin getAvgXY] found x y
set net [$pin getNet]
$pin disconnect
for {set index 0} {$index < 8} {incr index} {
  set buffer [odb::dbInst_create $block $master "late_clock_buffer_$index"]
  $buffer setLocation [expr {int($x) + 216 * $index}] [expr {int($y) - 2700}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  set net [odb::dbNet_create $block "late_clock_$index"]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
}
$pin connect $net
write_db $::env(CLOCK_ODB_OUT)
