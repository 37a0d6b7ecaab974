set block [ord::get_db_block]
set balance_corner slow
set band_width 0.35e-9
set pad_delay 0.12e-9
set far_limit [ord::microns_to_dbu 150]
set local_span [ord::microns_to_dbu 60]
set pad_master [[ord::get_db] findMaster sg13g2_buf_2]
set local_master [[ord::get_db] findMaster sg13g2_buf_4]

source [file join $::env(IOCB_FLOW_DIR) clock_tree.tcl]

set_propagated_clock [all_clocks]

source [file join $::env(IOCB_FLOW_DIR) clock_paths.tcl]

# ROW CROSSINGS
# A tree net whose driver stands above the non-posted row and whose loads lie
# in the channel below it, or the other way round, is routed round through a
# gap between the macros: clknet_leaf_328 ran 700 um from y 459 to y 244 and
# took 0.79 ns at slow on global routes. Such loads get a buffer of their own
# in the gap, on their side of the row, so that the crossing wire drives one
# input.
set crossing_master [[ord::get_db] findMaster sg13g2_buf_16]
set crossing_index 0
set crossing_step [ord::microns_to_dbu 20]
foreach clock {fclk lclk} {
  set mux [$block findInst u_${clock}_mux.u_cell]
  set queue [list [::iocb_output_net $mux]]
  set crossings {}
  while {[llength $queue]} {
    set queue [lassign $queue net]
    set driver [::iocb_driver $net]
    lassign [$driver getAvgXY] - driver_x driver_y
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set name [[$inst getMaster] getName]
      if {[string match sg13g2_buf* $name] || [string match *lgcp* $name]} {
        set out [::iocb_output_net $inst]
        if {$out ne "NULL" && [llength [$out getITerms]] > 1} {
          lappend queue $out
        }
      }
      if {[string match macro_clock_* [$inst getName]]} {
        continue
      }
      lassign [$iterm getAvgXY] - x y
      set points [::iocb_path $driver_x $driver_y $x $y]
      if {[llength $points] > 2} {
        lassign [lindex $points 2] gap_x -
        dict lappend crossings [list [$net getName] $gap_x [expr {$y < $driver_y}]] $iterm
      }
    }
  }
  dict for {key iterms} $crossings {
    lassign $key net_name gap_x below
    set net [$block findNet $net_name]
    set driver [::iocb_driver $net]
    lassign [$driver getAvgXY] - driver_x driver_y
    lassign [[lindex $iterms 0] getAvgXY] - x y
    # The buffer stands at the gap's end on the loads' side.
    set gap_y ""
    dict for {band gaps} $::iocb_row_gaps {
      lassign $band low high
      if {min($driver_y, $y) < $low && max($driver_y, $y) > $high} {
        set gap_y [expr {$below ? $low - $crossing_step : $high + $crossing_step}]
        break
      }
    }
    set buffer [odb::dbInst_create $block $crossing_master "clock_crossing_buffer_$crossing_index"]
    $buffer setLocation $gap_x $gap_y
    $buffer setPlacementStatus PLACED
    set crossing_net [odb::dbNet_create $block "clock_crossing_$crossing_index"]
    $crossing_net setSigType CLOCK
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $crossing_net
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $crossing_net
    utl::info FLW 946 "$clock net $net_name: [llength $iterms] loads across the macro row buffered at\
      ([ord::dbu_to_microns $gap_x], [ord::dbu_to_microns $gap_y])"
    incr crossing_index
  }
}
utl::info FLW 947 "$crossing_index clock nets buffered at their row crossings"

