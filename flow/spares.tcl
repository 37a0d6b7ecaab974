# SPARE CELLS
# Sourced at the end of dft.tcl, after global placement and scan stitching.
# Groups of spare gates and flops stand over the core's logic area, so that a
# later metal-only fix finds a gate or a flop within reach of any logic site.
#
# Each group: a 2-input NAND and NOR, two inverters, a 2-to-1 multiplexer, an
# AND-OR (a21o), an OR-AND-invert (o21ai, the kit's only OR-AND gate), a
# buffer and two scan flops with reset. Every input is tied low through the
# group's own tie cells (at most 8 pins each, the kit's fanout limit), outputs
# are open. The flops' reset is tied low too, so that they hold zero and only
# their clock pins toggle. A flop's clock pin is on the tree of the domain
# whose registers are most numerous within the reach of its group, so that a
# fix that uses it moves no clock.
#
# The flops stay out of the scan chains: they hold no state of the design,
# their tied inputs give a shift path no logic to test, and a chain that
# passes through them would have to be broken again by the fix that uses one.
# A fix that takes a spare flop into the function stitches it then, with its
# scan pins on metal. The chains, their lengths and their order are those of
# the design's own registers.
#
# Gates and ties are dont_touch, so that repair neither sizes nor removes
# them and their tie nets take no buffers. The flops stay free, since the tree
# builder stops on a dont_touch sink (ODB-0370).

set block [ord::get_db_block]
set db [ord::get_db]
set core [$block getCoreArea]
set spare_pitch [ord::microns_to_dbu [expr {[info exists ::env(IOCB_SPARE_PITCH)] ? $::env(IOCB_SPARE_PITCH) : 200.0}]]
set spare_reach [ord::microns_to_dbu [expr {[info exists ::env(IOCB_SPARE_REACH)] ? $::env(IOCB_SPARE_REACH) : 150.0}]]
set spare_nudge [ord::microns_to_dbu 40]
set sample_step [ord::microns_to_dbu 10]

set spare_cells {
  nand2 sg13g2_nand2_1
  nor2 sg13g2_nor2_1
  inv_0 sg13g2_inv_1
  inv_1 sg13g2_inv_2
  mux2 sg13g2_mux2_1
  a21o sg13g2_a21o_1
  o21ai sg13g2_o21ai_1
  buf sg13g2_buf_4
  flop_0 sg13g2_sdfrbpq_1
  flop_1 sg13g2_sdfrbpq_1
}

# LOGIC SITES
# A point is a logic site if a row holds it and no macro or blockage covers
# it. The slots' soft blockages count as covered: they are kept for wiring.
set covers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend covers [$inst getBBox]
  }
}
foreach blockage [$block getBlockages] {
  lappend covers [$blockage getBBox]
}
set rows {}
foreach row [$block getRows] {
  lappend rows [$row getBBox]
}
proc ::iocb_logic_site {x y} {
  upvar #0 ::iocb_spare_covers covers ::iocb_spare_rows rows
  set in_row 0
  foreach box $rows {
    if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
      set in_row 1
      break
    }
  }
  if {!$in_row} {
    return 0
  }
  foreach box $covers {
    if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
      return 0
    }
  }
  return 1
}
set ::iocb_spare_covers $covers
set ::iocb_spare_rows $rows

set samples {}
for {set y [expr {[$core yMin] + $sample_step / 2}]} {$y < [$core yMax]} {incr y $sample_step} {
  for {set x [expr {[$core xMin] + $sample_step / 2}]} {$x < [$core xMax]} {incr x $sample_step} {
    if {[::iocb_logic_site $x $y]} {
      lappend samples [list $x $y]
    }
  }
}
if {![llength $samples]} {
  utl::error FLW 970 "no logic site found for the spare cells"
}

