# Timing summary of one saved stage: setup per clock at the slow corner and
# hold per clock at the fast corner, with the flow's constraints. Run as
#   make flow-run RUN_SCRIPT=flow/stage_timing.tcl IOCB_STAGE=3_place
# Before the tree the clocks are ideal; from 4_cts on they are propagated and
# the port budgets count from the measured mean arrival.
source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(IOCB_STAGE)
set built [expr {[string index $stage 0] >= 4}]
if {$built} {
  set ::clock_tree_built 1
}
# A built stage takes the flow constraints afresh, since the saved ones name
# reference pins of their own time.
if {$built} {
  load_design $stage.odb 1_synth.sdc
} else {
  load_design $stage.odb $stage.sdc
}
if {$built} {
  source $::env(IOCB_FLOW_SDC)
  set_propagated_clock [all_clocks]
}
if {[string index $stage 0] >= 5 && [llength [[ord::get_db_block] getNets]] > 0 \
      && [file exists $::env(RESULTS_DIR)/6_final.spef] && $stage eq "6_final"} {
  read_spef $::env(RESULTS_DIR)/6_final.spef
} elseif {[string index $stage 0] >= 5} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
foreach clock {fclk lclk scan_clk} {
  foreach {kind corner} {max slow min fast} {
    set path [find_timing_paths -path_group $clock -sort_by_slack -group_path_count 1 -path_delay $kind -corner $corner]
    if {[llength $path] == 0} {
      puts [format "IOCB_TIMING %s %s %s no path" $clock $kind $corner]
      continue
    }
    set slack [get_property [lindex $path 0] slack]
    set ends [get_property [lindex $path 0] endpoint]
    puts [format "IOCB_TIMING %s %s %s slack %.3f ns at %s" $clock $kind $corner $slack [get_full_name $ends]]
  }
}
puts "IOCB_TIMING tns slow [format %.2f [total_negative_slack -corner slow -max]] ns"
puts "IOCB_TIMING tns fast hold [format %.2f [total_negative_slack -corner fast -min]] ns"
report_checks -path_delay max -corner slow -group_path_count 3 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators -corner slow
report_design_area
if {[info exists ::env(IOCB_PATHS)]} {
  report_checks -path_delay max -corner slow -group_path_count $::env(IOCB_PATHS) -fields {slew cap fanout input} -digits 3
}
