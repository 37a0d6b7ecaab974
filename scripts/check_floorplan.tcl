set db_file $::env(CHECK_DB)
set config_file [file join [file dirname [file normalize [info script]]] .. flow config.mk]
read_db $db_file
set block [ord::get_db_block]
set failures 0

proc verdict {name ok detail} {
  global failures
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

# FLOW SETTINGS
set settings {}
set config [open $config_file]
while {[gets $config line] >= 0} {
  if {[regexp {^export\s+(\w+)\s*\??=\s*(.*)$} $line -> key value]} {
    set value [string trim $value]
    while {[string index $value end] eq "\\" && [gets $config more] >= 0} {
      set value "[string trim [string range $value 0 end-1]] [string trim $more]"
    }
    dict set settings $key $value
  }
}
close $config

set layers [list [dict get $settings MIN_ROUTING_LAYER] [dict get $settings MAX_ROUTING_LAYER]]
verdict routing_layers [expr {[lindex $layers 1] eq "Metal5" && [lindex $layers 0] in {Metal1 Metal2}}] \
  "signals from [lindex $layers 0] to [lindex $layers 1]"
set cluster [expr {[regexp -- {-sink_clustering_size\s+(\d+)} [dict get $settings CTS_ARGS] - size] ? $size : 0}]
verdict cts_cluster [expr {$cluster >= 1 && $cluster <= 8}] "sink clusters of $cluster"
verdict halo_setting [expr {[dict get $settings MACRO_PLACE_HALO] eq "40 40"}] \
  "MACRO_PLACE_HALO [dict get $settings MACRO_PLACE_HALO]"

# UTILIZATION
set core [$block getCoreArea]
set core_area [expr {double([um [$core dx]]) * [um [$core dy]]}]
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller]} continue
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
  }
}
set utilization [expr {100.0 * $cell_area / $core_area}]
verdict utilization [expr {abs($utilization - 53.0) <= 5.0}] \
  [format "%.1f%% of %.0f x %.0f um (plan 53%%, within 5 points)" $utilization [um [$core dx]] [um [$core dy]]]

# MACRO ROWS
# Rows by query: posted along the south edge pins up, non-posted above it
# pins down across the channel, response along the north edge pins down, tag
# table 120 um below it pins up at its east end.
proc find_macro {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}

proc check_row {name buffer orient edge_y side} {
  set parts {}
  foreach part {u_ram_lo u_ram_hi u_ram_ext} {
    lappend parts [lindex [find_macro "*${buffer}*${part}"] 0]
  }
  if {"" in $parts} {
    verdict row_$name 0 "three macros of $buffer not found"
    return
  }
  set ok 1
  set west ""
  foreach inst $parts {
    set box [$inst getBBox]
    set y [expr {$side eq "bottom" ? [$box yMin] : [$box yMax]}]
    if {[$inst getOrient] ne $orient || abs([um $y] - $edge_y) > 1.0} {
      set ok 0
    }
    if {$west ne "" && [$box xMin] <= $west} {
      set ok 0
    }
    set west [$box xMax]
    if {[$box getDX] <= [$box getDY]} {
      set ok 0
    }
  }
  set detail {}
  foreach inst $parts {
    set box [$inst getBBox]
    lappend detail [format "%s %s (%.1f, %.1f)" [$inst getName] [$inst getOrient] [um [$box xMin]] [um [$box yMin]]]
  }
  verdict row_$name $ok [join $detail ", "]
}

set channel [dict get $settings IOCB_SOUTH_CHANNEL]
set macro_height [um [[[lindex [find_macro "*u_posted_buf*u_ram_lo"] 0] getMaster] getHeight]]
set core_ly [um [$core yMin]]
set core_uy [um [$core yMax]]
check_row posted u_posted_buf MX $core_ly bottom
check_row nonposted u_nonposted_buf [dict get $settings IOCB_NONPOSTED_ORIENT] [expr {$core_ly + $macro_height + $channel}] bottom
check_row response u_response_buf R0 $core_uy top

