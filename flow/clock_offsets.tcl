source /opt/signoff/sdc.tcl

set block [ord::get_db_block]
set tap_master [[ord::get_db] findMaster sg13g2_buf_8]
set tap_corner slow
set tap_tolerance 0.04e-9
set tap_fanout 8

# INTENT
# The schedule's offsets are read from the same table that the skew check
# judges against.
set ::iocb_offset_intent {}
set intent_file [open $::env(IOCB_SKEW_INTENT)]
gets $intent_file
while {[gets $intent_file line] >= 0} {
  if {[string trim $line] eq ""} {
    continue
  }
  lassign [split $line ,] sink offset
  dict set ::iocb_offset_intent $sink [expr {$offset * 1e-9}]
}
close $intent_file

proc ::iocb_arrival {pin_name clock} {
  set pin [sta::find_pin $pin_name]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  return [dict get $times $clock $::iocb_tap_corner]
}
set ::iocb_tap_corner $tap_corner

proc ::iocb_distance {x1 y1 x2 y2} {
  return [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# TREE NODES
# Every net of a register tree from its mux down through the tree's buffers,
# with the arrival at its driver.
proc tree_nodes {root clock} {
  set nodes {}
  set queue [list $root]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        continue
      }
      incr loads
      set inst [$iterm getInst]
      if {[string match sg13g2_buf* [[$inst getMaster] getName]]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend queue [$out getNet]
          }
        }
      }
    }
    # The mux is too weak to drive more than the tree's own root buffer.
    if {$driver eq "" || $net eq $root} {
      continue
    }
    lassign [$driver getAvgXY] - x y
    set name "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
    lappend nodes [list $net [::iocb_arrival $name $clock] $x $y $loads]
  }
  return $nodes
}

# MEANS
set means {}
foreach clock {fclk lclk} {
  lassign [::clock_arrival::measure $clock] - - corner_means
  dict set means $clock [dict get $corner_means $tap_corner]
}

# HANG THE MACRO CLOCK PINS
# Each pin gets a buffer of its own just outside the macro's halo, in the
# channel that its pins face. The buffer's input taps the node of its own
# domain's tree that brings the pin closest to its scheduled arrival, through
# repeaters every 300 um when the node is far. Taps are chosen again from the
# measured delay until the error settles.
set index 0
set hangs {}
foreach entry $::iocb_macro_clock_pins {
  lassign $entry inst_name pin_name clock root_name
  set sink "$inst_name/$pin_name"
  if {![dict exists $::iocb_offset_intent $sink]} {
    utl::error FLW 930 "$sink has no offset in $::env(IOCB_SKEW_INTENT)"
  }
  set inst [$block findInst $inst_name]
  set iterm [$inst findITerm $pin_name]
  lassign [$iterm getAvgXY] - pin_x pin_y
  set box [$inst getBBox]
  set step [ord::microns_to_dbu 44]
  if {$pin_y - [$box yMin] < [$box yMax] - $pin_y} {
    set y [expr {[$box yMin] - $step}]
  } else {
    set y [expr {[$box yMax] + $step}]
  }
  set buffer [odb::dbInst_create $block $tap_master "macro_clock_buffer_$index"]
  $buffer setLocation $pin_x $y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block "macro_clock_$index"]
  $net setSigType CLOCK
  [$buffer findITerm X] connect $net
  $iterm connect $net
  dict set hangs $sink [list $buffer $clock $index $pin_x $y]
  incr index
}

# Repeaters between a tree node and a pin's own buffer, evenly spaced on the
# line between them.
set repeater_step [ord::microns_to_dbu 300]
set ::iocb_repeaters {}
proc ::iocb_chain {sink buffer index node_net node_x node_y x y} {
  global iocb_repeaters
  set block [ord::get_db_block]
  if {[dict exists $iocb_repeaters $sink]} {
    foreach repeater [dict get $iocb_repeaters $sink] {
      set out [[$repeater findITerm X] getNet]
      odb::dbInst_destroy $repeater
      odb::dbNet_destroy $out
    }
  }
  set input [$buffer findITerm A]
  if {[$input getNet] ne "NULL"} {
    $input disconnect
  }
  set count [expr {int([::iocb_distance $x $y $node_x $node_y] / $::iocb_repeater_step)}]
  set repeaters {}
  set net $node_net
  for {set k 1} {$k <= $count} {incr k} {
    set fraction [expr {double($k) / ($count + 1)}]
    set repeater [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] \
      "macro_clock_repeater_${index}_$k"]
    $repeater setLocation [expr {round($node_x + $fraction * ($x - $node_x))}] \
      [expr {round($node_y + $fraction * ($y - $node_y))}]
    $repeater setPlacementStatus PLACED
    [$repeater findITerm A] connect $net
    set net [odb::dbNet_create $block "macro_clock_${index}_$k"]
    $net setSigType CLOCK
    [$repeater findITerm X] connect $net
    lappend repeaters $repeater
  }
  $input connect $net
  dict set iocb_repeaters $sink $repeaters
}
set ::iocb_repeater_step $repeater_step

