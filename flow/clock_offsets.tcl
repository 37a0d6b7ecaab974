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

# PARASITICS
# The taps are first chosen on placement estimates after the tree is built,
# and chosen again on global routes before the routing stage, where the
# wires round the macro rows are known.
if {![info exists ::iocb_offset_route]} {
  set ::iocb_offset_route placement
}
# Placement estimates and global routes both read the register trees slower,
# against the short macro chains, than the routed extraction does: routed
# offsets came out 0.7 to 0.9 of their tuned value (release 1.0 on
# placement, run r8 on global routes; fclk mean 2.330 ns there against 1.975
# ns routed). An offset scales with its domain's mean, as it does across
# corners, so the taps aim at 1/0.85 of the intent.
set ::iocb_offset_scale [expr {1.0 / 0.85}]
proc ::iocb_offset_estimate {} {
  if {$::iocb_offset_route eq "global"} {
    ::iocb_global_estimate
  } else {
    estimate_parasitics -placement
  }
}

source [file join $::env(IOCB_FLOW_DIR) clock_paths.tcl]

set_propagated_clock [all_clocks]
::iocb_offset_estimate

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
    # The mux is too weak to drive more than the tree's own root buffer, and
    # the pads and local buffers of the balanced tree are too weak for a tap.
    if {$driver eq "" || $net eq $root
        || [regexp {^(clock_pad|clock_local|clock_leaf|macro_clock)_} [[$driver getInst] getName]]} {
      continue
    }
    lassign [$driver getAvgXY] - x y
    set name "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
    lappend nodes [list $net [::iocb_arrival $name $clock] $x $y $loads]
  }
  return $nodes
}

# MEANS
# Register means of both domains at the tap corner, from one pass over the
# registers.
proc ::iocb_means {} {
  set means {}
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    set times {}
    dict for {pin corners} $pins {
      lappend times [dict get $corners $::iocb_tap_corner]
    }
    dict set means $clock [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  }
  return $means
}

set means {}
set means [::iocb_means]

# HANG THE MACRO CLOCK PINS
# Each pin gets a buffer of its own just outside the macro's halo, in the
# channel that its pins face. The buffer's input taps the node of its own
# domain's tree that brings the pin closest to its scheduled arrival, through
# repeaters every 300 um when the node is far (or a branch, see BRANCHES).
# Taps are chosen again from the measured delay until the error settles.

# The chains of an earlier pass are found by name, with their clock from the
# mux that they lead back to.
proc ::iocb_chain_clock {inst} {
  while {1} {
    set input [::iocb_clock_input_pin $inst]
    if {$input eq "NULL"} {
      return ""
    }
    set driver ""
    foreach iterm [[$input getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {[regexp {^u_(fclk|lclk)_mux\.u_cell$} [$driver getName] -> clock]} {
      return $clock
    }
    set inst $driver
  }
}

proc ::iocb_clock_input_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return $iterm
    }
  }
  return "NULL"
}

set hangs {}
set ::iocb_repeaters {}
set ::iocb_chain_kinds {}
if {$::iocb_offset_route eq "placement"} {
  set index 0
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
} else {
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
    set clock [::iocb_chain_clock $buffer]
    if {$sink eq "" || $clock eq ""} {
      utl::error FLW 935 "[$buffer getName] drives no macro clock pin of fclk or lclk"
    }
    set repeaters {}
    for {set k 1} {[set repeater [$block findInst "macro_clock_repeater_${index}_$k"]] ne "NULL"} {incr k} {
      lappend repeaters $repeater
    }
    foreach inst [concat [list $buffer] $repeaters] {
      $inst setDoNotTouch 0
    }
    dict set ::iocb_repeaters $sink $repeaters
    # A branch keeps its kind: its repeaters' nets carry the branch rule.
    set kind chain
    if {[llength $repeaters] && [[[[lindex $repeaters 0] findITerm X] getNet] getNonDefaultRule] ne "NULL"} {
      set kind branch
    }
    dict set ::iocb_chain_kinds $sink $kind
    lassign [$buffer getLocation] x y
    dict set hangs $sink [list $buffer $clock $index $x $y]
  }
}