set tag [lindex [find_macro *] [lsearch -exact [lmap inst [find_macro *] {[$inst getMaster] getName}] RM_IHPSG13_1P_64x64_c2_bm_bist]]
set response_ext [lindex [find_macro "*u_response_buf*u_ram_ext"] 0]
if {$tag eq "" || $response_ext eq ""} {
  verdict row_tag 0 "tag table or response buffer not found"
} else {
  set box [$tag getBBox]
  set gap [expr {[um [[$response_ext getBBox] yMin]] - [um [$box yMax]]}]
  verdict row_tag [expr {[$tag getOrient] eq "MX" && abs($gap - 120.0) <= 1.0 && [$box xMax] <= [[$response_ext getBBox] xMax]}] \
    [format "%s %s, %.1f um below the response row" [$tag getName] [$tag getOrient] $gap]
}

# HALOS
# Every macro keeps 40 um free of cells beside its pin edge and the narrow
# halo beside its other edges, inside the core, and a placement blockage
# covers each of those strips.
lassign [dict get $settings MACRO_PLACE_HALO] pin_halo
set pin_halo [ord::microns_to_dbu $pin_halo]
set edge_halo [ord::microns_to_dbu [dict get $settings IOCB_EDGE_HALO]]
set intruders 0
set uncovered 0
foreach macro $macros {
  set box [$macro getBBox]
  set pins_north [expr {[$macro getOrient] in {MX R180}}]
  set south [expr {$pins_north ? $edge_halo : $pin_halo}]
  set north [expr {$pins_north ? $pin_halo : $edge_halo}]
  set x1 [expr {max([$core xMin], [$box xMin] - $edge_halo)}]
  set y1 [expr {max([$core yMin], [$box yMin] - $south)}]
  set x2 [expr {min([$core xMax], [$box xMax] + $edge_halo)}]
  set y2 [expr {min([$core yMax], [$box yMax] + $north)}]
  foreach strip [list [list $x1 $y1 $x2 [$box yMin]] [list $x1 [$box yMax] $x2 $y2] \
                      [list $x1 [$box yMin] [$box xMin] [$box yMax]] [list [$box xMax] [$box yMin] $x2 [$box yMax]]] {
    lassign $strip sx1 sy1 sx2 sy2
    if {$sx2 <= $sx1 || $sy2 <= $sy1} continue
    set covered 0
    foreach blockage [$block getBlockages] {
      if {[$blockage isSoft]} continue
      set b [$blockage getBBox]
      if {[$b xMin] <= $sx1 && [$b yMin] <= $sy1 && [$b xMax] >= $sx2 && [$b yMax] >= $sy2} {
        set covered 1
      }
    }
    if {!$covered} {
      incr uncovered
    }
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set c [$inst getBBox]
    if {[$c xMax] > $x1 && [$c xMin] < $x2 && [$c yMax] > $y1 && [$c yMin] < $y2} {
      incr intruders
    }
  }
}
verdict halos [expr {$uncovered == 0 && $intruders == 0}] \
  "[llength $macros] macros, $uncovered halo strips without a blockage, $intruders cells inside a halo"

