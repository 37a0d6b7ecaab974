# Arrival at each cell output on the clock path of a pin, back to its mux, on one
# saved stage with the flow's constraints (placement or global-route parasitics).
#   make flow-run FLOW_VARIANT=v RUN_SCRIPT=$PWD/scripts/analysis/clock_path_trace.tcl \
#     TRACE_STAGE=4_cts TRACE_RC=placement TRACE_PINS="inst/pin ..."
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(TRACE_STAGE).odb $::env(TRACE_STAGE).sdc
source /opt/signoff/sdc.tcl
set_propagated_clock [all_clocks]
if {$::env(TRACE_RC) eq "grt"} { estimate_parasitics -global_routing } else { estimate_parasitics -placement }
set block [ord::get_db_block]
sta::worst_slack_cmd max
foreach sink $::env(TRACE_PINS) {
  lassign [split $sink /] iname pname
  set it [[$block findInst $iname] findITerm $pname]
  set lines {}
  for {set d 0} {$d < 40} {incr d} {
    set net [$it getNet]
    set drv ""
    foreach t [$net getITerms] { if {[$t isOutputSignal]} {set drv $t} }
    if {$drv eq ""} break
    set inst [$drv getInst]
    set name "[$inst getName]/[[$drv getMTerm] getName]"
    set times [::clock_arrival::at_vertex [lindex [[sta::find_pin $name] vertices] 0] rise 1]
    set bb [$net getTermBBox]
    lassign [$drv getAvgXY] - x y
    set arr [dict values [dict get [lindex [dict values $times] 0]]]
    lappend lines [format "%-40s %-14s (%6.0f,%6.0f) net %-30s hpwl %6.0f loads %2d arr %s" $name [[$inst getMaster] getName] [expr {$x/1000.0}] [expr {$y/1000.0}] [$net getName] [expr {([$bb dx]+[$bb dy])/1000.0}] [expr {[llength [$net getITerms]]-1}] $times]
    set it ""
    foreach t [$inst getITerms] { if {[$t isInputSignal] && [[$t getMTerm] getName] in {A CLK A0}} {set it $t} }
    if {$it eq ""} break
  }
  set times [::clock_arrival::at_vertex [lindex [[sta::find_pin $sink] vertices] 0] rise 1]
  puts "SINK $sink $times"
  foreach l $lines { puts "  $l" }
}
