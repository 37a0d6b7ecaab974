set corner $::env(SKEW_CORNER)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib

# LIBRARIES
set corner_files {
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C slow_1p08V_125C}
  typ {sg13g2_stdcell_typ_1p20V_25C typ_1p20V_25C typ_1p20V_25C}
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C fast_1p32V_m40C}
}
lassign [dict get $corner_files $corner] cell_view sram_view rc_corner
read_liberty $platform/lib/$cell_view.lib
foreach macro {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist} {
  read_liberty $sram_lib/${macro}_$sram_view.lib
}
read_db $::env(SKEW_DB)

# PARASITICS AND CONSTRAINTS
# A routed database is timed with the sign-off run's SPEF of the corner, read
# again after the SDC as sign-off does, because the port budgets time the
# design once and the timer keeps the nets' reduced models from then on.
set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
set ::clock_tree_built 1
if {$routed} {
  if {![info exists ::env(SKEW_SPEF_DIR)]} {
    error "a routed database needs the sign-off parasitics: set SKEW_SPEF_DIR"
  }
  set spef $::env(SKEW_SPEF_DIR)/$rc_corner.spef
  if {![file exists $spef]} {
    error "no SPEF for $corner: $spef"
  }
  read_spef $spef
  read_sdc $::env(SKEW_SDC)
  read_spef $spef
  set parasitics "``$spef``, the sign-off run's SPEF"
} else {
  source $platform/setRC.tcl
  read_sdc $::env(SKEW_SDC)
  estimate_parasitics -placement
  set parasitics "estimated from the placement"
}
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
set_operating_conditions -analysis_type on_chip_variation
sta::worst_slack_cmd max

# ARRIVALS
# A pin's arrival is the midpoint of its early and late rising clock, taken
# with the helper that sign-off's own clock figures use. A two-port macro is a
# register of both clocks, so each pin keeps only its own.
proc clock_arrival {pin clock} {
  set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $arrivals $clock]} {
    return ""
  }
  return [expr {1e9 * [lindex [dict get $arrivals $clock] 1]}]
}

set result [open $::env(SKEW_RESULT) w]
puts $result [list parasitics $parasitics]

# SCHEDULED SINKS
# A sink whose intent is no offset counts in the skew like any other.
set scheduled {}
set intents {}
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
    dict set intents [get_full_name $pin] $offset
    if {$offset != 0} {
      dict set scheduled [get_full_name $pin] $offset
    }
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
    if {[dict exists $intents $name]} {
      dict set sink_times $name $time
    }
    if {![dict exists $scheduled $name]} {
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
    puts $result [list sink $name $clock [dict get $intents $name] [expr {$time - $mean}]]
  }
}
close $result
