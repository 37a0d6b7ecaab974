set block [ord::get_db_block]
set core [$block getCoreArea]

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# TEST CLOCK MUXES
# Placement pulls both muxes toward scan_clk in the south band's west slot. Each goes
# back to its own clock port, so that its tree starts where the clock enters.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set scheduled {}
set intent [open $::env(IOCB_SKEW_INTENT)]
gets $intent
while {[gets $intent line] >= 0} {
  lassign [split $line ,] sink offset
  if {$sink ne ""} {
    dict set scheduled $sink $offset
  }
}
close $intent
set ::iocb_macro_clock_pins {}
foreach clock {fclk lclk} {
  set port [$block findBTerm $clock]
  set mux [[lindex [[$port getNet] getITerms] 0] getInst]
  set port_box [$port getBBox]
  set width [[$mux getMaster] getWidth]
  set x [expr {max([$core xMin] + 4 * $row_height,
                   min([$core xMax] - $width - 4 * $row_height, [$port_box xMin]))}]
  set x [expr {[$core xMin] + $site_width * round(double($x - [$core xMin]) / $site_width)}]
  set y [expr {[$core yMin] + $row_height * round(double([$port_box yMin] - [$core yMin]) / $row_height)}]
  # The tree builder moves a placed mux to the middle of the scan_clk tree's
  # sinks, 1,100 um from lclk's port, so the mux is fixed where it stands.
  # A fixed cell keeps its orientation, so it takes the one of its row to
  # meet the rails the right way round.
  foreach row [$block getRows] {
    if {[lindex [$row getOrigin] 1] == $y} {
      $mux setOrient [$row getOrient]
    }
  }
  $mux setLocation $x $y
  $mux setPlacementStatus FIRM
  utl::info FLW 920 "$clock mux [$mux getName] moved to [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]"

  # MACRO CLOCK PINS
  # The tree builder ignores set_clock_latency on pins. A pin with a scheduled
  # offset is taken off the tree here and hung on it early by
  # clock_offsets.tcl; a pin scheduled at zero stays on the tree, which
  # balances it with the registers. Taken off the tree and hung at zero, the
  # south band's pins missed their intent by up to 0.68 ns on global routes
  # (run cts2), so they stay on it, and clock_balance.tcl moves those that
  # come out late to earlier nodes as it does late register leaves.
  set tree [[output_iterm $mux] getNet]
  foreach iterm [$tree getITerms] {
    set inst [$iterm getInst]
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set sink "[$inst getName]/[[$iterm getMTerm] getName]"
    if {![dict exists $scheduled $sink]} {
      utl::error FLW 924 "$sink has no scheduled offset in [file tail $::env(IOCB_SKEW_INTENT)]"
    }
    if {[dict get $scheduled $sink] == 0.0} {
      continue
    }
    lappend ::iocb_macro_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] $clock [$tree getName]]
    $iterm disconnect
  }
}
utl::info FLW 921 "[llength $::iocb_macro_clock_pins] macro clock pins taken off the trees"

# CLOCK GATES ON EACH SIDE OF A MACRO ROW
# Placement puts a clock gate near its enable logic, which can lie across a
# macro row from some of the registers that the gate clocks. The gate of
# u_link_ingress.first_be (_30304_) stood above the non-posted row with two
# of its registers, the other eight in the channel below, and that branch
# reached the channel through the row's west slot, 0.47 ns after the lclk
# mean at slow (release 1.1). Moving the gate to its registers' centre put
# it inside the row, and legalization put it back above (run rc8). So a
# gate whose registers lie on both sides of a macro row is cloned: each
# side's registers get a gate of their own, with the same clock, enable and
# scan-enable nets, so that the tree reaches each group on its own side
# and the function is unchanged (sign-off's equiv and rtl checks prove clock
# gates as enables). A gate, first or cloned, whose group's centre lies
# more than 200 um from it is moved to that centre before the tree is built.
source [file join $::env(IOCB_FLOW_DIR) clock_paths.tcl]
# Rows that span over half the core's width divide it into sides.
set ::iocb_dividing_rows {}
dict for {band spans} $::iocb_rows {
  set width 0
  foreach span $spans {
    lassign $span low high
    set width [expr {$width + $high - $low}]
  }
  if {$width > [$core dx] / 2} {
    lappend ::iocb_dividing_rows $band
  }
}
proc ::iocb_side {y} {
  set side 0
  foreach band $::iocb_dividing_rows {
    if {$y >= [lindex $band 1]} {
      incr side
    }
  }
  return $side
}
set gate_reach [ord::microns_to_dbu 200]
set moved_gates 0
set cloned_gates 0
set clones 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match *lgcp* [$master getName]]} {
    continue
  }
  set gate_out [output_iterm $inst]
  set out [$gate_out getNet]
  set groups {}
  foreach iterm [$out getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    lassign [$iterm getAvgXY] - x y
    dict lappend groups [::iocb_side $y] $iterm
  }
  if {![dict size $groups]} {
    continue
  }
  # The gate keeps the side with most registers.
  set keep ""
  dict for {side iterms} $groups {
    if {$keep eq "" || [llength $iterms] > [llength [dict get $groups $keep]]} {
      set keep $side
    }
  }
  if {[dict size $groups] > 1} {
    incr cloned_gates
  }
  dict for {side iterms} $groups {
    set gate $inst
    if {$side != $keep} {
      set gate [odb::dbInst_create $block $master "clock_gate_clone_$clones"]
      set gate_net [odb::dbNet_create $block "clock_gate_clone_net_$clones"]
      $gate_net setSigType [$out getSigType]
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm isOutputSignal]} {
          continue
        }
        [$gate findITerm [[$iterm getMTerm] getName]] connect $net
      }
      [$gate findITerm [[$gate_out getMTerm] getName]] connect $gate_net
      foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $gate_net
      }
      $gate setLocation {*}[$inst getLocation]
      $gate setPlacementStatus PLACED
      utl::info FLW 923 "[$inst getName]: [llength $iterms] of its registers on side $side of the macro rows\
        get clock_gate_clone_$clones"
      incr clones
    }
    set xs {}
    set ys {}
    foreach iterm $iterms {
      lassign [$iterm getAvgXY] - x y
      lappend xs $x
      lappend ys $y
    }
    set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
    set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    lassign [[output_iterm $gate] getAvgXY] - gate_x gate_y
    if {$gate eq $inst && [::iocb_side $gate_y] == $side && [::iocb_distance $gate_x $gate_y $x $y] <= $gate_reach} {
      continue
    }
    $gate setLocation $x $y
    if {$gate eq $inst} {
      incr moved_gates
    }
  }
}
utl::info FLW 922 "$cloned_gates clock gates cloned across macro rows ($clones clones),\
  $moved_gates more moved to the centre of their registers"
