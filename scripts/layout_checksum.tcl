# Checksums of a routed database (CHECKSUM_DB), or with CHECKSUM_OTHER the
# shapes and nets in which a second database differs from it. Checksums are
# CRC-32 over sorted text lines, so that they do not depend on object order.

proc open_block {file_name} {
  if {![file exists $file_name]} {
    error "no database $file_name"
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $file_name
  return [[$db getChip] getBlock]
}

proc cut_layer {via} {
  foreach box [$via getBoxes] {
    set layer [$box getTechLayer]
    if {[$layer getType] eq "CUT"} {
      return [$layer getName]
    }
  }
  error "via [$via getName] has no cut"
}

# WIRE SHAPES
# The path iterator skips the router's minimum-area patches (RECT), so those
# are read from the raw wire, relative to the last point and on the layer of
# the path they follow.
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
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lassign [$shape getViaXY] x y
        lappend shapes [list [cut_layer $via] "[$via getName] $x $y"]
      } else {
        lappend shapes [list [[$shape getTechLayer] getName] \
          "[$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]"]
      }
    }
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layer ""
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode == $odb::dbWireDecoder_PATH || $opcode == $odb::dbWireDecoder_JUNCTION
        || $opcode == $odb::dbWireDecoder_SHORT || $opcode == $odb::dbWireDecoder_VWIRE} {
      set layer [[$decoder getLayer] getName]
    } elseif {$opcode == $odb::dbWireDecoder_POINT} {
      lassign [$decoder getPoint] x y
    } elseif {$opcode == $odb::dbWireDecoder_POINT_EXT} {
      lassign [$decoder getPoint_ext] x y
    } elseif {$opcode == $odb::dbWireDecoder_TECH_VIA || $opcode == $odb::dbWireDecoder_VIA} {
      set via [expr {$opcode == $odb::dbWireDecoder_TECH_VIA ? [$decoder getTechVia] : [$decoder getVia]}]
      set bottom [[$via getBottomLayer] getName]
      set layer [expr {$layer eq $bottom ? [[$via getTopLayer] getName] : $bottom}]
    } elseif {$opcode == $odb::dbWireDecoder_RECT} {
      set index [$decoder getJunctionId]
      lassign [lmap k {0 1 2 3} {$wire getData [expr {$index + $k}]}] dx1 dy1 dx2 dy2
      lappend shapes [list $layer "[expr {$x + min($dx1, $dx2)}] [expr {$y + min($dy1, $dy2)}]\
        [expr {$x + max($dx1, $dx2)}] [expr {$y + max($dy1, $dy2)}]"]
    }
  }
  return $shapes
}

proc special_shapes {net} {
  set shapes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        lassign [$box getViaXY] x y
        lappend shapes [list [cut_layer $via] "[$via getName] $x $y"]
      } else {
        lappend shapes [list [[$box getTechLayer] getName] "[$box xMin] [$box yMin] [$box xMax] [$box yMax]"]
      }
    }
  }
  return $shapes
}

# LAYOUT CONTENTS
# Returns a dict: instance lines, connectivity lines, and per net and kind
# (signal or special) its shapes as layer and text.
proc layout_contents {block} {
  set instances {}
  foreach inst [$block getInsts] {
    lappend instances "[$inst getName] [[$inst getMaster] getName] [$inst getLocation]\
      [$inst getOrient] [$inst getPlacementStatus]"
  }
  set connections {}
  set wiring {}
  foreach net [$block getNets] {
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    lappend connections "[$net getName] [$net getSigType] [lsort $pins]"
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      dict set wiring [$net getName] signal [wire_shapes $wire]
    }
    if {[llength [$net getSWires]]} {
      dict set wiring [$net getName] special [special_shapes $net]
    }
  }
  return [dict create instances [lsort $instances] connections [lsort $connections] wiring $wiring]
}

proc checksum {lines} {
  return [format %08x [zlib crc32 [join $lines \n]]]
}

