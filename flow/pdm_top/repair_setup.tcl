foreach lib $::env(TOP_LIBERTY) { read_liberty $lib }
read_db $::env(TOP_ODB)
read_sdc $::env(TOP_SDC)
source $::env(TOP_RC)
estimate_parasitics -placement
set_dont_use $::env(TOP_DONT_USE)

# SECOND SETUP REPAIR
# The flow's own repair stops at its pass limit with the estimator's and the tracker's products still
# built of RVT full adders (run 005). Without the limit the same repair swaps them and closes the stage.
utl::info FLW 920 "Setup repair: WNS [sta::time_sta_ui [sta::worst_slack_cmd max]] ps before."
repair_timing -setup -repair_tns 100 -max_passes 10000
detailed_placement
check_placement
estimate_parasitics -placement
utl::info FLW 921 "Setup repair: WNS [sta::time_sta_ui [sta::worst_slack_cmd max]] ps after."
write_db $::env(TOP_ODB_OUT)
