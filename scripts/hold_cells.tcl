# Hold buffers are the resizer's own instances, named hold followed by a
# number. Any other cell whose name starts with a prefix in HOLD_PREFIXES
# counts too, as long as it is a buffer or delay cell.
proc hold_cell_share {block} {
  set prefixes {hold}
  if {[info exists ::env(HOLD_PREFIXES)]} {
    set prefixes $::env(HOLD_PREFIXES)
  }
  set cell_area 0.0
  set hold_area 0.0
  set hold_count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} {
      continue
    }
    set area [expr {[$master getWidth] * [$master getHeight] / 1.0e6}]
    set cell_area [expr {$cell_area + $area}]
    if {![regexp {^sg13g2_(buf|dlygate|dlyb)} [$master getName]]} {
      continue
    }
    foreach prefix $prefixes {
      if {[regexp "^${prefix}\[0-9_\]" [$inst getName]]} {
        set hold_area [expr {$hold_area + $area}]
        incr hold_count
        break
      }
    }
  }
  return [list $hold_count $hold_area $cell_area]
}