# Repeaters between a tree node and a pin's own buffer, evenly spaced on the
# line between them.
set repeater_step [ord::microns_to_dbu 300]

# BRANCHES
# A chain of sg13g2_buf_8 every 300 um costs about 156 ps a stage at slow on
# placement estimates, 0.59 ns/mm, of which the wire is some 15 ps: the
# repeaters' own delay binds, not the wire. From the tree's first buffer
# (0.50 ns at slow), u_response_buf.u_ram_lo/A_CLK, 2.0 mm away, came 0.41 ns
# after its target (release 1.2 flow, tree stage). A pin that no chain can
# reach in time gets a branch instead: its first repeater stands at the node,
# so that the tree sees one input pin, and the rest every 600 um are
# sg13g2_buf_16 on wires twice as far apart as the default (rule
# iocb_clock_branch on Metal2 to Metal5, the spacing of the tree's own rule),
# which halves their coupling. Wires of double width as well, to halve their
# resistance, left three of the branch's nets open at their cells' pins in
# the routed database, with six minimum-area faults (run rc12). With the
# thin-metal estimate (2.5 ohm/um,
# 0.16 fF/um at slow) the step of least delay per length for a 100 ps
# repeater is sqrt(2 x 100 ps / rc) = 700 um; 600 um
# keeps the wire's slew at the next repeater well under 150 ps. A stage then
# costs about 170 ps, 0.28 ns/mm.
set ::iocb_branch_step [ord::microns_to_dbu 600]
set ::iocb_branch_master sg13g2_buf_16
set ::iocb_branch_delay [expr {0.28e-9 / [ord::microns_to_dbu 1000]}]
set ::iocb_branch_fixed 0.08e-9
set ::iocb_branch_rule iocb_clock_branch
if {[$block findNonDefaultRule $::iocb_branch_rule] eq "NULL"} {
  create_ndr -name $::iocb_branch_rule -spacing {Metal2:Metal5 *2}
}
proc ::iocb_kind_count {kind distance} {
  if {$kind eq "branch"} {
    return [expr {1 + int($distance / $::iocb_branch_step)}]
  }
  return [expr {int($distance / $::iocb_repeater_step)}]
}
proc ::iocb_kind_delay {kind distance} {
  if {$kind eq "branch"} {
    return [expr {$::iocb_branch_fixed + $::iocb_branch_delay * $distance}]
  }
  return [expr {$::iocb_chain_delay * $distance}]
}
# A chain keeps its repeaters when it is tapped again, since the global
# router's incremental mode fails on cells and nets deleted under it. Only a
# chain on placement estimates gives up repeaters.
proc ::iocb_chain {sink buffer index node_net node_x node_y x y} {
  global iocb_repeaters
  set block [ord::get_db_block]
  set kind [dict get $::iocb_chain_kinds $sink]
  set count [::iocb_kind_count $kind [::iocb_distance $x $y $node_x $node_y]]
  set master [expr {$kind eq "branch" ? $::iocb_branch_master : "sg13g2_buf_8"}]
  set old {}
  if {[dict exists $iocb_repeaters $sink]} {
    set old [dict get $iocb_repeaters $sink]
  }
  while {[llength $old] > $count} {
    set repeater [lindex $old end]
    set old [lrange $old 0 end-1]
    set out [[$repeater findITerm X] getNet]
    odb::dbInst_destroy $repeater
    odb::dbNet_destroy $out
  }
  set repeaters {}
  set net $node_net
  for {set k 1} {$k <= $count} {incr k} {
    set fraction [expr {double($k) / ($count + 1)}]
    if {$kind eq "branch"} {
      set fraction [expr {double($k - 1) / $count}]
    }
    if {$k <= [llength $old]} {
      set repeater [lindex $old [expr {$k - 1}]]
      [$repeater findITerm A] disconnect
      set out [[$repeater findITerm X] getNet]
    } else {
      set repeater [odb::dbInst_create $block [[ord::get_db] findMaster $master] \
        "macro_clock_repeater_${index}_$k"]
      set out [odb::dbNet_create $block "macro_clock_${index}_$k"]
      $out setSigType CLOCK
      [$repeater findITerm X] connect $out
      if {$kind eq "branch"} {
        $out setNonDefaultRule [$block findNonDefaultRule $::iocb_branch_rule]
      }
    }
    $repeater setLocation {*}[::iocb_path_point $node_x $node_y $x $y $fraction]
    $repeater setPlacementStatus PLACED
    [$repeater findITerm A] connect $net
    set net $out
    lappend repeaters $repeater
  }
  set input [$buffer findITerm A]
  if {[$input getNet] ne "NULL"} {
    $input disconnect
  }
  $input connect $net
  dict set iocb_repeaters $sink $repeaters
}
set ::iocb_repeater_step $repeater_step

