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
  # balances it with the registers.
  set tree [[output_iterm $mux] getNet]
  foreach iterm [$tree getITerms] {
    set inst [$iterm getInst]
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set sink "[$inst getName]/[[$iterm getMTerm] getName]"
    if {[dict exists $scheduled $sink] && [dict get $scheduled $sink] == 0.0} {
      continue
    }
    lappend ::iocb_macro_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] $clock [$tree getName]]
    $iterm disconnect
  }
}
utl::info FLW 921 "[llength $::iocb_macro_clock_pins] macro clock pins taken off the trees"

# CLOCK GATES BESIDE THEIR REGISTERS
# Placement puts a clock gate near its enable logic, which can lie across a
# macro row from the registers that the gate clocks. The gate of
# u_link_ingress.first_be stood above the non-posted row, its registers in
# the channel below, and that branch arrived 0.44 ns after the lclk mean at
# slow (run r9). A gate whose registers' centre lies across a macro row, or
# more than 200 um from it, is moved to that centre before the tree is built,
# so that its branch starts among its registers.
source [file join $::env(IOCB_FLOW_DIR) clock_paths.tcl]
set gate_reach [ord::microns_to_dbu 200]
set moved_gates 0
foreach inst [$block getInsts] {
  if {![string match *lgcp* [[$inst getMaster] getName]]} {
    continue
  }
  set out [[output_iterm $inst] getNet]
  set xs {}
  set ys {}
  foreach iterm [$out getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    lassign [$iterm getAvgXY] - x y
    lappend xs $x
    lappend ys $y
  }
  if {![llength $xs]} {
    continue
  }
  set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
  set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
  lassign [[output_iterm $inst] getAvgXY] - gate_x gate_y
  if {[llength [::iocb_path $gate_x $gate_y $x $y]] <= 2 && [::iocb_distance $gate_x $gate_y $x $y] <= $gate_reach} {
    continue
  }
  $inst setLocation $x $y
  incr moved_gates
}
utl::info FLW 922 "$moved_gates clock gates moved to the centre of their registers"
