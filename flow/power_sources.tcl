read_db $::env(IOCB_DB)
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_ly [ord::dbu_to_microns [$core yMin]]
set core_uy [ord::dbu_to_microns [$core yMax]]

# STRAPS
# Each net's straps are 100 um apart, VSS half a pitch above VDD.
set strap_pitch 100.0
set strap_start {VDD 50.0 VSS 100.0}

set out [open $::env(IOCB_SOURCES) w]
foreach name {VDD VSS} {
  set stripes {}
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal1"} {
        continue
      }
      set low [ord::dbu_to_microns [$box yMin]]
      set high [ord::dbu_to_microns [$box yMax]]
      if {$low > $core_ly + 1.0 || $high < $core_uy - 1.0} {
        continue
      }
      lappend stripes [expr {([$box xMin] + [$box xMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
    }
  }
  set points {}
  foreach x [lsort -real -unique $stripes] {
    for {set y [dict get $strap_start $name]} {$y < $core_uy} {set y [expr {$y + $strap_pitch}]} {
      lappend points [format {  ["TopMetal1", %.2f, %.1f],} $x $y]
    }
  }
  puts $out "sources.$name = \["
  puts $out [join $points \n]
  puts $out "\]"
}
close $out