# LOCAL BUFFERS
# The tree builder hangs a register that no cluster takes on a trunk net, and
# the wire repair leaves registers up to 400 um from their driver. Both see
# slow clock edges. Such registers get a buffer of their own beside them,
# shared by those within 60 um on the same net.
set local_index 0
foreach clock {fclk lclk} {
  dict for {net_name leaf} [::iocb_leaf_nets $clock] {
    lassign $leaf registers branches
    set net [$block findNet $net_name]
    set driver [::iocb_driver $net]
    lassign [$driver getAvgXY] - driver_x driver_y
    set distant {}
    foreach iterm $registers {
      lassign [$iterm getAvgXY] - x y
      if {$branches || abs($x - $driver_x) + abs($y - $driver_y) > $far_limit} {
        lappend distant [list $iterm $x $y]
      }
    }
    while {[llength $distant]} {
      set distant [lassign $distant seed]
      lassign $seed - seed_x seed_y
      set group [list [lindex $seed 0]]
      set rest {}
      foreach entry $distant {
        lassign $entry iterm x y
        if {[llength $group] < 8 && abs($x - $seed_x) + abs($y - $seed_y) <= $local_span} {
          lappend group $iterm
        } else {
          lappend rest $entry
        }
      }
      set distant $rest
      set buffer [odb::dbInst_create $block $local_master "clock_local_buffer_$local_index"]
      $buffer setLocation $seed_x $seed_y
      $buffer setPlacementStatus PLACED
      set local_net [odb::dbNet_create $block "clock_local_$local_index"]
      $local_net setSigType CLOCK
      foreach iterm $group {
        $iterm disconnect
        $iterm connect $local_net
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $local_net
      incr local_index
    }
  }
}
utl::info FLW 940 "$local_index local clock buffers for distant and trunk registers"

# LATE LEAVES
# A leaf far later than its domain's median, such as one hung from a node
# above a macro row and reached through a gap, a macro clock pin left on the
# tree or a clock gate with late registers, moves its driver's input to an
# earlier node of the same gate's tree, which brings the leaf closest to the
# median. A tap beyond 300 um is reached through repeaters every 300 um along
# the path round the macro rows. Padding cannot mend such a leaf.
set late_limit 0.25e-9
set tap_reach [ord::microns_to_dbu 1200]
set repeater_step [ord::microns_to_dbu 300]
set wire_delay [expr {0.45e-9 / [ord::microns_to_dbu 1000]}]
set repeater_master [[ord::get_db] findMaster sg13g2_buf_8]
set repeater_index 0
::iocb_global_estimate
set arrivals [::iocb_register_arrivals]
set moved 0
foreach clock {fclk lclk} {
  set leaves [::iocb_leaf_nets $clock]
  set times {}
  dict for {net_name leaf} $leaves {
    set time [::iocb_leaf_arrival $arrivals $clock [lindex $leaf 0]]
    if {$time ne ""} {
      dict set times $net_name $time
    }
  }
  set sorted [lsort -real [dict values $times]]
  set middle [lindex $sorted [expr {[llength $sorted] / 2}]]
  set tree [::iocb_tree_nets $clock]
  # A macro clock pin left on the tree counts as a leaf of its own net. The
  # south band's pins scheduled at zero hung 15 levels down behind the tree
  # builder's delay buffers and came out 0.31 to 0.40 ns after the fclk mean
  # at slow, later than any register (run rc8).
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![string match *_CLK [[$iterm getMTerm] getName]]
          || ![dict exists $tree [$net getName]]} {
        continue
      }
      set driver [::iocb_driver $net]
      if {$driver eq "NULL" || [string match macro_clock_* [[$driver getInst] getName]]} {
        continue
      }
      set time [::iocb_pin_arrival $iterm $clock]
      if {$time ne "" && (![dict exists $times [$net getName]] || $time > [dict get $times [$net getName]])} {
        dict set times [$net getName] $time
      }
    }
  }
  # A clock gate whose registers come late counts as a leaf too, at the mean
  # of the registers below it, and moves its clock input to an earlier node of
  # the tree above it. The gate of u_link_ingress.first_be, cloned into the
  # channel, took its clock from a last-level leaf above the non-posted row
  # through a slot 500 um east, and its registers came 0.35 ns after the lclk
  # mean on the routed extraction (run rc9).
  set gate_registers {}
  dict for {net_name leaf} $leaves {
    if {[dict exists $tree $net_name]} {
      set gate [lindex [dict get $tree $net_name] 0]
      if {$gate ne "root"} {
        dict lappend gate_registers $gate {*}[lindex $leaf 0]
      }
    }
  }
  dict for {gate registers} $gate_registers {
    set time [::iocb_leaf_arrival $arrivals $clock $registers]
    set out [::iocb_output_net [$block findInst $gate]]
    if {$time ne "" && $out ne "NULL" && $time >= $middle + $late_limit && ![dict exists $times [$out getName]]} {
      dict set times [$out getName] $time
    }
  }
  set node_times {}
  dict for {net_name node} $tree {
    set time [::iocb_pin_arrival [lindex $node 1] $clock]
    if {$time ne ""} {
      dict set node_times $net_name $time
    }
  }
  dict for {net_name time} $times {
    if {$time < $middle + $late_limit || ![dict exists $tree $net_name]} {
      continue
    }
    set driver_inst [[::iocb_driver [$block findNet $net_name]] getInst]
    set input [::iocb_clock_input $driver_inst]
    set input_time [::iocb_pin_arrival $input $clock]
    set source_name [[$input getNet] getName]
    if {$input_time eq "" || ![dict exists $tree $source_name]} {
      continue
    }
    set gate [lindex [dict get $tree $source_name] 0]
    lassign [$input getAvgXY] - x y
    set best ""
    dict for {node_name node} $tree {
      lassign $node node_gate node_driver
      if {$node_gate ne $gate || $node_name eq $source_name || ![dict exists $node_times $node_name]} {
        continue
      }
      # Only the tree's own strong buffers take a tap. A clock gate's output
      # slowed its whole branch by 0.3 ns with one more load, and the mux,
      # the pads, the local buffers and the repeater chains are as weak or
      # as late.
      set node_inst [$node_driver getInst]
      if {![regexp {^sg13g2_buf_(8|16)$} [[$node_inst getMaster] getName]]
          || [regexp {^(clock_pad_|clock_local_|clock_leaf_|macro_clock_)} [$node_inst getName]]} {
        continue
      }
      set node_net [$block findNet $node_name]
      if {[llength [$node_net getITerms]] > 8} {
        continue
      }
      # A node that feeds a macro clock chain keeps its load, so that the
      # chain's offset stays where the tree stage tuned it.
      set feeds_chain 0
      foreach iterm [$node_net getITerms] {
        if {[string match macro_clock_* [[$iterm getInst] getName]]} {
          set feeds_chain 1
        }
      }
      if {$feeds_chain} {
        continue
      }
      set node_time [dict get $node_times $node_name]
      if {$node_time >= $input_time} {
        continue
      }
      lassign [$node_driver getAvgXY] - node_x node_y
      set distance [::iocb_distance $node_x $node_y $x $y]
      if {$distance > $tap_reach} {
        continue
      }
      set estimate [expr {$node_time + $wire_delay * $distance + ($time - $input_time)}]
      set cost [expr {abs($estimate - $middle) + $wire_delay * $distance / 9}]
      if {$best eq "" || $cost < $best_cost} {
        set best $node_net
        set best_cost $cost
        set best_estimate $estimate
      }
    }
    if {$best eq "" || $best_estimate > $time - 0.1e-9} {
      continue
    }
    $input disconnect
    lassign [[::iocb_driver $best] getAvgXY] - node_x node_y
    set count [expr {int([::iocb_distance $node_x $node_y $x $y] / $repeater_step)}]
    set net $best
    for {set k 1} {$k <= $count} {incr k} {
      set repeater [odb::dbInst_create $block $repeater_master "clock_leaf_repeater_$repeater_index"]
      $repeater setLocation {*}[::iocb_path_point $node_x $node_y $x $y [expr {double($k) / ($count + 1)}]]
      $repeater setPlacementStatus PLACED
      [$repeater findITerm A] connect $net
      set net [odb::dbNet_create $block "clock_leaf_$repeater_index"]
      $net setSigType CLOCK
      [$repeater findITerm X] connect $net
      incr repeater_index
    }
    $input connect $net
    incr moved
    utl::info FLW 944 [format "%s leaf %s from %s to %s: %.3f ns, %.3f ns expected" $clock $net_name \
      $source_name [$best getName] [expr {1e9 * $time}] [expr {1e9 * $best_estimate}]]
  }
}
utl::info FLW 945 "$moved late leaves moved to earlier nodes"