# Every pin is retapped in each round, then the whole design is timed once.
sta::worst_slack_cmd max
set nodes {}
foreach clock {fclk lclk} {
  set mux [$block findInst u_${clock}_mux.u_cell]
  foreach iterm [$mux getITerms] {
    if {[$iterm isOutputSignal]} {
      dict set nodes $clock [tree_nodes [$iterm getNet] $clock]
      # A branch may also start at the mux itself: its first repeater stands
      # beside the mux, one more input pin beside the tree's root buffer.
      lassign [$iterm getAvgXY] - x y
      set name "[$mux getName]/[[$iterm getMTerm] getName]"
      dict lappend nodes $clock [list [$iterm getNet] [::iocb_arrival $name $clock] $x $y \
        [llength [[$iterm getNet] getITerms]] root]
    }
  }
}
proc ::iocb_node_allowed {node kind} {
  return [expr {[lindex $node 5] ne "root" || $kind eq "branch"}]
}
set chain_delay [expr {0.45e-9 / [ord::microns_to_dbu 1000]}]
set chain_penalty [expr {0.05e-9 / [ord::microns_to_dbu 1000]}]
set ::iocb_chain_delay $chain_delay
proc ::iocb_offset_measure {state_name means_name hangs} {
  upvar $state_name state
  upvar $means_name means
  set chain_delay $::iocb_chain_delay
  set tap_corner $::iocb_tap_corner
  ::iocb_offset_estimate
  set means [::iocb_means]
  dict for {sink hang} $hangs {
    lassign $hang buffer clock index x y
    set entry [dict get $state $sink]
    lassign [dict get $entry current] node_net arrival node_x node_y
    set target [expr {[dict get $means $clock] + $::iocb_offset_scale * [dict get $::iocb_offset_intent $sink]}]
    set achieved [::iocb_arrival $sink $clock]
    set miss [expr {$achieved - $target}]
    dict set entry miss $miss
    if {[dict get $entry best] eq "" || abs($miss) < abs([lindex [dict get $entry best] 1])} {
      dict set entry best [list [dict get $entry current] $miss]
    }
    dict set entry base [expr {$achieved - $arrival \
      - [::iocb_kind_delay [dict get $::iocb_chain_kinds $sink] [::iocb_distance $x $y $node_x $node_y]]}]
    dict set state $sink $entry
  }
}

set state {}
dict for {sink hang} $hangs {
  dict set state $sink [dict create base 0.15e-9 tried {} best {} current {} miss 1.0]
}

