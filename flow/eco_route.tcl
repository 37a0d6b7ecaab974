# Routes the nets of a metal-only ECO on Metal2 to Metal4 and leaves every
# other wire as it is. The router moves neighbours and clock trunks when it
# works on the routed database itself, so it routes a scratch copy read from
# DEF, in which every held net is special and its wires are fixed shapes. The
# new wires are then copied into the patched database. Building the special
# nets on a database read from .odb crashes the router.

set threads [expr {[info exists ::env(ECO_ROUTE_THREADS)] ? $::env(ECO_ROUTE_THREADS) : 4}]
set_thread_count $threads
set script [file normalize [info script]]
set work $::env(ECO_ROUTE_WORK)
file mkdir $work
set upper_layers {Via4 Metal5 TopVia1 TopMetal1 TopVia2 TopMetal2}

proc fail {message} {
  puts stderr "ECO route failed: $message"
  exit 1
}

proc read_net_list {file_name} {
  set names {}
  set stream [open $file_name]
  while {[gets $stream line] >= 0} {
    set line [string trim $line]
    if {$line ne "" && ![string match #* $line]} {
      lappend names $line
    }
  }
  close $stream
  return $names
}

# WIRE SHAPES
# Segments and vias come from the path iterator, which skips the router's
# minimum-area patches (RECT). Those are read from the raw wire, relative to
# the last point and on the layer of the path they follow.
proc via_layers {via} {
  set layers {}
  foreach box [$via getBoxes] {
    lappend layers [[$box getTechLayer] getName]
  }
  return [lsort -unique $layers]
}

proc wire_shapes {wire} {
  set shapes {}
  set iterator [odb::dbWirePathItr]
  $iterator begin $wire
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        set kind techvia
        if {$via eq "NULL"} {
          set via [$shape getVia]
          set kind via
        }
        lassign [$shape getViaXY] x y
        lappend shapes [list $kind $via $x $y]
      } else {
        lappend shapes [list segment [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layer NULL
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode == $odb::dbWireDecoder_PATH || $opcode == $odb::dbWireDecoder_JUNCTION
        || $opcode == $odb::dbWireDecoder_SHORT || $opcode == $odb::dbWireDecoder_VWIRE} {
      set layer [$decoder getLayer]
    } elseif {$opcode == $odb::dbWireDecoder_POINT} {
      lassign [$decoder getPoint] x y
    } elseif {$opcode == $odb::dbWireDecoder_POINT_EXT} {
      lassign [$decoder getPoint_ext] x y
    } elseif {$opcode == $odb::dbWireDecoder_TECH_VIA || $opcode == $odb::dbWireDecoder_VIA} {
      set via [expr {$opcode == $odb::dbWireDecoder_TECH_VIA ? [$decoder getTechVia] : [$decoder getVia]}]
      set layer [expr {[$layer getName] eq [[$via getBottomLayer] getName] ? [$via getTopLayer] : [$via getBottomLayer]}]
    } elseif {$opcode == $odb::dbWireDecoder_RECT} {
      set index [$decoder getJunctionId]
      lassign [lmap k {0 1 2 3} {$wire getData [expr {$index + $k}]}] dx1 dy1 dx2 dy2
      lappend shapes [list segment $layer [expr {$x + min($dx1, $dx2)}] [expr {$y + min($dy1, $dy2)}] \
        [expr {$x + max($dx1, $dx2)}] [expr {$y + max($dy1, $dy2)}]]
    }
  }
  return $shapes
}

proc shape_layers {shape} {
  if {[lindex $shape 0] eq "segment"} {
    return [[lindex $shape 1] getName]
  }
  return [via_layers [lindex $shape 1]]
}

# ROUTER STAGE
# Run in its own session on the DEF of the patched database.
if {[info exists ::env(ECO_ROUTE_STAGE)] && $::env(ECO_ROUTE_STAGE) eq "scratch"} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
  }
  read_def $work/patched.def
  set block [ord::get_db_block]
  set changed {}
  foreach name [read_net_list $::env(ECO_ROUTE_NETS)] {
    dict set changed $name 1
  }

  # Held nets become special, their wires fixed special shapes.
  set held 0
  set held_shapes 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    if {[dict exists $changed [$net getName]]} {
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      continue
    }
    if {$wire ne "NULL"} {
      set special [odb::dbSWire_create $net FIXED]
      foreach shape [wire_shapes $wire] {
        if {[lindex $shape 0] eq "segment"} {
          lassign $shape - layer x1 y1 x2 y2
          odb::dbSBox_create $special $layer $x1 $y1 $x2 $y2 NONE
        } else {
          lassign $shape - via x y
          odb::dbSBox_create $special $via $x $y NONE
        }
        incr held_shapes
      }
      odb::dbWire_destroy $wire
    }
    $net setSpecial
    incr held
  }
  puts "ECO route: $held nets held with $held_shapes shapes, [dict size $changed] nets to route"

  set_routing_layers -signal Metal2-Metal4
  set_global_routing_layer_adjustment Metal2 0.65
  set_global_routing_layer_adjustment Metal3 0.5
  set_global_routing_layer_adjustment Metal4 0.15
  global_route -verbose
  # Jumpers only: a diode would be a new cell.
  repair_antennas -jumper_only
  detailed_route -output_drc $work/route_drc.rpt -drc_report_iter_step 5 -verbose 1
  set markers 0
  if {[file exists $work/route_drc.rpt]} {
    set stream [open $work/route_drc.rpt]
    foreach line [split [read $stream] \n] {
      if {[string match -nocase "violation type*" [string trim $line]]} {
        incr markers
      }
    }
    close $stream
  }
  puts "ECO route: $markers router DRC markers"
  if {$markers} {
    fail "$markers DRC markers in $work/route_drc.rpt"
  }

  # Wires of the routed nets, one decoder item a line
  set stream [open $work/wires.txt w]
  foreach name [dict keys $changed] {
    set net [$block findNet $name]
    set wire [$net getWire]
    puts $stream [list net $name]
    if {$wire eq "NULL"} {
      continue
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set layer NULL
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      set id [$decoder getJunctionId]
      switch -- $opcode \
        $odb::dbWireDecoder_PATH {
          set layer [$decoder getLayer]
          puts $stream [list path [$layer getName] [$decoder getWireType]]
        } $odb::dbWireDecoder_JUNCTION {
          set layer [$decoder getLayer]
          puts $stream [list junction [$decoder getJunctionValue] [$layer getName] [$decoder getWireType]]
        } $odb::dbWireDecoder_POINT {
          puts $stream [list point $id {*}[$decoder getPoint]]
        } $odb::dbWireDecoder_POINT_EXT {
          puts $stream [list point $id {*}[$decoder getPoint_ext]]
        } $odb::dbWireDecoder_TECH_VIA {
          puts $stream [list techvia $id [[$decoder getTechVia] getName]]
        } $odb::dbWireDecoder_VIA {
          puts $stream [list via $id [[$decoder getVia] getName]]
        } $odb::dbWireDecoder_RECT {
          puts $stream [list rect {*}[lmap k {0 1 2 3} {$wire getData [expr {$id + $k}]}]]
        } default {
          fail "net $name: wire item $opcode is not copied"
        }
    }
  }
  close $stream
  exit 0
}