# LEAF BALANCING
# Leaf arrivals are brought into a band of 0.35 ns. Each leaf below the band
# needs a number of pad buffers of about 0.11 ns each, and the pads go as
# high in the tree as every leaf below a node needs them, so that a whole
# early branch, such as one without a clock gate, shares its pads. The band's
# floor is set where the fewest pads are needed, a leaf left above it costing
# as much as 100 pads. Its ceiling is the specification's insertion delay
# (3.0 ns fclk, 2.7 ns lclk) on these global routes, which read 10 to 15%
# later than the routed extraction at the latest sinks.
set ceilings {fclk 3.0e-9 lclk 2.7e-9}
set pad_index 0
set padded {}
set floors {}

proc ::iocb_pad {input count} {
  upvar #0 ::iocb_pad_master pad_master
  set block [ord::get_db_block]
  set inst [$input getInst]
  lassign [$inst getLocation] x y
  for {set k 0} {$k < $count} {incr k} {
    set source [$input getNet]
    set pad [odb::dbInst_create $block $pad_master "clock_pad_buffer_$::iocb_pad_index"]
    $pad setLocation $x $y
    $pad setPlacementStatus PLACED
    set pad_net [odb::dbNet_create $block "clock_pad_$::iocb_pad_index"]
    $pad_net setSigType CLOCK
    $input disconnect
    [$pad findITerm A] connect $source
    [$pad findITerm X] connect $pad_net
    $input connect $pad_net
    incr ::iocb_pad_index
  }
}
set ::iocb_pad_master $pad_master
set ::iocb_pad_index 0

