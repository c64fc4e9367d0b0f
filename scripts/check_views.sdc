# CLOCKS
# No uncertainty, so that a slack reads directly as the port's setup, hold or clock-to-output.
create_clock -name clk -period 941 [get_ports clk]
create_clock -name hclk -period 2500 [get_ports hclk]

# MODE
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# LOADS
set_load 4 [all_outputs]

# PORTS
# Every port at the clock edge itself, each against the clock of its interface.
set fabric_in {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready hresetn {scan_in[47]}}
set fabric_out {hrdata[*] hreadyout hresp {scan_out[47]}}
set fabric_names [lmap port [get_ports [concat $fabric_in $fabric_out]] { get_full_name $port }]
set compute_in {}
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {$name ni {clk hclk} && $name ni $fabric_names} { lappend compute_in $port }
}
set compute_out {}
foreach port [all_outputs] {
  if {[get_full_name $port] ni $fabric_names} { lappend compute_out $port }
}
set_input_delay 0 -clock hclk [get_ports $fabric_in]
set_input_delay 0 -clock clk $compute_in
set_output_delay 0 -clock hclk [get_ports $fabric_out]
set_output_delay 0 -clock clk $compute_out
