source [file join [file dirname [info script]] eco_wires.tcl]
source [file join $::env(IOCB_FLOW_DIR) clock_tree.tcl]
source [file join $::env(IOCB_FLOW_DIR) clock_paths.tcl]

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

# CELLS AND NETS
# The state of every cell (master, place, orientation) and the pins of every
# net, to find what an edit changed.
proc iocb_cell_states {} {
  set states {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set states [$inst getName] \
      [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $states
}
proc iocb_net_pins {} {
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial]} {
      set pins {}
      foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }
      foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
      }
      dict set found [$net getName] [lsort $pins]
    }
  }
  return $found
}
set block [ord::get_db_block]
set cells_start [iocb_cell_states]
set cells_before $cells_start
set pins_before [iocb_net_pins]
set rerouted {}

# REPAIR
# The route stage drops the flow's slack margins, so they come under names of
# their own.
set_dont_use $::env(DONT_USE_CELLS)
global_route -start_incremental

repair_design_helper
repair_timing -setup -setup_margin $::env(IOCB_SETUP_MARGIN) -repair_tns 100 -verbose
repair_timing -hold -hold_margin $::env(IOCB_HOLD_MARGIN) -verbose
# The nets that the hold repair made get the same slew, capacitance and wire
# repair as the rest. A delay cell that it placed above the non-posted row
# drove an SRAM address pin on the row's lower edge through a gap, 0.883 ns
# at slow against the pin's 0.595 ns (release 1.1).
repair_design_helper