# PATCHED DATABASE
set start [clock seconds]
read_db $::env(ECO_ROUTE_DB)
set block [ord::get_db_block]
set tech [$block getTech]
set names [read_net_list $::env(ECO_ROUTE_NETS)]
if {![llength $names]} {
  fail "no nets in $::env(ECO_ROUTE_NETS)"
}
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    fail "no net $name"
  }
  if {[$net isSpecial]} {
    fail "$name is special"
  }
  # A changed net loses its old wire, so one that reached Via4 or above
  # would change the upper masks.
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach shape [wire_shapes $wire] {
      foreach layer [shape_layers $shape] {
        if {[lsearch -exact $upper_layers $layer] >= 0} {
          fail "$name has wires on $layer, which must stay as it is"
        }
      }
    }
  }
}
write_def $work/patched.def

# ROUTE IN SCRATCH
set log $work/scratch.log
if {[catch {exec env ECO_ROUTE_STAGE=scratch [info nameofexecutable] -exit -no_splash -threads $threads \
      $script >& $log} message]} {
  puts [exec tail -n 30 $log]
  fail "scratch routing stopped ($message), see $log"
}
puts "ECO route: scratch routing done in [expr {[clock seconds] - $start}] s"

# SPLICE
# Every listed net loses its old wire, also one that the router left without
# a wire because the patch took all its loads.
foreach name $names {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set stream [open $work/wires.txt]
set encoder [odb::dbWireEncoder]
set net NULL
set begun 0
set ids {}
proc close_wire {} {
  upvar encoder encoder begun begun
  if {$begun} {
    $encoder end
  }
  set begun 0
}
while {[gets $stream line] >= 0} {
  set fields [lassign $line item]
  switch -- $item {
    net {
      close_wire
      set net [$block findNet [lindex $fields 0]]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      set ids {}
    }
    path {
      lassign $fields layer type
      if {!$begun} {
        $encoder begin [odb::dbWire_create $net]
        set begun 1
      }
      $encoder newPath [$tech findLayer $layer] $type
    }
    junction {
      lassign $fields junction layer type
      $encoder newPath [dict get $ids $junction] $type
    }
    point {
      lassign $fields id x y ext
      if {$ext eq ""} {
        dict set ids $id [$encoder addPoint $x $y]
      } else {
        dict set ids $id [$encoder addPoint $x $y $ext 0]
      }
    }
    techvia {
      lassign $fields id name
      set via [$tech findVia $name]
      if {$via eq "NULL"} {
        fail "no technology via $name"
      }
      dict set ids $id [$encoder addTechVia $via]
    }
    via {
      lassign $fields id name
      set via [$block findVia $name]
      if {$via eq "NULL"} {
        fail "generated via $name is not in the patched database"
      }
      dict set ids $id [$encoder addVia $via]
    }
    rect {
      $encoder addRect {*}$fields
    }
  }
}
close_wire
close $stream

# OPENS
# Each routed net's wire shapes and pin shapes must form one connected group.
proc touch {a b} {
  lassign $a layer_a ax1 ay1 ax2 ay2
  lassign $b layer_b bx1 by1 bx2 by2
  return [expr {$layer_a eq $layer_b && $ax1 <= $bx2 && $bx1 <= $ax2 && $ay1 <= $by2 && $by1 <= $ay2}]
}
proc find_root {parents node} {
  while {[lindex $parents $node] != $node} {
    set node [lindex $parents $node]
  }
  return $node
}
set opens {}
foreach name $names {
  set net [$block findNet $name]
  set groups {}
  set pin_groups {}
  foreach iterm [$net getITerms] {
    set transform [[$iterm getInst] getTransform]
    set boxes {}
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        set low [odb::new_Point [$box xMin] [$box yMin]]
        set high [odb::new_Point [$box xMax] [$box yMax]]
        $transform apply $low
        $transform apply $high
        lappend boxes [list [[$box getTechLayer] getName] [expr {min([$low getX], [$high getX])}] \
          [expr {min([$low getY], [$high getY])}] [expr {max([$low getX], [$high getX])}] \
          [expr {max([$low getY], [$high getY])}]]
      }
    }
    lappend pin_groups [llength $groups]
    lappend groups $boxes
  }
  # A tie whose every load the patch took keeps only its driver and no wire.
  if {[llength $groups] < 2} {
    if {[$net getWire] ne "NULL"} {
      lappend opens "$name has one pin and a wire"
    } else {
      puts "ECO route: $name has one pin and needs no wire"
    }
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    lappend opens "$name has no wire"
    continue
  }
  set length 0
  foreach shape [wire_shapes $wire] {
    if {[lindex $shape 0] eq "segment"} {
      lassign $shape - layer x1 y1 x2 y2
      incr length [expr {abs(($x2 - $x1) - ($y2 - $y1))}]
      lappend groups [list [list [$layer getName] $x1 $y1 $x2 $y2]]
    } else {
      lassign $shape - via x y
      set boxes {}
      foreach box [$via getBoxes] {
        lappend boxes [list [[$box getTechLayer] getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
          [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
      }
      lappend groups $boxes
    }
  }
  set count [llength $groups]
  set parents {}
  for {set i 0} {$i < $count} {incr i} {
    lappend parents $i
  }
  for {set i 0} {$i < $count} {incr i} {
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
      set root_i [find_root $parents $i]
      set root_j [find_root $parents $j]
      if {$root_i == $root_j} {
        continue
      }
      set joined 0
      foreach a [lindex $groups $i] {
        foreach b [lindex $groups $j] {
          if {[touch $a $b]} {
            set joined 1
            break
          }
        }
        if {$joined} {
          break
        }
      }
      if {$joined} {
        lset parents $root_j $root_i
      }
    }
  }
  set roots {}
  for {set i 0} {$i < $count} {incr i} {
    dict set roots [find_root $parents $i] 1
  }
  if {[dict size $roots] > 1} {
    lappend opens "$name falls into [dict size $roots] unconnected parts"
  }
  puts [format "ECO route: %s %.1f um, %d pins" $name [ord::dbu_to_microns $length] [llength $pin_groups]]
}
if {[llength $opens]} {
  fail "open nets: [join $opens {; }]"
}

# ANTENNAS
set antenna_nets [check_antennas -report_file $work/antenna.rpt]
puts "ECO route: $antenna_nets nets over the antenna rules"
if {$antenna_nets} {
  fail "$antenna_nets nets over the antenna rules, see $work/antenna.rpt"
}

write_db $::env(ECO_ROUTE_OUT)

# HELD WIRES
# The saved database is compared with the input: only the routed nets may
# change, and nothing on Via4 and above.
set checksum [file join [file dirname $script] .. scripts layout_checksum.tcl]
if {[catch {exec env CHECKSUM_DB=$::env(ECO_ROUTE_DB) CHECKSUM_OTHER=$::env(ECO_ROUTE_OUT) \
      [info nameofexecutable] -exit -no_splash -threads 1 $checksum 2>@1} report]} {
  file delete $::env(ECO_ROUTE_OUT)
  fail "layout comparison stopped: $report"
}
set stream [open $work/compare.txt w]
puts $stream $report
close $stream
set expected {}
foreach name $names {
  dict set expected $name 1
}
set problems {}
foreach line [split $report \n] {
  if {[regexp {^layer (\S+) signal added (\d+) removed (\d+) special added (\d+) removed (\d+)} $line - layer a r sa sr]} {
    if {[lsearch -exact $upper_layers $layer] >= 0 && $a + $r + $sa + $sr > 0} {
      lappend problems "$layer changed"
    }
    if {$sa + $sr > 0} {
      lappend problems "special wires on $layer changed"
    }
  } elseif {[regexp {^net rerouted (.+)$} $line - name] && ![dict exists $expected $name]} {
    lappend problems "held net $name changed"
  } elseif {[regexp {^(instances|connectivity) differ} $line]} {
    lappend problems $line
  }
}
if {[llength $problems]} {
  file delete $::env(ECO_ROUTE_OUT)
  fail "[join $problems {; }] (see $work/compare.txt)"
}
puts "ECO route: [llength $names] nets routed, held wires unchanged, [expr {[clock seconds] - $start}] s"
