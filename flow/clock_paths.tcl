# MACRO ROWS
# A clock wire between the core and the south band passes a macro row only
# where its macros leave a gap, so the distance and the repeaters of a chain
# follow the gap nearest to the straight line.
set block [ord::get_db_block]
set ::iocb_rows {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    dict lappend ::iocb_rows [list [$box yMin] [$box yMax]] [list [$box xMin] [$box xMax]]
  }
}
set core [$block getCoreArea]
set inset [ord::microns_to_dbu 10]
set ::iocb_row_gaps {}
dict for {band spans} $::iocb_rows {
  set x [$core xMin]
  set gaps {}
  foreach span [concat [lsort -integer -index 0 $spans] [list [list [$core xMax] [$core xMax]]]] {
    lassign $span low high
    if {$low - $x > 2 * $inset} {
      lappend gaps [list [expr {$x + $inset}] [expr {$low - $inset}]]
    }
    set x [expr {max($x, $high)}]
  }
  dict set ::iocb_row_gaps $band $gaps
}

proc ::iocb_path {x1 y1 x2 y2} {
  set points [list [list $x1 $y1]]
  set left [expr {min($x1, $x2)}]
  set right [expr {max($x1, $x2)}]
  dict for {band gaps} $::iocb_row_gaps {
    lassign $band low high
    if {!(min($y1, $y2) < $low && max($y1, $y2) > $high)} {
      continue
    }
    set best ""
    foreach gap $gaps {
      lassign $gap gap_low gap_high
      set cross [expr {max($gap_low, min($gap_high, $x1))}]
      set cost [expr {abs($x1 - $cross) + abs($cross - $x2)}]
      if {$best eq "" || $cost < $best_cost} {
        set best $cross
        set best_cost $cost
      }
    }
    if {$best ne "" && ($best < $left || $best > $right)} {
      lappend points [list $best $y1] [list $best $y2]
    }
    break
  }
  lappend points [list $x2 $y2]
  return $points
}

proc ::iocb_distance {x1 y1 x2 y2} {
  set length 0
  set points [::iocb_path $x1 $y1 $x2 $y2]
  for {set k 1} {$k < [llength $points]} {incr k} {
    lassign [lindex $points [expr {$k - 1}]] ax ay
    lassign [lindex $points $k] bx by
    set length [expr {$length + abs($ax - $bx) + abs($ay - $by)}]
  }
  return $length
}

# A point at a fraction of the way along a chain's path
proc ::iocb_path_point {x1 y1 x2 y2 fraction} {
  set points [::iocb_path $x1 $y1 $x2 $y2]
  set goal [expr {$fraction * [::iocb_distance $x1 $y1 $x2 $y2]}]
  for {set k 1} {$k < [llength $points]} {incr k} {
    lassign [lindex $points [expr {$k - 1}]] ax ay
    lassign [lindex $points $k] bx by
    set step [expr {abs($ax - $bx) + abs($ay - $by)}]
    if {$step > 0 && $goal <= $step} {
      set part [expr {double($goal) / $step}]
      return [list [expr {round($ax + $part * ($bx - $ax))}] [expr {round($ay + $part * ($by - $ay))}]]
    }
    set goal [expr {$goal - $step}]
  }
  return [list $x2 $y2]
}

