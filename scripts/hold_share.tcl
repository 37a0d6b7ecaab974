source [file dirname [info script]]/hold_cells.tcl

read_db $::env(HOLD_DB)
set limit_pct 8.0
if {[info exists ::env(HOLD_LIMIT_PCT)]} {
  set limit_pct $::env(HOLD_LIMIT_PCT)
}

lassign [hold_cell_share [ord::get_db_block]] count hold_area cell_area
if {$cell_area <= 0.0} {
  puts "HOLD SHARE FAIL: no standard cells in $::env(HOLD_DB)"
  exit 1
}
set share_pct [expr {100.0 * $hold_area / $cell_area}]
puts [format "hold buffers: %d, %.1f um2 of %.1f um2 standard-cell area" $count $hold_area $cell_area]
puts [format "hold-buffer share: %.2f%% (limit %.2f%%)" $share_pct $limit_pct]
if {$share_pct > $limit_pct} {
  puts "HOLD SHARE FAIL"
  exit 1
}
puts "HOLD SHARE PASS"
