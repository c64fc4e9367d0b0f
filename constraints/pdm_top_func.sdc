# CLOCKS
create_clock -name clk -period 941 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

create_clock -name hclk -period 2500 [get_ports hclk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have only a typical view, so they take twice the cells' derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# MODE
# Shift is off in operation, so the scan multiplexers and the clock gates' test enable stay out of the timed paths.
set_case_analysis 0 [get_ports scan_en]
# Test mode is off in operation, which lets the resets act and holds the scan outputs low.
set_case_analysis 0 [get_ports test_mode]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set compute [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# Samples from the upstream receive DSP
set samples_in [get_ports {in_data[*] in_valid}]
set_input_delay {*}$compute -max 376 $samples_in
set_input_delay {*}$compute -min 0 $samples_in

# Corrected samples to the FEC decoder
set samples_out [get_ports {out_data[*] out_valid}]
set_output_delay {*}$compute -max 423 $samples_out
set_output_delay {*}$compute -min 0 $samples_out

# AHB-Lite, half of the fabric period each way
set ahb_in [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set_input_delay {*}$fabric -max 1250 $ahb_in
set_input_delay {*}$fabric -min 0 $ahb_in
set ahb_out [get_ports {hrdata[*] hreadyout hresp}]
set_output_delay {*}$fabric -max 1250 $ahb_out
set_output_delay {*}$fabric -min 0 $ahb_out

# The fabric reset is deasserted in step with hclk.
set_input_delay {*}$fabric -max 1250 [get_ports hresetn]
set_input_delay {*}$fabric -min 0 [get_ports hresetn]

# Compute reset and test ports at half the compute period
set test_in [get_ports {rst_n scan_en test_mode}]
set_input_delay {*}$compute -max 470.5 $test_in
set_input_delay {*}$compute -min 0 $test_in

# Scan ports at half the period of their chain's clock. The top's last chain holds the fabric domain's
# flops, and every other chain those of the compute domain.
set compute_scan_in {}
set compute_scan_out {}
for {set chain 0} {$chain < 47} {incr chain} {
  lappend compute_scan_in "scan_in\[$chain\]"
  lappend compute_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$compute -max 470.5 [get_ports $compute_scan_in]
set_input_delay {*}$compute -min 0 [get_ports $compute_scan_in]
set_output_delay {*}$compute -max 470.5 [get_ports $compute_scan_out]
set_output_delay {*}$compute -min 0 [get_ports $compute_scan_out]
set_input_delay {*}$fabric -max 1250 [get_ports {scan_in[47]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[47]}]
set_output_delay {*}$fabric -max 1250 [get_ports {scan_out[47]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[47]}]

# In operation scan_en is 0, so no flop in a tile takes its scan input. The tile's view is written with
# scan_en free for both modes and still checks setup at these pins, which only the shift mode needs.
# The tile's equivalence check (make equiv-place-tile) proves the stitched tile equal to its RTL with
# scan_en at 0 and scan_in left free, so no function of the tile depends on these paths.
set_false_path -setup -from [get_ports {scan_in[*]}] -to [get_pins {u_tile*/scan_in[*]}]

# CROSSINGS
# The clocks are asynchronous. Every path between them, and from rst_n, ends at a synchronizer's first
# stage or comes from a held bank. Clock latency is ignored in each bound, and hold is not checked,
# because the two edges have no fixed phase.

# rst_n is asynchronous to both clocks and enters each domain through its own synchronizer. Its bound
# holds its input delay and one compute period, and each toggle reaches its synchronizer within one
# compute period.
set rst_n_first [get_cells {u_reset.u_rst_sync.first_stage* u_reset.u_compute_rst_sync.first_stage*}]
set_max_delay 1411.5 -ignore_clock_latency -from [get_ports rst_n] -to $rst_n_first
set_false_path -hold -from [get_ports rst_n] -to $rst_n_first

# The fabric reset into the compute domain. Its bound starts at hclk, so it holds the 1250 ps input
# delay as well as the compute period.
set_max_delay 2191 -ignore_clock_latency -from [get_ports hresetn] -to [get_cells {u_reset.u_fabric_rst_sync.first_stage*}]
set_false_path -hold -from [get_ports hresetn] -to [get_cells {u_reset.u_fabric_rst_sync.first_stage*}]

# Register transfer: request toggle into the compute domain
set_max_delay 941 -ignore_clock_latency -from [get_cells {u_transfer.req*}] -to [get_cells {u_transfer.u_req_sync.first_stage*}]
set_false_path -hold -from [get_cells {u_transfer.req*}] -to [get_cells {u_transfer.u_req_sync.first_stage*}]

# Register transfer: acknowledge toggle back into the fabric domain
set_max_delay 941 -ignore_clock_latency -from [get_cells {u_transfer.ack*}] -to [get_cells {u_transfer.u_ack_sync.first_stage*}]
set_false_path -hold -from [get_cells {u_transfer.ack*}] -to [get_cells {u_transfer.u_ack_sync.first_stage*}]

# Register transfer: the bank is held from its copy until the acknowledge returns. The compute side
# takes it at the third clk edge after its request reaches the first stage, two compute periods later
# at the earliest, so the bank is bounded to two compute periods.
set_max_delay 1882 -ignore_clock_latency -from [get_cells {u_transfer.bank_*}] -to [get_clocks clk]
set_false_path -hold -from [get_cells {u_transfer.bank_*}] -to [get_clocks clk]

# Status snapshot: request toggle into the fabric domain
set_max_delay 941 -ignore_clock_latency -from [get_cells {u_status.sreq*}] -to [get_cells {u_status.u_sreq_sync.first_stage*}]
set_false_path -hold -from [get_cells {u_status.sreq*}] -to [get_cells {u_status.u_sreq_sync.first_stage*}]

# Status snapshot: acknowledge toggle back into the compute domain
set_max_delay 941 -ignore_clock_latency -from [get_cells {u_status.sack*}] -to [get_cells {u_status.u_sack_sync.first_stage*}]
set_false_path -hold -from [get_cells {u_status.sack*}] -to [get_cells {u_status.u_sack_sync.first_stage*}]

# Status snapshot: held like the bank and copied two fabric periods after its request at the earliest.
# It keeps the bank's bound of two compute periods, which is the shorter.
set_max_delay 1882 -ignore_clock_latency -from [get_cells {u_status.snapshot_*}] -to [get_clocks hclk]
set_false_path -hold -from [get_cells {u_status.snapshot_*}] -to [get_clocks hclk]