# MACRO CLOCK TRIM
# The taps were chosen on global routes. On the routed extraction, a macro
# clock pin more than 50 ps from its intent at slow gets the cells of its
# chain resized one at a time, from the tap down: sg13g2_buf_8 to buf_16
# where the pin is late and to buf_4 where it is early (a branch's buf_16 to
# buf_8 where it is early), until the miss is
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
  # A late chain's cells are made one size larger, an early one's one size
  # smaller: sg13g2_buf_8 to buf_16 or buf_4, and a branch's buf_16 to buf_8
  # when it comes early.
  foreach inst $chain {
    if {abs($miss) <= $trim_limit} {
      break
    }
    set master [[$inst getMaster] getName]
    if {$miss > 0 && $master eq "sg13g2_buf_8"} {
      set target sg13g2_buf_16
    } elseif {$miss < 0 && $master eq "sg13g2_buf_8"} {
      set target sg13g2_buf_4
    } elseif {$miss < 0 && $master eq "sg13g2_buf_16"} {
      set target sg13g2_buf_8
    } else {
      continue
    }
    # The chain is dont_touch against the repair, not against this trim.
    $inst setDoNotTouch 0
    replace_cell [$inst getName] $target
    set next [expr {[::iocb_sink_offset $sink $means] - [dict get $intents $sink]}]
    incr resized
    if {$next * $miss < 0 && abs($next) > abs($miss)} {
      replace_cell [$inst getName] $master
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

# REGISTER LEAF TRIM
# Global routes read the register trees about 15% slower than the routed
# extraction, and the lclk spread grew 0.2 ns from the last global route to
# the routed wires (release 1.1). On the routed extraction at slow, each
# domain's register leaves are brought into a window of 0.50 ns, counting
# the macro clock pins left on the tree as sinks too. First, a leaf whose
# latest register lies more than 0.50 ns after the domain's earliest sink
# gets its driver made larger one step at a time (sg13g2_buf_2, buf_4,
# buf_8, buf_16); then a leaf whose earliest register lies more than 0.50 ns
# before the domain's latest sink gets it made smaller.
# A step stands only if it moves the leaf toward the window without taking
# any of its registers past the domain's other end, its clock pins stay at
# or under 130 ps at slow, the setup slack at its registers' outputs stays at
# or over 0.06 ns (or does not fall) and the hold slack at their data inputs
# stays at or over 0.03 ns (or does not fall). A leaf driver that also drives
# further tree buffers is a trunk: every register below it is judged, and a
# trunk over 64 registers is left as it is. In run rc9 the earliest fclk
# registers (1.794 ns) hung on trunks and kept fclk at 0.562 ns.
set leaf_span 0.50e-9
set leaf_steps {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
proc ::iocb_leaf_state {registers clock} {
  sta::worst_slack_cmd max
  set times {}
  set slew 0.0
  set setup 1e9
  set hold 1e9
  foreach iterm $registers {
    set time [::iocb_pin_arrival $iterm $clock]
    if {$time ne ""} {
      lappend times $time
    }
    set pin [sta::find_pin [::iocb_pin_name $iterm]]
    set slew [expr {max($slew, [get_property $pin slew_max])}]
    foreach other [[$iterm getInst] getITerms] {
      set name [[$other getMTerm] getName]
      if {[$other getNet] eq "NULL" || [[$other getNet] getSigType] ne "SIGNAL"} {
        continue
      }
      set other_pin [sta::find_pin [::iocb_pin_name $other]]
      if {[$other isOutputSignal]} {
        set slack [get_property $other_pin slack_max]
        if {$slack ne "" && $slack < $setup} {
          set setup $slack
        }
      } elseif {$name eq "D"} {
        set slack [get_property $other_pin slack_min]
        if {$slack ne "" && $slack < $hold} {
          set hold $slack
        }
      }
    }
  }
  if {![llength $times]} {
    return ""
  }
  return [list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $slew $setup $hold]
}
# Steps a leaf's driver toward a bound: up (larger, earlier) while its latest
# register is after the bound, down (smaller, later) while its earliest is
# before it; the other end must not pass the limit. Returns the steps taken.
proc ::iocb_trim_leaf {buffer registers clock direction bound limit} {
  set steps 0
  set state [::iocb_leaf_state $registers $clock]
  set touch [$buffer isDoNotTouch]
  $buffer setDoNotTouch 0
  while {1} {
    lassign $state earliest latest - setup hold
    set index [lsearch $::iocb_leaf_steps [[$buffer getMaster] getName]]
    set next_index [expr {$direction eq "up" ? $index + 1 : $index - 1}]
    if {$index < 0 || $next_index < 0 || $next_index >= [llength $::iocb_leaf_steps]} {
      break
    }
    if {($direction eq "up" && $latest <= $bound) || ($direction eq "down" && $earliest >= $bound)} {
      break
    }
    set master [[$buffer getMaster] getName]
    replace_cell [$buffer getName] [lindex $::iocb_leaf_steps $next_index]
    lassign [::iocb_leaf_state $registers $clock] next_earliest next_latest next_slew next_setup next_hold
    if {$direction eq "up"} {
      set worse [expr {$next_latest >= $latest || $next_earliest < $limit}]
    } else {
      set worse [expr {$next_earliest <= $earliest || $next_latest > $limit}]
    }
    if {$worse || $next_slew > 0.130 || ($next_setup < 0.06 && $next_setup < $setup)
        || ($next_hold < 0.03 && $next_hold < $hold)} {
      replace_cell [$buffer getName] $master
      break
    }
    set state [list $next_earliest $next_latest $next_slew $next_setup $next_hold]
    incr steps
  }
  $buffer setDoNotTouch $touch
  return $steps
}
set ::iocb_leaf_steps $leaf_steps
# Register clock pins on a net and below it, through buffers and clock gates
proc ::iocb_subtree_registers {net} {
  set registers {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} {
        continue
      }
      set name [$master getName]
      if {[string match sg13g2_buf* $name] || [string match *lgcp* $name]} {
        set out [::iocb_output_net $inst]
        if {$out ne "NULL"} {
          lappend queue $out
        }
      } elseif {[$master isSequential]} {
        lappend registers $iterm
      }
    }
  }
  return $registers
}
# Arrivals of a domain's sinks at slow: its registers and the macro clock
# pins left on its tree, which the skew counts as well.
proc ::iocb_domain_times {clock} {
  set times [dict values [dict get [::iocb_register_arrivals] $clock]]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![string match *_CLK [[$iterm getMTerm] getName]]} {
        continue
      }
      set driver [::iocb_driver $net]
      if {$driver eq "NULL" || [string match macro_clock_* [[$driver getInst] getName]]} {
        continue
      }
      set time [::iocb_pin_arrival $iterm $clock]
      if {$time ne ""} {
        lappend times $time
      }
    }
  }
  return $times
}
set leaf_trimmed 0
set leaf_resized 0
foreach clock {fclk lclk} {
  foreach direction {up down} {
    set times [::iocb_domain_times $clock]
    set earliest [tcl::mathfunc::min {*}$times]
    set latest [tcl::mathfunc::max {*}$times]
    if {$direction eq "up"} {
      set bound [expr {$earliest + $leaf_span}]
      set limit $earliest
    } else {
      set bound [expr {$latest - $leaf_span}]
      set limit $latest
    }
    utl::info FLW 970 [format "%s on the routed extraction at slow: sinks %.3f to %.3f ns, leaves %s to %.3f ns" \
      $clock [expr {1e9 * $earliest}] [expr {1e9 * $latest}] [expr {$direction eq "up" ? "down" : "up"}] \
      [expr {1e9 * $bound}]]
    dict for {net_name leaf} [::iocb_leaf_nets $clock] {
      lassign $leaf registers branches
      set driver [::iocb_driver [$block findNet $net_name]]
      if {$driver eq "NULL"} {
        continue
      }
      # A trunk's driver moves every register below it, so all of them are
      # judged, up to 64.
      if {$branches} {
        set registers [::iocb_subtree_registers [$block findNet $net_name]]
        if {[llength $registers] > 64} {
          continue
        }
      }
      set state [::iocb_leaf_state $registers $clock]
      if {$state eq ""} {
        continue
      }
      lassign $state first_earliest first_latest
      if {($direction eq "up" && $first_latest <= $bound) || ($direction eq "down" && $first_earliest >= $bound)} {
        continue
      }
      set buffer [$driver getInst]
      set steps [::iocb_trim_leaf $buffer $registers $clock $direction $bound $limit]
      lassign [::iocb_leaf_state $registers $clock] last_earliest last_latest
      if {$steps} {
        incr leaf_trimmed
        incr leaf_resized $steps
      }
      utl::info FLW 971 [format "%s leaf %s (%d registers): %.3f to %.3f ns, %.3f to %.3f ns after %d steps to %s" \
        $clock $net_name [llength $registers] [expr {1e9 * $first_earliest}] [expr {1e9 * $first_latest}] \
        [expr {1e9 * $last_earliest}] [expr {1e9 * $last_latest}] $steps [[$buffer getMaster] getName]]
    }
  }
  set times [::iocb_domain_times $clock]
  utl::info FLW 972 [format "%s after the leaf trim: sinks %.3f to %.3f ns at slow" $clock \
    [expr {1e9 * [tcl::mathfunc::min {*}$times]}] [expr {1e9 * [tcl::mathfunc::max {*}$times]}]]
}
utl::info FLW 973 "$leaf_trimmed leaves trimmed, $leaf_resized resizing steps"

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

