set block [ord::get_db_block]
set core [$block getCoreArea]
set core_lx [ord::dbu_to_microns [$core xMin]]
set core_ly [ord::dbu_to_microns [$core yMin]]
set core_ux [ord::dbu_to_microns [$core xMax]]
set core_uy [ord::dbu_to_microns [$core yMax]]

# MACRO ROWS
# Each buffer is a row of three macros, west to east lo, hi, ext. The inbound
# rows face each other across one channel along the south edge, posted at
# the edge. The response row lies along the north edge from the west corner,
# which leaves the north-east gap for the AHB pins, and the tag table faces
# it from below at its east end.
set macro_gap 20.0
set channel 120.0

proc buffer_macros {buffer} {
  set found {}
  foreach part {u_ram_lo u_ram_hi u_ram_ext} {
    set inst [lindex [get_cells -quiet "*${buffer}*${part}"] 0]
    if {$inst eq ""} {
      utl::error FLW 901 "no macro $part found under $buffer"
    }
    lappend found [get_full_name $inst]
  }
  return $found
}

proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}

proc place_row {names x y orientation gap} {
  foreach name $names {
    set inst [[ord::get_db_block] findInst $name]
    place_macro -macro_name $name -location [list [snap $x 0.48] [snap $y 0.005]] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    set x [expr {$x + [ord::dbu_to_microns [[$inst getMaster] getWidth]] + $gap}]
  }
}

proc row_width {names gap} {
  set width [expr {$gap * ([llength $names] - 1)}]
  foreach name $names {
    set width [expr {$width + [ord::dbu_to_microns [[[[ord::get_db_block] findInst $name] getMaster] getWidth]]}]
  }
  return $width
}

set posted [buffer_macros u_posted_buf]
set nonposted [buffer_macros u_nonposted_buf]
set response [buffer_macros u_response_buf]
set tag_table [get_full_name [get_cells -filter "ref_name == RM_IHPSG13_1P_64x64_c2_bm_bist" *]]
if {[llength $tag_table] != 1} {
  utl::error FLW 902 "expected one tag table macro, found [llength $tag_table]"
}
set macro_height [ord::dbu_to_microns [[[$block findInst [lindex $posted 0]] getMaster] getHeight]]
set tag_height [ord::dbu_to_microns [[[$block findInst $tag_table] getMaster] getHeight]]
set tag_width [ord::dbu_to_microns [[[$block findInst $tag_table] getMaster] getWidth]]

set south_x [expr {$core_lx + ($core_ux - $core_lx - [row_width $posted $macro_gap]) / 2}]
place_row $posted $south_x $core_ly MX $macro_gap
place_row $nonposted $south_x [expr {$core_ly + $macro_height + $channel}] R0 $macro_gap

set north_y [expr {$core_uy - $macro_height}]
place_row $response $core_lx $north_y R0 $macro_gap
set tag_x [expr {$core_lx + [row_width $response $macro_gap] - $tag_width}]
place_row [list $tag_table] $tag_x [expr {$north_y - $channel - $tag_height}] MX $macro_gap

# HALOS
# Hard blockages keep cells 40 um clear of every macro edge. Each halo is a
# ring of four strips, so that no blockage lies over a macro.
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
set halo_x [ord::microns_to_dbu $halo_x]
set halo_y [ord::microns_to_dbu $halo_y]
proc blockage {block x1 y1 x2 y2} {
  set core [$block getCoreArea]
  odb::dbBlockage_create $block [expr {max($x1, [$core xMin])}] [expr {max($y1, [$core yMin])}] \
    [expr {min($x2, [$core xMax])}] [expr {min($y2, [$core yMax])}]
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set x1 [$box xMin]
  set y1 [$box yMin]
  set x2 [$box xMax]
  set y2 [$box yMax]
  blockage $block [expr {$x1 - $halo_x}] [expr {$y1 - $halo_y}] [expr {$x2 + $halo_x}] $y1
  blockage $block [expr {$x1 - $halo_x}] $y2 [expr {$x2 + $halo_x}] [expr {$y2 + $halo_y}]
  blockage $block [expr {$x1 - $halo_x}] $y1 $x1 $y2
  blockage $block $x2 $y1 [expr {$x2 + $halo_x}] $y2
}
