# Setup at slow in the functional mode on one database and one slow SPEF,
# timed as sign-off times it (its libraries, func SDC, propagated clocks,
# OCV derates): the worst paths in full, and every endpoint with its slack
# and the clock arrivals at launch and capture.
#   PATH_DB=<odb> PATH_SPEF=<slow spef> PATH_ROOT=<clone> PATH_LIBS="<libs>" PATH_OUT=<prefix> \
#     openroad -no_splash -no_init -threads 1 -exit scripts/analysis/setup_paths.tcl
suppress_message STA 1212
foreach lib $::env(PATH_LIBS) {
  read_liberty $lib
}
read_db $::env(PATH_DB)
proc read_slow_spef {} {
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(PATH_SPEF)] 1]
  read_spef $::env(PATH_SPEF)
  sta::set_path_divider /
}
read_slow_spef

# CONSTRAINTS
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
foreach {name value} {SIGNOFF_CORNER slow_1p08V_125C SIGNOFF_ROLE slow SIGNOFF_MODE func} {
  set ::$name $value
  set ::env($name) $value
}
set here [pwd]
cd $::env(PATH_ROOT)
source constraints/issoire_iocb_func.sdc
cd $here
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# The port budgets asked for arrivals, so the nets' reduced models are read
# again after the constraints.
read_slow_spef

# WORST PATHS
set_cmd_units -time ns -capacitance fF -resistance kohm
report_worst_slack -max -digits 4
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
  -digits 4 > $::env(PATH_OUT).rpt

# ENDPOINTS
proc clock_name {clock} {
  return [expr {$clock in {NULL {}} ? "-" : [get_name $clock]}]
}
set table [open $::env(PATH_OUT).tsv w]
puts $table "endpoint\tslack\tstartpoint\tlaunch_clock\tcapture_clock\tlaunch_arrival\tcapture_latency\tskew\tdata_arrival\trequired"
foreach end [sta::find_timing_paths -path_delay max -group_path_count 10000000 -endpoint_path_count 1] {
  set points [get_property $end points]
  set launch [get_property [lindex $points 0] arrival]
  set capture [expr {[$end target_clk_delay] * 1e9}]
  puts $table [join [list [get_full_name [$end pin]] [format %.4f [expr {[$end slack] * 1e9}]] \
    [get_full_name [get_property $end startpoint]] \
    [clock_name [get_property $end startpoint_clock]] [clock_name [$end target_clk]] \
    [format %.4f $launch] [format %.4f $capture] [format %.4f [expr {[$end clk_skew] * 1e9}]] \
    [format %.4f [expr {[$end data_arrival_time] * 1e9}]] \
    [format %.4f [expr {[$end data_required_time] * 1e9}]]] \t]
}
close $table

# FULL PATHS
# The worst endpoints of this database and any named in PATH_ENDS, one path
# each, so that two databases can be read path by path.
set ends {}
foreach end [lrange [lsort -real -index 1 [lmap end [sta::find_timing_paths -path_delay max \
    -group_path_count 10000000 -endpoint_path_count 1] {list [get_full_name [$end pin]] [$end slack]}]] 0 29] {
  lappend ends [lindex $end 0]
}
if {[info exists ::env(PATH_ENDS)]} {
  foreach name [split [string trim [exec cat $::env(PATH_ENDS)]] \n] {
    if {$name ni $ends} {
      lappend ends $name
    }
  }
}
set paths [open $::env(PATH_OUT).ends.rpt w]
foreach name $ends {
  puts $paths "ENDPOINT $name"
  sta::redirect_string_begin
  report_checks -path_delay max -to [get_pins $name] -format full_clock_expanded -fields {cap fanout} \
    -digits 4 -no_line_splits
  puts $paths [sta::redirect_string_end]
}
close $paths