# LEGALIZE AND ROUTE THE CHANGES
# Unchanged cells are locked while the changed ones are legalized. A net is
# routed again when its pins, or their cells' masters or places, differ from
# the last routed state; any wire that the router would misread is routed
# again as well. The nets are extracted again after each route.
proc iocb_route_changes {cells_before pins_before label} {
  set block [ord::get_db_block]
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
  foreach net [iocb_unreadable_nets] {
    dict set reroute [$net getName] $net
  }
  puts "ECO $label: [dict size $reroute] nets routed again, $changed_nets changed and\
    [expr {[dict size $reroute] - $changed_nets}] more with an unreadable wire,\
    [dict size $changed_cells] changed cells"
  dict for {name net} $reroute {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_connect
  global_route -end_incremental
  if {[dict size $reroute] > 0} {
    detailed_route -output_drc $::env(REPORTS_DIR)/5_route_eco_drc.rpt -verbose 1
    # Diodes and jumpers until the router's wires pass the antenna rules, as
    # the route stage does: one pass left a net over in run rc8.
    if {[repair_antennas]} {
      detailed_route -output_drc $::env(REPORTS_DIR)/5_route_eco_drc.rpt -verbose 1
    }
    set passes 1
    while {[check_antennas] && $passes < 4} {
      repair_antennas
      detailed_route -output_drc $::env(REPORTS_DIR)/5_route_eco_drc.rpt -verbose 1
      incr passes
    }
  }
  iocb_extract $::iocb_eco_spef
  return [dict keys $reroute]
}

set rerouted [iocb_route_changes $cells_before $pins_before "repair and clock trims"]

# ROUTED SLEW AND CAPACITANCE
# Placement estimates read a new net's wire short where the router takes it
# round a macro row. On the routed extraction, every pin over 90% of its slew
# limit (the flow's 0.6 ns or a tighter Liberty limit, such as the SRAM
# inputs' 0.595 ns) and every driver over its capacitance limit is repaired:
# a driver other than a strong buffer gets an sg13g2_buf_8 beside it that
# takes over its net, and a strong buffer's net gets one beside the pins
# that are over, shared by those within 60 um. Only the changed nets are
# routed and extracted again, until none is over, at most three times.
set flow_slew_limit 0.6
set limit_ratio 0.9
set strong_master [[ord::get_db] findMaster sg13g2_buf_8]
set limit_span [ord::microns_to_dbu 60]
set limit_buffers 0
proc ::iocb_over_limits {} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  set text [sta::redirect_string_end]
  set over {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+[-0-9.e]+\s+[-0-9.e]+\s+-[0-9.e]+ \(VIOLATED\)$} $line - name]} {
      set pin [sta::find_pin $name]
      if {$pin eq "NULL" || $pin eq ""} {
        utl::error FLW 974 "limit report names $name, which is no pin"
      }
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL" || $iterm eq ""} {
        continue
      }
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        dict lappend over [$net getName] $iterm
      }
    } elseif {[regexp {VIOLATED} $line]} {
      utl::error FLW 975 "limit report line not read: $line"
    }
  }
  return $over
}
for {set round 0} {1} {incr round} {
  set_max_transition [expr {$limit_ratio * $flow_slew_limit}] [current_design]
  set over [::iocb_over_limits]
  if {[dict size $over] && $round == 3} {
    report_check_types -max_slew -max_capacitance -violators
  }
  set_max_transition $flow_slew_limit [current_design]
  puts "ECO routed limits round $round: [dict size $over] nets over 90% of a slew or capacitance limit"
  if {![dict size $over]} {
    break
  }
  if {$round == 3} {
    utl::warn FLW 976 "[dict size $over] nets still over 90% of a slew or capacitance limit after three rounds"
    break
  }
  set cells_before [iocb_cell_states]
  set pins_before [iocb_net_pins]
  global_route -start_incremental
  dict for {net_name iterms} $over {
    set net [$block findNet $net_name]
    set driver [::iocb_driver $net]
    if {$driver eq "NULL"} {
      puts "ECO routed limits: $net_name has no cell driver, left as it is"
      continue
    }
    set driver_master [[[$driver getInst] getMaster] getName]
    set loads {}
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        lappend loads $iterm
      }
    }
    set names {}
    foreach iterm $iterms {
      lappend names [::iocb_pin_name $iterm]
    }
    if {[lsearch -exact {sg13g2_buf_8 sg13g2_buf_16} $driver_master] < 0} {
      lassign [$driver getAvgXY] - x y
      set group $loads
      set where "beside its driver [[$driver getInst] getName] ($driver_master)"
    } else {
      set seed ""
      foreach iterm $iterms {
        if {![$iterm isOutputSignal]} {
          set seed $iterm
          break
        }
      }
      if {$seed eq ""} {
        puts "ECO routed limits: $net_name is over at its driver $driver_master, left as it is"
        continue
      }
      lassign [$seed getAvgXY] - x y
      set group {}
      foreach iterm $loads {
        lassign [$iterm getAvgXY] - load_x load_y
        if {abs($load_x - $x) + abs($load_y - $y) <= $limit_span} {
          lappend group $iterm
        }
      }
      set where "beside its pins over the limit"
    }
    set buffer [odb::dbInst_create $block $strong_master "eco_limit_buffer_$limit_buffers"]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set buffered [odb::dbNet_create $block "eco_limit_$limit_buffers"]
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $buffered
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $buffered
    puts "ECO routed limits: $net_name ([join $names {, }]) buffered $where, [llength $group] loads"
    incr limit_buffers
  }
  lappend rerouted {*}[iocb_route_changes $cells_before $pins_before "routed limits round $round"]
}
# CHANGES BY KIND
set cells_end [iocb_cell_states]
set added {}
set resized 0
set moved 0
set removed 0
dict for {name state} $cells_end {
  if {![dict exists $cells_start $name]} {
    regsub {_?[0-9]+$} $name {} kind
    dict incr added $kind
  } else {
    lassign [dict get $cells_start $name] master location orient
    lassign $state end_master end_location end_orient
    if {$master ne $end_master} {
      incr resized
    }
    if {$location ne $end_location} {
      incr moved
    }
  }
}
dict for {name state} $cells_start {
  if {![dict exists $cells_end $name]} {
    incr removed
  }
}
set added_total 0
set kinds {}
foreach kind [lsort [dict keys $added]] {
  incr added_total [dict get $added $kind]
  lappend kinds "$kind [dict get $added $kind]"
}
puts "ECO changes: $added_total cells added ([join $kinds {, }]), $removed removed, $resized resized,\
  $moved moved, [llength [lsort -unique $rerouted]] nets routed again"

# RESULT
puts "ECO after repair"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
file delete $::iocb_eco_spef
