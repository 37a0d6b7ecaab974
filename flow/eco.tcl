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

# MACRO CLOCK TRIM
# The taps were chosen on global routes. On the routed extraction, a macro
# clock pin more than 50 ps from its intent at slow gets the cells of its
# chain resized one at a time, from the tap down: sg13g2_buf_8 to buf_16
# where the pin is late and to buf_4 where it is early, until the miss is
# within 50 ps or changes sign. The domain means stay as they are, since a
# chain drives no register. The trim follows the repair, because the
# resizer stops on parasitics edited under it (EST-0104). Its moves of up to
# 0.11 ns shift only the macro pins' own slacks, which have nanoseconds of
# setup and hold at the side they move against (doc/skew_schedule.rst).
source /opt/signoff/sdc.tcl
set trim_limit 0.05e-9
set intents {}
set intent_file [open $::env(IOCB_SKEW_INTENT)]
gets $intent_file
while {[gets $intent_file line] >= 0} {
  lassign [split $line ,] sink offset
  if {$sink ne ""} {
    dict set intents $sink [expr {$offset * 1e-9}]
  }
}
close $intent_file
set means {}
dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
  set times {}
  dict for {pin corners} $pins {
    lappend times [dict get $corners slow]
  }
  dict set means $clock [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}
proc ::iocb_sink_offset {sink means} {
  sta::worst_slack_cmd max
  set pin [sta::find_pin $sink]
  dict for {clock corners} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] {
    if {[dict exists $means $clock] && [dict exists $corners slow]} {
      return [expr {[dict get $corners slow] - [dict get $means $clock]}]
    }
  }
  error "$sink has no clock arrival at slow"
}
set resized 0
foreach buffer [$block getInsts] {
  if {![regexp {^macro_clock_buffer_(\d+)$} [$buffer getName] -> index]} {
    continue
  }
  set sink ""
  foreach iterm [[[$buffer findITerm X] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set sink "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  if {![dict exists $intents $sink]} {
    error "[$buffer getName] drives $sink, which has no intent"
  }
  set chain {}
  for {set k 1} {[set repeater [$block findInst "macro_clock_repeater_${index}_$k"]] ne "NULL"} {incr k} {
    lappend chain $repeater
  }
  lappend chain $buffer
  set miss [expr {[::iocb_sink_offset $sink $means] - [dict get $intents $sink]}]
  set before $miss
  set target [expr {$miss > 0 ? "sg13g2_buf_16" : "sg13g2_buf_4"}]
  foreach inst $chain {
    if {abs($miss) <= $trim_limit} {
      break
    }
    if {[[$inst getMaster] getName] ne "sg13g2_buf_8"} {
      continue
    }
    # The chain is dont_touch against the repair, not against this trim.
    $inst setDoNotTouch 0
    replace_cell [$inst getName] $target
    set next [expr {[::iocb_sink_offset $sink $means] - [dict get $intents $sink]}]
    incr resized
    if {$next * $miss < 0 && abs($next) > abs($miss)} {
      replace_cell [$inst getName] sg13g2_buf_8
      $inst setDoNotTouch 1
      incr resized -1
      break
    }
    $inst setDoNotTouch 1
    set miss $next
  }
  puts [format "ECO macro clock trim: %s %+.0f ps from intent, %+.0f ps after" $sink [expr {1e12 * $before}] \
    [expr {1e12 * $miss}]]
}
puts "ECO macro clock trim: $resized chain cells resized"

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

# SRAM INPUT SLEW
# The hold repair can place a delay cell across a macro row from the SRAM pin
# that it drives: hold14637 above the non-posted row drove B_ADDR[4] on the
# row's lower edge through a gap, 0.782 ns at slow against the pin's 0.595
# ns. An SRAM data or control pin over 0.5 ns at slow gets a buffer of its
# own beside it. So does a pin whose driver stands across a macro row or
# more than 300 um away: a delay cell added by this repair has no extracted
# wire yet, and B_ADDR[4] reached 0.883 ns once routed (release 1.1 run).
source [file join $::env(IOCB_FLOW_DIR) clock_paths.tcl]
set sram_slew_limit 0.5 ;# ns
set sram_reach [ord::microns_to_dbu 300]
set sram_buffers 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq "NULL" || $pin eq ""} {
      continue
    }
    lassign [$iterm getAvgXY] - x y
    set far 0
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal]} {
        lassign [$driver getAvgXY] - driver_x driver_y
        set far [expr {[llength [::iocb_path $driver_x $driver_y $x $y]] > 2
          || [::iocb_distance $driver_x $driver_y $x $y] > $sram_reach}]
      }
    }
    if {!$far && [get_property $pin slew_max] <= $sram_slew_limit} {
      continue
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] "eco_sram_buffer_$sram_buffers"]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set buffered [odb::dbNet_create $block "eco_sram_$sram_buffers"]
    $iterm disconnect
    $iterm connect $buffered
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $buffered
    incr sram_buffers
  }
}
puts "ECO SRAM input slew: $sram_buffers buffers for SRAM pins over 0.5 ns at slow or driven from far"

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