# Pads each leaf below a floor needs, then each net's share: the least that
# every leaf below it needs, less what its parent already gives. Returns the
# pads placed and each leaf's need.
proc ::iocb_pad_tree {clock clock_times band_floor pad_delay} {
  set tree [::iocb_tree_nets $clock]
  set need {}
  dict for {net_name time} $clock_times {
    set count 0
    if {$time < $band_floor - 0.5 * $pad_delay} {
      set count [expr {min(8, int(round(($band_floor - $time) / $pad_delay)))}]
    }
    dict set need $net_name $count
  }
  set leaf_need $need
  set parents {}
  dict for {net_name node} $tree {
    set input [::iocb_clock_input [[lindex $node 1] getInst]]
    if {$input ne "NULL" && [dict exists $tree [[$input getNet] getName]]} {
      dict set parents $net_name [[$input getNet] getName]
    }
  }
  set order [dict keys $tree]
  foreach net_name [lreverse $order] {
    if {![dict exists $need $net_name] || ![dict exists $parents $net_name]} {
      continue
    }
    set parent [dict get $parents $net_name]
    set value [dict get $need $net_name]
    if {![dict exists $need $parent] || [dict get $need $parent] > $value} {
      dict set need $parent $value
    }
  }
  set pads_before $::iocb_pad_index
  foreach net_name $order {
    if {![dict exists $need $net_name] || ![dict exists $parents $net_name]} {
      continue
    }
    set parent [dict get $parents $net_name]
    set above [expr {[dict exists $need $parent] && [dict exists $parents $parent] ? [dict get $need $parent] : 0}]
    set count [expr {[dict get $need $net_name] - $above}]
    if {$count > 0} {
      ::iocb_pad [::iocb_clock_input [[lindex [dict get $tree $net_name] 1] getInst]] $count
    }
  }
  return [list [expr {$::iocb_pad_index - $pads_before}] $leaf_need]
}

