lassign $argv out_dir
file mkdir $out_dir
set top $::env(SYNTH_TOP)

# LIBRARIES
set_thread_count $::env(SYNTH_THREADS)
read_liberty {*}$::env(SYNTH_LIBERTY)
set_dont_use $::env(SYNTH_DONT_USE)

# REGISTERS
# Registers pair by name with the RTL and are never merged, so the rtl checks and the scan swap see every
# flop the source declares, and none holds its complement.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN
read_rtl -top $top {*}$::env(SYNTH_RTL)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# SYNTHESIS
synthesize -stages $out_dir/stages

# RESULTS
write_netlist $out_dir/$top.v
report_results > $out_dir/results.rpt
report_cell_usage > $out_dir/cells.rpt
report_design_area > $out_dir/area.rpt
report_checks -path_count 10 > $out_dir/paths.rpt
