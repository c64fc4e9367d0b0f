# CLOCK
create_clock -name clk -period 5000 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# MODE
# Shift mode loads and unloads the chains, so every flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]
# Test mode holds the registered reset inactive, so shifting never clears a flop, and opens the scan outputs.
set_case_analysis 1 [get_ports test_mode]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Broadcast bus from the top
# The data ports keep their functional budgets, which the layout sets and the slower shift clock only relaxes.
# A word leaves the top's launch register and crosses up to three inner tiles before it reaches the
# outermost one. Each feed-through has 150 ps, so the bus arrives 3 x 150 = 450 ps after the clock.
set broadcast [get_ports {in_data[*] in_valid coef_*}]
set_input_delay {*}$outside -max 450 $broadcast
set_input_delay {*}$outside -min 0 $broadcast

# Feed-through to the next tile outward
# The pass outputs are buffered wires of the broadcast bus, and the next tile outward captures them in the
# same cycle. Their output delay is what remains of the period after the 450 ps input budget and the 150 ps
# allowed through this tile, 941 - 450 - 150 = 341 ps.
set_output_delay {*}$outside -max 341 [get_ports pass_*]
set_output_delay {*}$outside -min 0 [get_ports pass_*]

# Results to the FEC decoder
# 423 ps of the decoder's input budget plus 77 ps for the top's port buffer and wire.
set_output_delay {*}$outside -max 500 [get_ports {out_data[*] out_valid}]
set_output_delay {*}$outside -min 0 [get_ports {out_data[*] out_valid}]

# Reset, position and scan ports at half the shift period
set control [get_ports {rst_n tile_index[*] scan_en test_mode scan_in[*]}]
set_input_delay {*}$outside -max 2500 $control
set_input_delay {*}$outside -min 0 $control
set_output_delay {*}$outside -max 2500 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
