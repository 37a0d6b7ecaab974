set block [ord::get_db_block]
set core [$block getCoreArea]
set core_lx [ord::dbu_to_microns [$core xMin]]
set core_ly [ord::dbu_to_microns [$core yMin]]
set core_ux [ord::dbu_to_microns [$core xMax]]
set core_uy [ord::dbu_to_microns [$core yMax]]

# MACRO ROWS
# The inbound buffers share the south band. The posted row stands on the
# core's south edge and the non-posted row above it, their pins facing each
# other across one channel, where the link ingress writes both from the west
# and the request generator's decode reads both. Both rows stand in the
# columns of south_band.tcl, whose slots join the channel to the core. The response row lies along the north edge from the west
# corner, which leaves the north-east gap for the AHB pins, and the tag table
# faces it from below at its east end.
source $::env(IOCB_FLOW_DIR)/south_band.tcl
set macro_gap 20.0
set channel $::env(IOCB_SOUTH_CHANNEL)
set channel_north 120.0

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

proc place_macro_at {name x y orientation} {
  set inst [[ord::get_db_block] findInst $name]
  place_macro -macro_name $name -location [list [snap $x 0.48] [snap $y 0.005]] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

proc place_row {names x y orientation gap} {
  foreach name $names {
    place_macro_at $name $x $y $orientation
    set inst [[ord::get_db_block] findInst $name]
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

set nonposted_y [expr {$core_ly + $macro_height + $channel}]
foreach column [south_band_columns] posted_name $posted nonposted_name $nonposted {
  lassign $column x
  place_macro_at $posted_name $x $core_ly MX
  place_macro_at $nonposted_name $x $nonposted_y $::env(IOCB_NONPOSTED_ORIENT)
}

set north_y [expr {$core_uy - $macro_height}]
place_row $response $core_lx $north_y R0 $macro_gap
set tag_x [expr {$core_lx + [row_width $response $macro_gap] - $tag_width}]
place_row [list $tag_table] $tag_x [expr {$north_y - $channel_north - $tag_height}] MX $macro_gap

# HALOS
# Hard blockages keep cells 40 um clear of a macro's pin edge, for its pin
# buffers and the channel's wiring, and 10 um clear of its other edges, which
# have no pins. Each halo is a ring of four strips, so that no blockage lies
# over a macro.
lassign $::env(MACRO_PLACE_HALO) pin_halo
set pin_halo [ord::microns_to_dbu $pin_halo]
set edge_halo [ord::microns_to_dbu $::env(IOCB_EDGE_HALO)]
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
  # Every SRAM of the kit has its pins on the bottom edge of its master.
  if {[$inst getOrient] in {MX R180}} {
    set south $edge_halo
    set north $pin_halo
  } else {
    set south $pin_halo
    set north $edge_halo
  }
  blockage $block [expr {$x1 - $edge_halo}] [expr {$y1 - $south}] [expr {$x2 + $edge_halo}] $y1
  blockage $block [expr {$x1 - $edge_halo}] $y2 [expr {$x2 + $edge_halo}] [expr {$y2 + $north}]
  blockage $block [expr {$x1 - $edge_halo}] $y1 $x1 $y2
  blockage $block $x2 $y1 [expr {$x2 + $edge_halo}] $y2
}

# SLOTS
# The slots beside the south band's macros carry the channel's wires to the
# core. Soft blockages keep the placer's logic out of them, while repair
# buffers may still stand there.
set columns [south_band_columns]
set band_top [expr {$nonposted_y + $macro_height}]
foreach left [lrange $columns 0 end-1] right [lrange $columns 1 end] {
  lassign $left x width
  set x1 [expr {[ord::microns_to_dbu [expr {$x + $width}]] + $edge_halo}]
  set x2 [expr {[ord::microns_to_dbu [lindex $right 0]] - $edge_halo}]
  foreach {y1 y2} [list $core_ly [expr {$core_ly + $macro_height}] $nonposted_y $band_top] {
    set blockage [odb::dbBlockage_create $block $x1 [ord::microns_to_dbu $y1] $x2 [ord::microns_to_dbu $y2]]
    $blockage setSoft
  }
}
