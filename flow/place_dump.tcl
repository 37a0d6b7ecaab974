# Instance boxes of a placed database, one line each, for place_image.py
read_db $::env(IMAGE_DB)
set block [ord::get_db_block]
set ::major_units {u_request_gen u_link_ingress u_link_egress u_ordering_unit u_probe_collector u_credit_mgr u_release_fifo}
set out [open $::env(IMAGE_BOXES) w]
set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
  set name [$inst getName]
  if {[$master isBlock]} {
    set group macro
  } elseif {[regexp {^(u_[a-z_]+)\.} $name - unit] && $unit in $::major_units} {
    set group $unit
  } elseif {[string match clk* $name] || [string match *clock* $name]} {
    set group clock
  } else {
    set group other
  }
  set box [$inst getBBox]
  puts $out "$group [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  puts $out "blockage [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $out