# A chain of an earlier pass starts from its own tap, measured first.
if {$::iocb_offset_route ne "placement"} {
  dict for {sink hang} $hangs {
    lassign $hang buffer clock
    set first [lindex [concat [dict get $::iocb_repeaters $sink] [list $buffer]] 0]
    set tap [[$first findITerm A] getNet]
    set current [lsearch -inline -index 0 [dict get $nodes $clock] $tap]
    if {$current eq ""} {
      utl::error FLW 936 "$sink taps [$tap getName], which is no node of the $clock tree"
    }
    dict set state $sink current $current
    dict set state $sink tried [list [$tap getName]]
  }
  ::iocb_offset_measure state means $hangs
}
# On placement, a pin is a branch if no chain from any node of its tree can
# bring it within 250 ps of its target, with the chain's base of 0.15 ns
# (the tag table's chain, predicted 146 ps late so, came within 35 ps).
if {$::iocb_offset_route eq "placement"} {
  dict for {sink hang} $hangs {
    lassign $hang buffer clock index x y
    set target [expr {[dict get $means $clock] + $::iocb_offset_scale * [dict get $::iocb_offset_intent $sink]}]
    set earliest ""
    foreach node [dict get $nodes $clock] {
      if {![::iocb_node_allowed $node chain]} continue
      lassign $node node_net arrival node_x node_y
      set time [expr {$arrival + 0.15e-9 + $chain_delay * [::iocb_distance $x $y $node_x $node_y]}]
      if {$earliest eq "" || $time < $earliest} {
        set earliest $time
      }
    }
    set kind chain
    if {$earliest ne "" && $earliest > $target + 0.25e-9} {
      set kind branch
      utl::info FLW 938 [format "%s: the earliest chain would come %.0f ps after the target, so it gets a branch" \
        $sink [expr {1e12 * ($earliest - $target)}]]
    }
    dict set ::iocb_chain_kinds $sink $kind
  }
}
# Each round on global routes takes minutes, so the trim stops after three.
set rounds [expr {$::iocb_offset_route eq "global" ? 3 : 6}]
for {set round 0} {$round < $rounds} {incr round} {
  set pending 0
  dict for {sink hang} $hangs {
    lassign $hang buffer clock index x y
    set entry [dict get $state $sink]
    if {abs([dict get $entry miss]) <= $tap_tolerance} {
      continue
    }
    set target [expr {[dict get $means $clock] + $::iocb_offset_scale * [dict get $::iocb_offset_intent $sink]}]
    set choice ""
    set choice_cost 1.0
    foreach node [dict get $nodes $clock] {
      if {![::iocb_node_allowed $node [dict get $::iocb_chain_kinds $sink]]} continue
      lassign $node node_net arrival node_x node_y
      set loads [expr {[llength [$node_net getITerms]] - 1}]
      if {$loads >= $tap_fanout || [lsearch -exact [dict get $entry tried] [$node_net getName]] >= 0} {
        continue
      }
      set distance [::iocb_distance $x $y $node_x $node_y]
      set kind [dict get $::iocb_chain_kinds $sink]
      if {$::iocb_offset_route eq "global" \
          && [::iocb_kind_count $kind $distance] < [llength [dict get $::iocb_repeaters $sink]]} {
        continue
      }
      set cost [expr {abs($arrival + [dict get $entry base] + [::iocb_kind_delay $kind $distance] - $target) \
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
    utl::info FLW 937 [format "round %d: %s %+.0f ps from intent, tapped to %s" $round $sink \
      [expr {1e12 * [dict get $entry miss]}] [$node_net getName]]
    dict lappend entry tried [$node_net getName]
    dict set entry current $choice
    dict set state $sink $entry
    incr pending
  }
  if {!$pending} {
    break
  }

  # Taps load the tree, so the means are measured again.
  ::iocb_offset_measure state means $hangs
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
  lappend ::iocb_tap_results [list $sink $clock [$node_net getName] [llength [dict get $::iocb_repeaters $sink]] \
    [dict get $::iocb_chain_kinds $sink]]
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

::iocb_offset_estimate
set means [::iocb_means]
foreach result $::iocb_tap_results {
  lassign $result sink clock node repeaters kind
  set offset [expr {[::iocb_arrival $sink $clock] - [dict get $means $clock]}]
  set miss [expr {$offset - $::iocb_offset_scale * [dict get $::iocb_offset_intent $sink]}]
  utl::info FLW 932 [format "%s on %s taps %s with %d repeaters (%s): offset %.3f ns, %+.0f ps from intent" \
    $sink $clock $node $repeaters $kind [expr {1e9 * $offset}] [expr {1e12 * $miss}]]
}
