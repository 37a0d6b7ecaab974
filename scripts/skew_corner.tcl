set corner $::env(SKEW_CORNER)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib

# LIBRARIES
set corner_files {
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
  typ {sg13g2_stdcell_typ_1p20V_25C typ_1p20V_25C}
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}
lassign [dict get $corner_files $corner] cell_view sram_view
read_liberty $platform/lib/$cell_view.lib
foreach macro {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist} {
  read_liberty $sram_lib/${macro}_$sram_view.lib
}
read_db $::env(SKEW_DB)

# CONSTRAINTS
# Functional mode only, so that scan_clk reaches no register through the
# test clock muxes and every clock pin has exactly one clock.
set ::clock_tree_built 1
read_sdc $::env(SKEW_SDC)
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_propagated_clock [all_clocks]

# PARASITICS
set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {[info exists ::env(SKEW_SPEF_DIR)]} {
  set spef [glob -nocomplain $::env(SKEW_SPEF_DIR)/*${corner}*.spef]
  if {[llength $spef] != 1} {
    error "no single SPEF for $corner in $::env(SKEW_SPEF_DIR)"
  }
  read_spef [lindex $spef 0]
  set parasitics "read from [file tail [lindex $spef 0]]"
} elseif {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
  set parasitics "extracted from the routing"
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
  set parasitics "estimated from the placement"
}
sta::worst_slack_cmd max

# ARRIVALS
# A pin's arrival is the midpoint of its early and late rising clock. A
# two-port macro is a register of both clocks, so each pin keeps only its own.
proc clock_arrival {pin clock} {
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set path [sta::vertex_worst_arrival_path_rf $vertex rise $side]
    if {$path eq "NULL" || [lindex [$path tag] 3] ne $clock} {
      return ""
    }
    lappend times [$path arrival]
  }
  return [sta::time_sta_ui [expr {([lindex $times 0] + [lindex $times 1]) / 2.0}]]
}

set result [open $::env(SKEW_RESULT) w]
puts $result [list parasitics $parasitics]

# SCHEDULED SINKS
set scheduled {}
set intent_file [open $::env(SKEW_INTENT)]
gets $intent_file
while {[gets $intent_file line] >= 0} {
  if {[string trim $line] eq ""} {
    continue
  }
  lassign [split $line ,] sink offset
  set pins [get_pins -quiet $sink]
  if {![llength $pins]} {
    puts $result [list missing $sink $offset]
  }
  foreach pin $pins {
    dict set scheduled [get_full_name $pin] $offset
  }
}
close $intent_file

# DOMAINS
foreach clock {fclk lclk} {
  set register_times {}
  set unscheduled_times {}
  set all_times {}
  set sink_times {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set master [[$pin instance] cell]
    if {[string match *lgcp* [get_name $master]]} {
      continue
    }
    set time [clock_arrival $pin $clock]
    if {$time eq ""} {
      continue
    }
    set name [get_full_name $pin]
    set is_macro [[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]
    lappend all_times $time
    if {!$is_macro} {
      lappend register_times $time
    }
    if {[dict exists $scheduled $name]} {
      dict set sink_times $name $time
    } else {
      lappend unscheduled_times $time
    }
  }
  if {![llength $register_times]} {
    puts $result [list domain $clock 0 0 0 0]
    continue
  }
  set mean [expr {[tcl::mathop::+ {*}$register_times] / [llength $register_times]}]
  set skew [expr {[tcl::mathfunc::max {*}$unscheduled_times] - [tcl::mathfunc::min {*}$unscheduled_times]}]
  set insertion [tcl::mathfunc::max {*}$all_times]
  puts $result [list domain $clock [llength $register_times] $mean $skew $insertion]
  dict for {name time} $sink_times {
    puts $result [list sink $name $clock [dict get $scheduled $name] [expr {$time - $mean}]]
  }
}
close $result