# SLOTS
# The two inbound rows stand in the same columns, and each slot between two
# columns is at least 60 um wide and kept clear of logic by soft blockages.
set columns {}
foreach part {u_ram_lo u_ram_hi u_ram_ext} {
  set posted [lindex [find_macro "*u_posted_buf*$part"] 0]
  set nonposted [lindex [find_macro "*u_nonposted_buf*$part"] 0]
  if {$posted eq "" || $nonposted eq ""} {
    set columns {}
    break
  }
  lappend columns [list [$posted getBBox] [$nonposted getBBox]]
}
if {[llength $columns] != 3} {
  verdict slots 0 "inbound macros not found"
} else {
  set ok 1
  set detail {}
  foreach column $columns {
    lassign $column posted nonposted
    if {[$posted xMin] != [$nonposted xMin]} {
      set ok 0
    }
  }
  foreach left [lrange $columns 0 end-1] right [lrange $columns 1 end] {
    set x1 [[lindex $left 0] xMax]
    set x2 [[lindex $right 0] xMin]
    set width [um [expr {$x2 - $x1}]]
    set soft 0
    foreach blockage [$block getBlockages] {
      set b [$blockage getBBox]
      if {[$blockage isSoft] && [$b xMin] >= $x1 && [$b xMax] <= $x2} {
        incr soft
      }
    }
    set logic 0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock] || ![$inst isPlaced] || [$master getType] ne "CORE"} continue
      if {[regexp {_(buf|inv)_|_tie(hi|lo)$} [$master getName]]} continue
      set c [$inst getBBox]
      if {[$c xMax] > $x1 && [$c xMin] < $x2 && [$c yMin] < [[lindex $left 1] yMax] && [$c yMax] > [[lindex $left 0] yMin]
          && ([$c yMin] >= [[lindex $left 1] yMin] || [$c yMax] <= [[lindex $left 0] yMax])} {
        incr logic
      }
    }
    # Legalization and repair may leave a few cells in a slot; a slot that the
    # placer filled holds a hundred or more.
    if {$width < 60.0 || $soft < 2 || $logic > 20} {
      set ok 0
    }
    lappend detail [format "%.1f um wide, %d soft blockages, %d logic cells beside the macros" $width $soft $logic]
  }
  verdict slots $ok [join $detail "; "]
}

# PINS
# Each port on its planned edge, and on the planned half of it.
set die [$block getDieArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set middle [expr {$die_height / 2}]
set response_east [expr {$response_ext eq "" ? $die_width : [um [[$response_ext getBBox] xMax]]}]
set plan {
  {fclk east 0 1e9}
  {fclk_rst_n east 0 1e9}
  {lclk west 0 1e9}
  {lclk_rst_n west 0 1e9}
  {link_ready west 0 1e9}
  {link_rx_* west 0 middle}
  {link_tx_* west middle 1e9}
  {fab_req_* east 0 middle}
  {fab_prb_* east 0 middle}
  {fab_rsp_* east middle 1e9}
  {ahb_* north response_east 1e9}
  {scan_* south 0 1e9}
  {test_mode south 0 1e9}
}
set misplaced {}
set count 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set rule ""
  foreach entry $plan {
    if {[string match [lindex $entry 0] $name]} {
      set rule $entry
      break
    }
  }
  incr count
  set box [$bterm getBBox]
  if {$rule eq "" || [$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend misplaced "$name (no plan or unplaced)"
    continue
  }
  lassign $rule pattern edge low high
  set low [expr {$low eq "middle" ? $middle : ($low eq "response_east" ? $response_east : $low)}]
  set high [expr {$high eq "middle" ? $middle : $high}]
  set x [expr {([um [$box xMin]] + [um [$box xMax]]) / 2}]
  set y [expr {([um [$box yMin]] + [um [$box yMax]]) / 2}]
  switch $edge {
    west {set ok [expr {$x < 1.0 && $y >= $low && $y <= $high}]}
    east {set ok [expr {$x > $die_width - 1.0 && $y >= $low && $y <= $high}]}
    south {set ok [expr {$y < 1.0 && $x >= $low && $x <= $high}]}
    north {set ok [expr {$y > $die_height - 1.0 && $x >= $low && $x <= $high}]}
  }
  if {!$ok} {
    lappend misplaced [format "%s at (%.1f, %.1f), planned %s" $name $x $y $edge]
  }
}
verdict pins [expr {[llength $misplaced] == 0}] \
  "$count ports, [llength $misplaced] off plan [lrange $misplaced 0 4]"

# SUPPLY LAYERS
# Power stops at TopMetal1, which holds the block's supply pins.
set top_metal2 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq "TopMetal2"} {
        incr top_metal2
      }
    }
  }
}
verdict supply_layers [expr {$top_metal2 == 0}] "$top_metal2 supply shapes on TopMetal2"

# SCAN CHAINS
# A chain is followed from its scan_in port through the scan inputs (SCD) to
# its scan_out port. A register's domain is the clock port behind the test
# clock mux that feeds it, followed back through the tree and the gates.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc clock_port {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set next ""
    foreach pin {A0 CLK A} {
      set candidate [$inst findITerm $pin]
      if {$candidate ne "NULL" && $candidate ne ""} {
        set next $candidate
        break
      }
    }
    if {$next eq ""} {
      return ""
    }
    set iterm $next
  }
  return ""
}

