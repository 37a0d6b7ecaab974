source [file join [file dirname [info script]] eco_wires.tcl]

# ROUTED PARASITICS
# read_spef gives the resizer no parasitics source, so the nets that it changes
# would be timed on wire-load models. Placement estimates stand in for them.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
define_process_corner -ext_model_index 0 X
set ::iocb_eco_spef $::env(RESULTS_DIR)/5_2_route_eco.spef
iocb_extract $::iocb_eco_spef

puts "ECO before repair"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

# CELLS AND NETS BEFORE REPAIR
set block [ord::get_db_block]
set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] \
    [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set pins_before {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    dict set pins_before [$net getName] [lsort $pins]
  }
}

# REPAIR
# The route stage drops the flow's slack margins, so they come under names of
# their own.
set_dont_use $::env(DONT_USE_CELLS)
global_route -start_incremental
repair_design_helper
repair_timing -setup -setup_margin $::env(IOCB_SETUP_MARGIN) -repair_tns 100 -verbose
repair_timing -hold -hold_margin $::env(IOCB_HOLD_MARGIN) -verbose

# CLOCK PIN SLEW
# Sign-off holds register clock pins to 150 ps at typical, where slews run 15
# to 30% under those at slow on the routed clock nets. A pin over 150 ps at
# slow, about 20 ps short of the limit at typical, gets a buffer beside it,
# shared by the slow pins within 60 um on the same net.
set clock_slew_limit 0.150 ;# ns, the timer's unit
set local_span [ord::microns_to_dbu 60]
set slow_pins {}
foreach pin [all_registers -clock_pins] {
  if {[get_property $pin slew_max] > $clock_slew_limit} {
    set iterm [sta::sta_to_db_pin $pin]
    dict lappend slow_pins [[$iterm getNet] getName] $iterm
  }
}
set clock_buffers 0
dict for {net_name iterms} $slow_pins {
  set net [$block findNet $net_name]
  while {[llength $iterms]} {
    set iterms [lassign $iterms seed]
    lassign [$seed getAvgXY] - seed_x seed_y
    set group [list $seed]
    set rest {}
    foreach iterm $iterms {
      lassign [$iterm getAvgXY] - x y
      if {[llength $group] < 8 && abs($x - $seed_x) + abs($y - $seed_y) <= $local_span} {
        lappend group $iterm
      } else {
        lappend rest $iterm
      }
    }
    set iterms $rest
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] "eco_clock_buffer_$clock_buffers"]
    $buffer setLocation $seed_x $seed_y
    $buffer setPlacementStatus PLACED
    set local_net [odb::dbNet_create $block "eco_clock_$clock_buffers"]
    $local_net setSigType CLOCK
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $local_net
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $local_net
    incr clock_buffers
  }
}
puts "ECO clock pin slew: [dict size $slow_pins] nets with register clock pins over 150 ps at slow,\
  $clock_buffers buffers added"

# LEGALIZE AROUND UNCHANGED CELLS
set changed_cells {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set state [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $state} {
    dict set changed_cells $name 1
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# WIRES OF CHANGED NETS
# A net keeps its wire when its pins and their cells' masters and places are
# as before.
set reroute {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set pins {}
  set moved 0
  foreach iterm [$net getITerms] {
    set cell [[$iterm getInst] getName]
    lappend pins "$cell/[[$iterm getMTerm] getName]"
    if {[dict exists $changed_cells $cell]} {
      set moved 1
    }
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  set name [$net getName]
  if {$moved || ![dict exists $pins_before $name] || [dict get $pins_before $name] ne [lsort $pins]} {
    dict set reroute $name $net
  }
}
set changed_nets [dict size $reroute]
# Any wire that the router would misread is routed again as well.
foreach net [iocb_unreadable_nets] {
  dict set reroute [$net getName] $net
}
puts "ECO reroutes [dict size $reroute] nets: $changed_nets changed,\
  [expr {[dict size $reroute] - $changed_nets}] more with an unreadable wire,\
  [dict size $changed_cells] changed cells"
dict for {name net} $reroute {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# REROUTE
global_connect
global_route -end_incremental
if {[dict size $reroute] > 0} {
  detailed_route -output_drc $::env(REPORTS_DIR)/5_route_eco_drc.rpt -verbose 1
  if {[repair_antennas]} {
    detailed_route -output_drc $::env(REPORTS_DIR)/5_route_eco_drc.rpt -verbose 1
  }
}

# RESULT
iocb_extract $::iocb_eco_spef
puts "ECO after repair"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
file delete $::iocb_eco_spef
