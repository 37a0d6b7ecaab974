# CLOCKS
create_clock -name fclk -period 7.042 [get_ports fclk]
set_clock_uncertainty -setup 0.2 [get_clocks fclk]
set_clock_uncertainty -hold 0.05 [get_clocks fclk]

create_clock -name lclk -period 10.0 [get_ports lclk]
set_clock_uncertainty -setup 0.3 [get_clocks lclk]
set_clock_uncertainty -hold 0.05 [get_clocks lclk]

# MODE
# Functional mode: both test clock muxes pass the functional clocks.
set_case_analysis 0 [get_ports test_mode]
# Every scan flop and clock gate takes its functional input.
set_case_analysis 0 [get_ports scan_en]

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
source /opt/signoff/sdc.tcl
set fclk_outside [at_mean_arrival fclk]
set lclk_outside [at_mean_arrival lclk]

proc port_delays {outside inputs outputs budget} {
  if {[llength $inputs]} {
    set_input_delay {*}$outside -max $budget $inputs
    set_input_delay {*}$outside -min 0.0 $inputs
  }
  if {[llength $outputs]} {
    set_output_delay {*}$outside -max $budget $outputs
    set_output_delay {*}$outside -min 0.0 $outputs
  }
}

# link layer, west edge
port_delays $lclk_outside \
  [get_ports link_* -filter "direction == input"] \
  [get_ports link_* -filter "direction == output"] 4.0

# fabric, east edge
port_delays $fclk_outside \
  [get_ports fab_* -filter "direction == input"] \
  [get_ports fab_* -filter "direction == output"] 3.5

# AHB-Lite, north edge
port_delays $fclk_outside \
  [get_ports ahb_* -filter "direction == input"] \
  [get_ports ahb_* -filter "direction == output"] 3.9

# resets and scan ports at 56% of their clock's period; scan chains 0 to 3
# hold lclk registers and 4 to 7 fclk registers
port_delays $fclk_outside [get_ports fclk_rst_n] {} [expr {0.56 * 7.042}]
port_delays $lclk_outside [get_ports lclk_rst_n] {} [expr {0.56 * 10.0}]
port_delays $lclk_outside [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}] \
  [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}] [expr {0.56 * 10.0}]
port_delays $fclk_outside [get_ports {scan_in[4] scan_in[5] scan_in[6] scan_in[7]}] \
  [get_ports {scan_out[4] scan_out[5] scan_out[6] scan_out[7]}] [expr {0.56 * 7.042}]

# CLOCK DOMAIN CROSSINGS
# fclk and lclk are asynchronous. Every path between them ends in a
# synchronizer or is read only after a synchronized handshake, so each is
# bounded in delay instead of timed against the other clock. The bound of 6 ns
# keeps the bits of a Gray pointer within one fclk period of each other.
set crossing_bound 6.0

# Registers of a list that the given clock reaches.
proc clocked_by {registers clock} {
  set found {}
  foreach register $registers {
    foreach pin [get_pins -of_objects $register] {
      if {[get_property $pin lib_pin_name] ne "CLK"} continue
      foreach arriving [get_property $pin clocks] {
        if {[get_name $arriving] eq $clock} {
          lappend found $register
        }
      }
    }
  }
  return $found
}

# Pointers, handshakes and link reset copies entering a synchronizer: the
# first stage may go metastable, and the second stage resolves it.
set first_stages [get_cells *.sync_stage1*]
set into_fclk [clocked_by $first_stages fclk]
set into_lclk [clocked_by $first_stages lclk]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks lclk] -to $into_fclk
# No hold check into a synchronizer
set_false_path -hold -from [get_clocks lclk] -to $into_fclk
# Likewise from fclk into lclk synchronizers
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks fclk] -to $into_lclk
# No hold check into a synchronizer
set_false_path -hold -from [get_clocks fclk] -to $into_lclk

# Words of the crossing FIFOs: a word is read only after the write pointer
# that covers it has passed the reader's synchronizer, two or more reader
# cycles after it was written.
set fifo_words [get_cells *_fifo.g_entry*.word*]
set lclk_words [clocked_by $fifo_words lclk]
set fclk_words [clocked_by $fifo_words fclk]
set_max_delay $crossing_bound -ignore_clock_latency -from $lclk_words -to [get_clocks fclk]
# No hold check on a word that is held until it has been read
set_false_path -hold -from $lclk_words -to [get_clocks fclk]
# Likewise for the words that fclk writes
set_max_delay $crossing_bound -ignore_clock_latency -from $fclk_words -to [get_clocks lclk]
# No hold check on a word that is held until it has been read
set_false_path -hold -from $fclk_words -to [get_clocks lclk]

# Credit limits: loaded from CREDIT_INIT while the fabric side flushes and
# acknowledges, and taken by lclk only after the synchronized acknowledge has
# fallen, so they are static whenever lclk takes them.
set credit_shadow [get_cells u_credit_mgr.u_fab_credit.credit_shadow*]
set_max_delay $crossing_bound -ignore_clock_latency -from $credit_shadow -to [get_clocks lclk]
# No hold check on a static value
set_false_path -hold -from $credit_shadow -to [get_clocks lclk]

# Error injection fields: loaded as the arm request rises, only once the
# link side has dropped its copy of the previous request, and held while the
# request is up.
set inject_fields [get_cells u_ahb_regs.inject_fields*]
set_max_delay $crossing_bound -ignore_clock_latency -from $inject_fields -to [get_clocks lclk]
# No hold check on a held value
set_false_path -hold -from $inject_fields -to [get_clocks lclk]

# RESETS
# The hub reset reaches the lclk reset synchronizer, which releases the lclk
# domain two lclk edges later.
set_max_delay 10.0 -ignore_clock_latency -from [get_ports fclk_rst_n] -to [get_clocks lclk]
# No removal check at the synchronizer, whose second stage holds the reset
set_false_path -hold -from [get_ports fclk_rst_n] -to [get_clocks lclk]

# The link warm reset is asynchronous and enters only the reset synchronizer
# of the link port registers. The rest of the lclk side takes it from there
# through the synchronizer of link_run, at an lclk edge.
set_max_delay 10.0 -ignore_clock_latency -from [get_ports lclk_rst_n] -to [get_clocks {fclk lclk}]
# No removal check at the synchronizers, whose second stages hold the reset
set_false_path -hold -from [get_ports lclk_rst_n] -to [get_clocks {fclk lclk}]
