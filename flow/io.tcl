set die [[ord::get_db_block] getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]
set middle [expr {$die_height / 2}]

proc port_names {patterns} {
  set names {}
  foreach port [get_ports $patterns] {
    lappend names [get_name $port]
  }
  return $names
}

proc edge_span {edge low high} {
  return [format "%s:%.2f-%.2f" $edge $low $high]
}

# The response row and its halo will cover the north-west corner down to
# here. Macros are placed after this file is read, so the height comes from
# the macro's master.
set block [ord::get_db_block]
set macro_height 0.0
foreach inst [$block getInsts] {
  if {[string match *u_response_buf*u_ram_lo [$inst getName]]} {
    set macro_height [ord::dbu_to_microns [[$inst getMaster] getHeight]]
  }
}
lassign $::env(MACRO_PLACE_HALO) halo
set core_top [ord::dbu_to_microns [[$block getCoreArea] yMax]]
set north_row_bottom [expr {$core_top - $macro_height - $halo}]

# WEST EDGE, LINK LAYER
set_io_pin_constraint -region [edge_span left 150.0 [expr {$middle - 25}]] \
  -pin_names [port_names {link_rx_valid link_rx_ctl link_rx_data* link_rx_crd_*}]
set_io_pin_constraint -region [edge_span left [expr {$middle - 20}] [expr {$middle + 20}]] \
  -pin_names [port_names {lclk lclk_rst_n link_ready}]
set_io_pin_constraint -region [edge_span left [expr {$middle + 25}] $north_row_bottom] \
  -pin_names [port_names {link_tx_*}]

# EAST EDGE, FABRIC
set_io_pin_constraint -region [edge_span right 150.0 [expr {$middle - 25}]] \
  -pin_names [port_names {fab_req_* fab_prb_*}]
set_io_pin_constraint -region [edge_span right [expr {$middle - 20}] [expr {$middle + 20}]] \
  -pin_names [port_names {fclk fclk_rst_n}]
set_io_pin_constraint -region [edge_span right [expr {$middle + 25}] [expr {$die_height - 60}]] \
  -pin_names [port_names {fab_rsp_*}]

# NORTH-EAST GAP, AHB-LITE
set_io_pin_constraint -region [edge_span top [expr {$die_width - 140}] [expr {$die_width - 15}]] \
  -pin_names [port_names {ahb_*}]

# SOUTH SLOTS, TEST
# Chains 0 to 3 hold the lclk registers and enter through the west slot of
# the south band, chains 4 to 7 the fclk registers through the east slot.
source $::env(IOCB_FLOW_DIR)/south_band.tcl
set slots {}
set columns [south_band_columns]
for {set index 0} {$index < 2} {incr index} {
  lassign [lindex $columns $index] x width
  set slot_low [expr {$x + $width + 12.0}]
  set slot_high [expr {[lindex $columns $index+1 0] - 12.0}]
  lappend slots [edge_span bottom $slot_low $slot_high]
}
set_io_pin_constraint -region [lindex $slots 0] \
  -pin_names [port_names {test_mode scan_clk scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_io_pin_constraint -region [lindex $slots 1] \
  -pin_names [port_names {scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
