# The extractor rewrites every signal wire in place (odb orderWires): it joins
# the router's two-point paths and drops the RECT patches that meet minimum
# area. The router misreads a rewritten wire that turns into an end point with
# an extension (DRT-1010), and a database saved after it fails minimum area.
# Each wire is therefore copied aside and put back after the extraction.
proc iocb_extract {spef} {
  set block [ord::get_db_block]
  set saved {}
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL"} {
      continue
    }
    set copy [odb::dbWire_create $block]
    $copy append $wire
    lappend saved $net $copy
  }

  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
  write_spef $spef

  foreach {net copy} $saved {
    $copy attach $net
  }
  iocb_read_corners $spef
}

# Sign-off extracts nominal wires and scales their capacitance per corner
# (1.12 at slow, 0.88 at fast, ::iocb_cap_scale of set_rc.tcl). Each corner
# reads a copy of the nominal file with that scale in its unit line.
proc iocb_read_corners {spef} {
  set source [open $spef]
  set text [read $source]
  close $source
  foreach corner [sta::scenes] {
    set scale [expr {[dict exists $::iocb_cap_scale $corner] ? [dict get $::iocb_cap_scale $corner] : 1.0}]
    if {![regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF" scaled]} {
      utl::error FLW 961 "no '*C_UNIT 1 PF' line in $spef"
    }
    set corner_file [file rootname $spef]_$corner.spef
    set target [open $corner_file w]
    puts -nonewline $target $scaled
    close $target
    read_spef -corner $corner $corner_file
    file delete $corner_file
  }
}

# Nets whose saved wire the router would read with a diagonal segment. This
# follows the router's own reading of a dbWire (drt io::Parser): a path ends
# at a via, a new path, or where the next point turns, but the turn is only
# seen when that next point has no extension.
proc iocb_unreadable_nets {} {
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL"} {
      continue
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set opcode [$decoder next]
    set turn 0
    set end_x 0
    set end_y 0
    while {$opcode != $odb::dbWireDecoder_END_DECODE} {
      set has_begin $turn
      set begin_x $end_x
      set begin_y $end_y
      set has_end 0
      set turn 0
      while {1} {
        if {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
          lassign [$decoder getPoint] x y
          if {$has_begin} {
            set end_x $x
            set end_y $y
            set has_end 1
          } else {
            set begin_x $x
            set begin_y $y
            set has_begin 1
          }
        }
        set opcode [$decoder next]
        if {$opcode == $odb::dbWireDecoder_POINT && $has_end} {
          set next_x [lindex [$decoder getPoint] 0]
          set turn [expr {($begin_x == $end_x) != ($end_x == $next_x)}]
        }
        if {$opcode <= $odb::dbWireDecoder_VWIRE || $opcode == $odb::dbWireDecoder_VIA
            || $opcode == $odb::dbWireDecoder_TECH_VIA
            || $opcode == $odb::dbWireDecoder_END_DECODE || $turn} {
          break
        }
      }
      if {$has_end && $begin_x != $end_x && $begin_y != $end_y} {
        lappend found $net
        break
      }
    }
  }
  return $found
}
