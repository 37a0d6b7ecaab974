read_db $::env(CHECK_DB)
read_lef -library $::env(CHECK_LEF)
set block [ord::get_db_block]
set design [$block getName]
set failures {}

proc micron {dbu} {
  return [format %.2f [ord::dbu_to_microns $dbu]]
}

proc box_text {box} {
  return "[[$box getTechLayer] getName] [micron [$box xMin]] [micron [$box yMin]] [micron [$box xMax]] [micron [$box yMax]]"
}

proc edge {box width height} {
  if {[$box xMin] <= 0} {
    return west
  } elseif {[$box xMax] >= $width} {
    return east
  } elseif {[$box yMax] >= $height} {
    return north
  } elseif {[$box yMin] <= 0} {
    return south
  }
  return inside
}

# Sides where flow/io.tcl puts each group of ports, first match
set sides {
  link_* west lclk west lclk_rst_n west
  fab_* east fclk east fclk_rst_n east
  ahb_* north
  scan_* south test_mode south
}

# OUTLINE
set master ""
foreach lib [[ord::get_db] getLibs] {
  set found [$lib findMaster $design]
  if {$found ne "NULL"} {
    set master $found
  }
}
if {$master eq ""} {
  puts "LEF CHECK FAIL: no macro $design in $::env(CHECK_LEF)"
  exit 1
}
set die [$block getDieArea]
set width [$master getWidth]
set height [$master getHeight]
puts "outline: [micron $width] x [micron $height] um, die [micron [$die dx]] x [micron [$die dy]] um, class [$master getType]"
if {$width != [$die dx] || $height != [$die dy] || [$die xMin] != 0 || [$die yMin] != 0} {
  lappend failures "the abstract is [micron $width] x [micron $height] um and the die [micron [$die dx]] x [micron [$die dy]] um"
}
if {[$master getType] ne "BLOCK"} {
  lappend failures "the abstract is of class [$master getType]"
}

# PINS
set tally {}
foreach port [$block getBTerms] {
  set name [$port getName]
  set pin [$master findMTerm $name]
  if {$pin eq "NULL"} {
    lappend failures "port $name has no pin"
    continue
  }
  if {[$pin getIoType] ne [$port getIoType] || [$pin getSigType] ne [$port getSigType]} {
    lappend failures "pin $name is [$pin getIoType] [$pin getSigType], the port [$port getIoType] [$port getSigType]"
  }
  set expected {}
  foreach bpin [$port getBPins] {
    foreach box [$bpin getBoxes] {
      lappend expected [box_text $box]
    }
  }
  set shapes {}
  set edges {}
  foreach mpin [$pin getMPins] {
    foreach box [$mpin getGeometry] {
      lappend shapes [box_text $box]
      lappend edges [edge $box $width $height]
    }
  }
  if {[lsort $shapes] ne [lsort $expected]} {
    lappend failures "pin $name has shapes {[lsort $shapes]}, the port {[lsort $expected]}"
  }
  if {[$port getSigType] in {POWER GROUND}} {
    set layers [lsort -unique [lmap shape $shapes {lindex $shape 0}]]
    if {$layers ne "TopMetal1"} {
      lappend failures "supply pin $name is on $layers"
    }
    dict incr tally "$name TopMetal1 stripes" [llength $shapes]
    continue
  }
  set edges [lsort -unique $edges]
  set side ""
  foreach {pattern wanted} $sides {
    if {[string match $pattern $name]} {
      set side $wanted
      break
    }
  }
  if {$edges ne $side} {
    lappend failures "pin $name is on the $edges edge, flow/io.tcl puts it on the $side edge"
  }
  dict incr tally "$edges [lindex $shapes 0 0]"
}
foreach pin [$master getMTerms] {
  if {[$block findBTerm [$pin getName]] eq "NULL"} {
    lappend failures "pin [$pin getName] is no port of the database"
  }
}
dict for {key count} $tally {
  puts "pins: $key $count"
}
puts "pins: [llength [$master getMTerms]] in the abstract, [llength [$block getBTerms]] ports in the database"

# OBSTRUCTIONS
# Metal1 to Metal5 must be covered whole, and TopMetal2 must stay free.
set covered {}
foreach box [$master getObstructions] {
  set layer [[$box getTechLayer] getName]
  if {[$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= $width && [$box yMax] >= $height} {
    lappend covered $layer
  }
  if {$layer eq "TopMetal2"} {
    lappend failures "obstruction on TopMetal2: [box_text $box]"
  }
}
puts "obstructions over the whole block: [lsort -unique $covered]"
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  if {$layer ni $covered} {
    lappend failures "$layer is not covered over the whole block"
  }
}
foreach pin [$master getMTerms] {
  foreach mpin [$pin getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] eq "TopMetal2"} {
        lappend failures "pin [$pin getName] has a shape on TopMetal2"
      }
    }
  }
}

foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  puts "LEF CHECK FAIL ([llength $failures] faults)"
  exit 1
}
puts "LEF CHECK PASS"