# CELL DENSITY
# Standard-cell area per 20 um bin on the global placement, so that each
# group takes the emptiest logic site near its place.
set bin [ord::microns_to_dbu 20]
set density {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isCore]} continue
  lassign [$inst getLocation] x y
  set key [list [expr {($x - [$core xMin]) / $bin}] [expr {($y - [$core yMin]) / $bin}]]
  dict incr density $key [expr {[$master getWidth] * [$master getHeight] / 1000}]
}
proc ::iocb_bin_area {x y} {
  upvar #0 ::iocb_spare_density density
  set core [[ord::get_db_block] getCoreArea]
  set bin [ord::microns_to_dbu 20]
  set key [list [expr {($x - [$core xMin]) / $bin}] [expr {($y - [$core yMin]) / $bin}]]
  return [expr {[dict exists $density $key] ? [dict get $density $key] : 0}]
}
set ::iocb_spare_density $density

# GROUP PLACES
# One group to each cell of a grid at the spare pitch that holds logic
# sites, at the emptiest site within 40 um of the logic sites' centre there.
# Then any logic site still beyond the reach of every group gets a group of
# its own, until none is.
set columns [expr {int(ceil(double([$core dx]) / $spare_pitch))}]
set grid_rows [expr {int(ceil(double([$core dy]) / $spare_pitch))}]
set step_x [expr {[$core dx] / $columns}]
set step_y [expr {[$core dy] / $grid_rows}]
set cells {}
foreach sample $samples {
  lassign $sample x y
  set key [list [expr {min($columns - 1, ($x - [$core xMin]) / $step_x)}] \
    [expr {min($grid_rows - 1, ($y - [$core yMin]) / $step_y)}]]
  dict lappend cells $key $sample
}
proc ::iocb_spare_spot {points} {
  set cx 0.0
  set cy 0.0
  foreach point $points {
    lassign $point x y
    set cx [expr {$cx + $x}]
    set cy [expr {$cy + $y}]
  }
  set cx [expr {$cx / [llength $points]}]
  set cy [expr {$cy / [llength $points]}]
  # The logic site nearest the centre, then the emptiest one near it
  set near ""
  foreach point $points {
    lassign $point x y
    set d [expr {hypot($x - $cx, $y - $cy)}]
    if {$near eq "" || $d < [lindex $near 0]} {
      set near [list $d $x $y]
    }
  }
  lassign $near - nx ny
  set best ""
  foreach point $points {
    lassign $point x y
    set d [expr {hypot($x - $nx, $y - $ny)}]
    if {$d > $::iocb_spare_nudge} continue
    set cost [list [::iocb_bin_area $x $y] $d]
    if {$best eq "" || [lindex $cost 0] < [lindex $best 0]
        || ([lindex $cost 0] == [lindex $best 0] && $d < [lindex $best 1])} {
      set best [list {*}$cost $x $y]
    }
  }
  return [lrange $best 2 3]
}
set ::iocb_spare_nudge $spare_nudge
set places {}
foreach key [lsort -index 1 -integer [lsort -index 0 -integer [dict keys $cells]]] {
  set points [dict get $cells $key]
  # A grid cell with under a tenth of its area in logic sites is left to its
  # neighbours' groups.
  if {[llength $points] * $sample_step * $sample_step < 0.1 * $step_x * $step_y} continue
  lappend places [::iocb_spare_spot $points]
}
proc ::iocb_farthest {samples places} {
  set worst [list -1 0 0]
  foreach sample $samples {
    lassign $sample x y
    set nearest ""
    foreach place $places {
      lassign $place px py
      set d [expr {hypot($x - $px, $y - $py)}]
      if {$nearest eq "" || $d < $nearest} {
        set nearest $d
      }
    }
    if {$nearest > [lindex $worst 0]} {
      set worst [list $nearest $x $y]
    }
  }
  return $worst
}
while {1} {
  lassign [::iocb_farthest $samples $places] distance x y
  if {$distance <= $spare_reach} break
  set points {}
  foreach sample $samples {
    lassign $sample sx sy
    if {hypot($sx - $x, $sy - $y) <= $spare_nudge} {
      lappend points $sample
    }
  }
  lappend places [::iocb_spare_spot $points]
  if {[llength $places] > 400} {
    utl::error FLW 971 "spare groups do not reach every logic site within [ord::dbu_to_microns $spare_reach] um"
  }
}