# Every pin is retapped in each round, then the whole design is timed once.
sta::worst_slack_cmd max
set nodes {}
foreach clock {fclk lclk} {
  set root [$block findNet [lindex [lsearch -inline -index 2 $::iocb_macro_clock_pins $clock] 3]]
  dict set nodes $clock [tree_nodes $root $clock]
}
set chain_delay [expr {0.45e-9 / [ord::microns_to_dbu 1000]}]
set chain_penalty [expr {0.05e-9 / [ord::microns_to_dbu 1000]}]
set state {}
dict for {sink hang} $hangs {
  dict set state $sink [dict create base 0.15e-9 tried {} best {} current {} miss 1.0]
}
for {set round 0} {$round < 6} {incr round} {
  set pending 0
  dict for {sink hang} $hangs {
    lassign $hang buffer clock index x y
    set entry [dict get $state $sink]
    if {abs([dict get $entry miss]) <= $tap_tolerance} {
      continue
    }
    set target [expr {[dict get $means $clock] + [dict get $::iocb_offset_intent $sink]}]
    set choice ""
    set choice_cost 1.0
    foreach node [dict get $nodes $clock] {
      lassign $node node_net arrival node_x node_y
      set loads [expr {[llength [$node_net getITerms]] - 1}]
      if {$loads >= $tap_fanout || [lsearch -exact [dict get $entry tried] [$node_net getName]] >= 0} {
        continue
      }
      set distance [::iocb_distance $x $y $node_x $node_y]
      set cost [expr {abs($arrival + [dict get $entry base] + $chain_delay * $distance - $target) \
        + $chain_penalty * $distance}]
      if {$cost < $choice_cost} {
        set choice $node
        set choice_cost $cost
      }
    }
    if {$choice eq ""} {
      continue
    }
    lassign $choice node_net arrival node_x node_y
    ::iocb_chain $sink $buffer $index $node_net $node_x $node_y $x $y
    dict lappend entry tried [$node_net getName]
    dict set entry current $choice
    dict set state $sink $entry
    incr pending
  }
  if {!$pending} {
    break
  }

  # Taps load the tree, so the means are measured again.
  estimate_parasitics -placement
  foreach clock {fclk lclk} {
    lassign [::clock_arrival::measure $clock] - - corner_means
    dict set means $clock [dict get $corner_means $tap_corner]
  }
  dict for {sink hang} $hangs {
    lassign $hang buffer clock index x y
    set entry [dict get $state $sink]
    lassign [dict get $entry current] node_net arrival node_x node_y
    set target [expr {[dict get $means $clock] + [dict get $::iocb_offset_intent $sink]}]
    set achieved [::iocb_arrival $sink $clock]
    set miss [expr {$achieved - $target}]
    dict set entry miss $miss
    if {[dict get $entry best] eq "" || abs($miss) < abs([lindex [dict get $entry best] 1])} {
      dict set entry best [list [dict get $entry current] $miss]
    }
    dict set entry base [expr {$achieved - $arrival - $chain_delay * [::iocb_distance $x $y $node_x $node_y]}]
    dict set state $sink $entry
  }
}

# Every buffer made here joins the supplies by name before it is marked
# dont_touch, since global_connect passes over dont_touch cells.
proc ::iocb_supply {inst} {
  set block [ord::get_db_block]
  foreach {pin net} {VDD VDD VSS VSS} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || $iterm eq ""} {
      utl::error FLW 933 "[$inst getName] has no $pin pin"
    }
    $iterm connect [$block findNet $net]
  }
}

# Each pin keeps its best tap.
set ::iocb_tap_results {}
dict for {sink hang} $hangs {
  lassign $hang buffer clock index x y
  set best [dict get $state $sink best]
  if {$best eq ""} {
    utl::error FLW 931 "no tree node of $clock for $sink"
  }
  lassign $best choice
  lassign $choice node_net arrival node_x node_y
  if {$choice ne [dict get $state $sink current]} {
    ::iocb_chain $sink $buffer $index $node_net $node_x $node_y $x $y
  }
  foreach inst [concat [list $buffer] [dict get $::iocb_repeaters $sink]] {
    ::iocb_supply $inst
    $inst setDoNotTouch 1
  }
  lappend ::iocb_tap_results [list $sink $clock [$node_net getName] [llength [dict get $::iocb_repeaters $sink]]]
}
global_connect
foreach inst [$block getInsts] {
  if {![string match macro_clock_* [$inst getName]]} {
    continue
  }
  foreach pin {VDD VSS} {
    if {[[$inst findITerm $pin] getNet] eq "NULL"} {
      utl::error FLW 934 "[$inst getName]/$pin is on no net"
    }
  }
}

estimate_parasitics -placement
foreach clock {fclk lclk} {
  lassign [::clock_arrival::measure $clock] - - corner_means
  dict set means $clock [dict get $corner_means $tap_corner]
}
foreach result $::iocb_tap_results {
  lassign $result sink clock node repeaters
  set offset [expr {[::iocb_arrival $sink $clock] - [dict get $means $clock]}]
  set miss [expr {$offset - [dict get $::iocb_offset_intent $sink]}]
  utl::info FLW 932 [format "%s on %s taps %s with %d repeaters: offset %.3f ns, %+.0f ps from intent" \
    $sink $clock $node $repeaters [expr {1e9 * $offset}] [expr {1e12 * $miss}]]
}
