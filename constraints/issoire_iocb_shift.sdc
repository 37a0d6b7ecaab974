# CLOCKS
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]
set_clock_uncertainty -setup 0.3 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]

# MODE
# Scan shift: both test clock muxes pass scan_clk to every register.
set_case_analysis 1 [get_ports test_mode]
# Every scan flop takes its chain input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# ELECTRICAL
set_max_fanout 8 [current_design]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_load 0.020 [get_ports ahb_* -filter "direction == output"]

# PORT BUDGETS
# The tester drives and strobes every port on scan_clk.
source /opt/signoff/sdc.tcl
set scan_outside [at_mean_arrival scan_clk]
set inputs [get_ports * -filter "direction == input"]
set clock_ports [get_ports {fclk lclk scan_clk}]
set timed_inputs {}
foreach port $inputs {
  if {[lsearch -exact $clock_ports $port] < 0} {
    lappend timed_inputs $port
  }
}
set_input_delay {*}$scan_outside -max 10.0 $timed_inputs
set_input_delay {*}$scan_outside -min 0.0 $timed_inputs
set_output_delay {*}$scan_outside -max 10.0 [all_outputs]
set_output_delay {*}$scan_outside -min 0.0 [all_outputs]