# CLOCK DOMAINS
# A register's domain is the clock port behind its clock pin (clock_port of
# dft.tcl), read once for each clock net.
set net_domain {}
set registers {}
foreach inst [$block getInsts] {
  set clk [$inst findITerm CLK]
  if {$clk eq "NULL" || [$inst findITerm SCD] eq "NULL"} continue
  set net [$clk getNet]
  if {$net eq "NULL"} continue
  if {![dict exists $net_domain [$net getName]]} {
    dict set net_domain [$net getName] [clock_port $clk]
  }
  lassign [$inst getLocation] x y
  lappend registers [list $x $y [dict get $net_domain [$net getName]]]
}
set trees {}
foreach clock {fclk lclk} {
  set mux [$block findInst u_${clock}_mux.u_cell]
  if {$mux eq "NULL"} {
    utl::error FLW 972 "no test clock mux u_${clock}_mux.u_cell"
  }
  dict set trees $clock [[$mux findITerm X] getNet]
}

# GROUPS
set lo_master [$db findMaster sg13g2_tielo]
set total_area 0
set total_cells 0
set ::iocb_spare_groups {}
set group 0
foreach place $places {
  lassign $place gx gy
  set votes {fclk 0 lclk 0}
  foreach register $registers {
    lassign $register x y domain
    if {[dict exists $votes $domain] && hypot($x - $gx, $y - $gy) <= $spare_reach} {
      dict incr votes $domain
    }
  }
  set clock [expr {[dict get $votes lclk] > [dict get $votes fclk] ? "lclk" : "fclk"}]
  set made {}
  foreach {suffix master_name} $spare_cells {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      utl::error FLW 973 "no master $master_name for the spare cells"
    }
    lappend made [odb::dbInst_create $block $master "spare_${group}_$suffix"]
  }
  # Inputs, eight to each tie cell
  set inputs {}
  foreach inst $made {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "CLK"} {
        lappend inputs $iterm
      }
    }
  }
  set ties {}
  for {set k 0} {$k * 8 < [llength $inputs]} {incr k} {
    set tie [odb::dbInst_create $block $lo_master "spare_${group}_tielo_$k"]
    set net [odb::dbNet_create $block "spare_${group}_lo_$k"]
    [$tie findITerm L_LO] connect $net
    foreach iterm [lrange $inputs [expr {8 * $k}] [expr {8 * $k + 7}]] {
      $iterm connect $net
    }
    lappend ties $tie
  }
  foreach inst $made {
    if {[$inst findITerm CLK] ne "NULL"} {
      [$inst findITerm CLK] connect [dict get $trees $clock]
    }
  }
  # A row of cells from the group's place eastward, legalized later with
  # the rest
  set x $gx
  foreach inst [concat $made $ties] {
    $inst setLocation [expr {min($x, [$core xMax] - [[$inst getMaster] getWidth])}] $gy
    $inst setPlacementStatus PLACED
    incr x [[$inst getMaster] getWidth]
    set total_area [expr {$total_area + [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight]}]
    incr total_cells
  }
  lappend ::iocb_spare_groups [list $group $clock [ord::dbu_to_microns $gx] [ord::dbu_to_microns $gy] \
    [expr {[llength $made] + [llength $ties]}]]
  incr group
}
global_connect
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} continue
  foreach pin {VDD VSS} {
    if {[[$inst findITerm $pin] getNet] eq "NULL"} {
      utl::error FLW 974 "[$inst getName]/$pin is on no net"
    }
  }
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {[string match spare_*_lo_* [$net getName]]} {
    $net setDoNotTouch 1
  }
}
lassign [::iocb_farthest $samples $places] distance
set counts {fclk 0 lclk 0}
foreach entry $::iocb_spare_groups {
  dict incr counts [lindex $entry 1]
}
utl::info FLW 975 [format "%d spare groups (%d on fclk, %d on lclk), %d cells, %.1f um2; every logic site within %.0f um of a group" \
  $group [dict get $counts fclk] [dict get $counts lclk] $total_cells \
  [expr {$total_area / 1e6}] [ord::dbu_to_microns [expr {round($distance)}]]]
