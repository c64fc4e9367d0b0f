# Synthesis for the ECO's proof against the patched RTL. With SYNTH_LIKE empty it repeats the frozen top's
# synthesis and also writes the record of how each operator was built; make then requires its netlist to equal
# the frozen one byte for byte. With SYNTH_LIKE naming that record, it builds the patched RTL with the frozen
# top's operators where they are the same, so that the netlist, and its stages, keep the frozen structure.
lassign $argv out_dir
file mkdir $out_dir
set top $::env(SYNTH_TOP)

# LIBRARIES
set_thread_count $::env(SYNTH_THREADS)
read_liberty {*}$::env(SYNTH_LIBERTY)
set_dont_use $::env(SYNTH_DONT_USE)

# REGISTERS
# As in the frozen synthesis: registers keep their names and polarity.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN
read_rtl -top $top {*}$::env(SYNTH_RTL)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# SYNTHESIS
if {$::env(SYNTH_LIKE) eq ""} {
  synthesize -stages $out_dir/stages
} else {
  synthesize -stages $out_dir/stages -like $::env(SYNTH_LIKE)
}

# RESULTS
write_netlist $out_dir/$top.v
report_choices > $out_dir/choices.txt
report_results > $out_dir/results.rpt