set block [open_block $::env(CHECKSUM_DB)]
set layers {}
foreach layer [[$block getTech] getLayers] {
  if {[lsearch -exact {ROUTING CUT} [$layer getType]] >= 0} {
    lappend layers [$layer getName]
  }
}
set contents [layout_contents $block]

if {![info exists ::env(CHECKSUM_OTHER)]} {
  # CHECKSUMS
  set totals {}
  set line [format "instances %d %s" [llength [dict get $contents instances]] [checksum [dict get $contents instances]]]
  puts $line
  lappend totals $line
  set line [format "connectivity %d %s" [llength [dict get $contents connections]] \
    [checksum [dict get $contents connections]]]
  puts $line
  lappend totals $line
  set per_layer {}
  dict for {net kinds} [dict get $contents wiring] {
    dict for {kind shapes} $kinds {
      foreach shape $shapes {
        lassign $shape layer text
        dict lappend per_layer "$layer $kind" "$net $text"
      }
    }
  }
  foreach layer $layers {
    set fields [list layer $layer]
    foreach kind {signal special} {
      set shapes [expr {[dict exists $per_layer "$layer $kind"] ? [lsort [dict get $per_layer "$layer $kind"]] : {}}]
      lappend fields $kind [llength $shapes] [checksum $shapes]
    }
    set line [join $fields]
    puts $line
    lappend totals $line
  }
  puts "total [checksum $totals]"
  exit 0
}

# COMPARISON
set other [layout_contents [open_block $::env(CHECKSUM_OTHER)]]
foreach part {instances connections} label {instances connectivity} {
  set before [dict get $contents $part]
  set after [dict get $other $part]
  if {$before eq $after} {
    puts "$label same [llength $before]"
    continue
  }
  set old {}
  foreach line $before {
    dict incr old $line
  }
  set changed 0
  foreach line $after {
    if {[dict exists $old $line] && [dict get $old $line] > 0} {
      dict incr old $line -1
    } else {
      incr changed
      puts "$label new: $line"
    }
  }
  dict for {line count} $old {
    if {$count > 0} {
      incr changed
      puts "$label old: $line"
    }
  }
  puts "$label differ $changed lines"
}

# Shape counts by layer, and nets whose shapes are not the same set
set added {}
set removed {}
set rerouted {}
set before_wiring [dict get $contents wiring]
set after_wiring [dict get $other wiring]
foreach net [lsort -unique [concat [dict keys $before_wiring] [dict keys $after_wiring]]] {
  foreach kind {signal special} {
    set old [expr {[dict exists $before_wiring $net $kind] ? [dict get $before_wiring $net $kind] : {}}]
    set new [expr {[dict exists $after_wiring $net $kind] ? [dict get $after_wiring $net $kind] : {}}]
    if {[lsort $old] eq [lsort $new]} {
      continue
    }
    dict set rerouted $net 1
    set counts {}
    foreach shape $old {
      dict incr counts $shape
    }
    foreach shape $new {
      if {[dict exists $counts $shape] && [dict get $counts $shape] > 0} {
        dict incr counts $shape -1
      } else {
        dict incr added "[lindex $shape 0] $kind"
      }
    }
    dict for {shape count} $counts {
      if {$count > 0} {
        dict incr removed "[lindex $shape 0] $kind" $count
      }
    }
  }
}
proc tally {table key} {
  return [expr {[dict exists $table $key] ? [dict get $table $key] : 0}]
}
foreach layer $layers {
  puts [format "layer %s signal added %d removed %d special added %d removed %d" $layer \
    [tally $added "$layer signal"] [tally $removed "$layer signal"] \
    [tally $added "$layer special"] [tally $removed "$layer special"]]
}
foreach net [lsort [dict keys $rerouted]] {
  puts "net rerouted $net"
}
puts "nets rerouted [dict size $rerouted]"
