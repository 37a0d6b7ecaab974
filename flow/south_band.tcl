# SOUTH BAND COLUMNS
# Both inbound rows stand in the same three columns (lo, hi, ext from the
# west), with an open slot between neighbours, so that the channel under the
# non-posted row reaches the core through the middle of the band and not only
# round its ends. Returns {x width} of each column in microns.
proc south_band_columns {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set core_lx [ord::dbu_to_microns [$core xMin]]
  set core_width [ord::dbu_to_microns [$core dx]]
  set widths {}
  foreach master {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist} {
    lappend widths [ord::dbu_to_microns [[[ord::get_db] findMaster $master] getWidth]]
  }
  set free [expr {$core_width - [tcl::mathop::+ {*}$widths]}]
  set end_gap $::iocb_south_end_gap
  set slot [expr {($free - 2 * $end_gap) / 2.0}]
  set columns {}
  set x [expr {$core_lx + $end_gap}]
  foreach width $widths {
    set x [expr {round($x / 0.48) * 0.48}]
    lappend columns [list $x $width]
    set x [expr {$x + $width + $slot}]
  }
  return $columns
}

# The outer columns stand flush with the core's edges, so that no strip of
# rows is left beside them without a supply stripe, and the two slots take
# the core's whole free width.
set ::iocb_south_end_gap 0.0