for {set round 0} {$round < 4} {incr round} {
  ::iocb_global_estimate
  set arrivals [::iocb_register_arrivals]
  set leaf_times {}
  foreach clock {fclk lclk} {
    dict for {net_name leaf} [::iocb_leaf_nets $clock] {
      set time [::iocb_leaf_arrival $arrivals $clock [lindex $leaf 0]]
      if {$time ne ""} {
        dict set leaf_times $clock $net_name $time
      }
    }
  }

  # The stage delay is measured again on the leaves padded in the round before.
  set steps {}
  dict for {key entry} $padded {
    lassign $key clock net_name
    lassign $entry before count
    if {[dict exists $leaf_times $clock $net_name]} {
      lappend steps [expr {([dict get $leaf_times $clock $net_name] - $before) / $count}]
    }
  }
  # A median outside 60 to 200 ps, which leaves whose pads went to no node
  # can give, keeps the value before.
  if {[llength $steps]} {
    set measured [lindex [lsort -real $steps] [expr {[llength $steps] / 2}]]
    utl::info FLW 943 [format "pad buffer delay %.0f ps at %s over %d leaves" [expr {1e12 * $measured}] \
      $balance_corner [llength $steps]]
    if {$measured >= 0.06e-9 && $measured <= 0.2e-9} {
      set pad_delay $measured
    }
  }
  set padded {}

  set changed 0
  foreach clock {fclk lclk} {
    set clock_times [dict get $leaf_times $clock]
    if {$round == 0} {
      set best_cost ""
      set ceiling [dict get $ceilings $clock]
      foreach floor [lsort -real [dict values $clock_times]] {
        if {$floor + $band_width > $ceiling} {
          break
        }
        set cost 0
        dict for {net_name time} $clock_times {
          if {$time < $floor} {
            set cost [expr {$cost + ceil(($floor - $time) / $pad_delay)}]
          } elseif {$time > $floor + $band_width} {
            set cost [expr {$cost + 100}]
          }
        }
        if {$best_cost eq "" || $cost < $best_cost} {
          set best_cost $cost
          dict set floors $clock $floor
        }
      }
    }
    set band_floor [dict get $floors $clock]

    lassign [::iocb_pad_tree $clock $clock_times $band_floor $pad_delay] pads need
    if {$pads} {
      incr changed
    }
    set high 0
    dict for {net_name time} $clock_times {
      if {$time > $band_floor + $band_width} {
        incr high
      }
    }
    dict for {net_name time} $clock_times {
      if {[dict get $need $net_name] > 0} {
        dict set padded [list $clock $net_name] [list $time [dict get $need $net_name]]
      }
    }
    utl::info FLW 941 [format "%s round %d: band %.3f to %.3f ns at %s, %d pads, %d leaves above the band" \
      $clock $round [expr {1e9 * $band_floor}] [expr {1e9 * ($band_floor + $band_width)}] $balance_corner \
      $pads $high]
  }
  if {!$changed} {
    break
  }
}
set pad_index $::iocb_pad_index
set ::iocb_pad_delay $pad_delay
utl::info FLW 942 "$pad_index clock pad buffers"

# OFFSET TAPS
# The macro clock pins' taps from the tree stage are chosen again on global
# routes, with the balanced tree's means.
set ::iocb_offset_route global
source $::env(IOCB_CLOCK_OFFSETS)
detailed_placement
check_placement -verbose
global_route -end_incremental
estimate_parasitics -placement

# The port budgets keep the reference register that the tree stage chose,
# since OpenSTA cannot replace an input delay that has a reference pin: read
# again here, the constraints crashed the timer (ORD-2018). Sign-off chooses
# its own register nearest the mean.
