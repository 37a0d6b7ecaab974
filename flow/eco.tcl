
# ROUTED PARASITICS
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
set ::iocb_eco_spef $::env(RESULTS_DIR)/5_2_route_eco.spef
write_spef $::iocb_eco_spef
read_spef $::iocb_eco_spef

puts "ECO before repair"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

# REPAIR
# The route stage drops the flow's slack margins, so they come under names of
# their own.
set_dont_use $::env(DONT_USE_CELLS)
global_route -start_incremental
repair_design_helper
repair_timing -setup -setup_margin $::env(IOCB_SETUP_MARGIN) -repair_tns 100 -verbose
repair_timing -hold -hold_margin $::env(IOCB_HOLD_MARGIN) -verbose
detailed_placement
check_placement -verbose

# REROUTE
# The router misreads a saved wire that turns at a point with an extension
# (DRT-1010 on orthogonal wires), so every signal wire is routed again along
# the guides. Global routing gives guides to the nets that the repair made.
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_connect
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_eco_drc.rpt -verbose 1
if {[repair_antennas]} {
  detailed_route -output_drc $::env(REPORTS_DIR)/5_route_eco_drc.rpt -verbose 1
}

# RESULT
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
write_spef $::iocb_eco_spef
read_spef $::iocb_eco_spef
puts "ECO after repair"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
file delete $::iocb_eco_spef