proc next_in_chain {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      return [$iterm getInst]
    }
  }
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && [string match sg13g2_buf_* [$master getName]]} {
      set out [[$iterm getInst] findITerm X]
      if {[$out getNet] ne "NULL"} {
        set found [next_in_chain [$out getNet]]
        if {$found ne ""} {
          return $found
        }
      }
    }
  }
  return ""
}

proc reaches_port {net name} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $name} {
      return 1
    }
  }
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && [string match sg13g2_buf_* [$master getName]]} {
      set out [[$iterm getInst] findITerm X]
      if {[$out getNet] ne "NULL" && [reaches_port [$out getNet] $name]} {
        return 1
      }
    }
  }
  return 0
}

# A first synchronizer stage samples another domain's register or a
# constant (a reset synchronizer).
proc first_stage {inst} {
  set driver [driver_of [[$inst findITerm D] getNet]]
  if {$driver eq ""} {
    return 0
  }
  set source [$driver getInst]
  if {[string match sg13g2_tie* [[$source getMaster] getName]]} {
    return 1
  }
  if {[$source findITerm CLK] eq "NULL" || [$source findITerm SCD] eq "NULL"} {
    return 0
  }
  return [expr {[clock_port [$source findITerm CLK]] ne [clock_port [$inst findITerm CLK]]}]
}

# Spare flops (flow/spares.tcl) stand outside the chains. A flop counts as a
# spare only if it is named so, its D, SCD, SCE and RESET_B are driven by
# tie-low cells and its Q is open; any other flop off the chains fails.
proc spare_flop {inst} {
  if {![regexp {^spare_\d+_flop_\d+$} [$inst getName]]} {
    return 0
  }
  foreach pin {D SCD SCE RESET_B} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      return 0
    }
    set driver [driver_of [$iterm getNet]]
    if {$driver eq "" || [[[$driver getInst] getMaster] getName] ne "sg13g2_tielo"} {
      return 0
    }
  }
  set q [$inst findITerm Q]
  return [expr {$q eq "NULL" || [$q getNet] eq "NULL"}]
}
set scan_flops 0
set spare_flops 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
    if {[spare_flop $inst]} {
      incr spare_flops
    } else {
      incr scan_flops
    }
  }
}
set chains {}
set chained 0
set problems {}
for {set index 0} {[$block findBTerm "scan_in\[$index\]"] ne "NULL"} {incr index} {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set inst [next_in_chain $net]
  set domains {}
  set length 0
  set last ""
  while {$inst ne "" && $length <= $scan_flops} {
    incr length
    set last $inst
    set domain [clock_port [$inst findITerm CLK]]
    if {$domain ni $domains} {
      lappend domains $domain
    }
    set q [$inst findITerm Q]
    if {$q eq "NULL" || [$q getNet] eq "NULL"} break
    set inst [next_in_chain [$q getNet]]
  }
  if {$length == 0} continue
  incr chained $length
  lappend chains [list $index $length $domains]
  if {[llength $domains] != 1} {
    lappend problems "chain $index mixes [join $domains {, }]"
  }
  if {![reaches_port [[$last findITerm Q] getNet] "scan_out\[$index\]"]} {
    lappend problems "chain $index does not end on scan_out\[$index\]"
  }
  if {[first_stage $last]} {
    lappend problems "chain $index ends on synchronizer stage [$last getName]"
  }
}
if {[llength $chains] == 0} {
  puts "NOTE scan_chains: not stitched yet, $scan_flops scan flops"
} else {
  set summary [lmap chain $chains {format "%d:%d %s" {*}$chain}]
  verdict scan_chains [expr {[llength $chains] == 8 && [llength $problems] == 0 && $chained == $scan_flops}] \
    "[llength $chains] chains over $chained of $scan_flops scan flops ([join $summary {, }]), $spare_flops spare flops off the chains $problems"
}

if {$failures} {
  puts "check_floorplan: $failures checks failed"
  exit 1
}
puts "check_floorplan: all checks passed"
