# Boxes of a placed or routed database, one line each, for place_image.py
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

# HALOS AND SLOTS
# floorplan.tcl writes the macro halos as hard blockages and the south band's
# slots as soft ones.
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  set group [expr {[$blockage isSoft] ? "slot" : "halo"}]
  puts $out "$group [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

# CLOCK TREES
# The fclk and lclk trees are traced from their ports through every cell
# whose output drives a clock net (test clock muxes, clock gates, buffers).
# scan_clk reaches both trees through the test clock muxes, so its own nets
# stay in the plain clock group.
proc clock_tree_nets {port} {
  set todo [list [[[ord::get_db_block] findBTerm $port] getNet]]
  set found {}
  while {[llength $todo] > 0} {
    set net [lindex $todo end]
    set todo [lrange $todo 0 end-1]
    if {[dict exists $found [$net getName]]} continue
    dict set found [$net getName] $port
    foreach sink [$net getITerms] {
      if {![$sink isInputSignal]} continue
      foreach output [[$sink getInst] getITerms] {
        set next [$output getNet]
        if {[$output isOutputSignal] && $next ne "NULL" && [$next getSigType] eq "CLOCK"} {
          lappend todo $next
        }
      }
    }
  }
  return $found
}
set trees [dict merge [clock_tree_nets fclk] [clock_tree_nets lclk]]

# CLOCK WIRES
# Routed wires only, so a placed database gives none.
set path [odb::dbWirePath]
set shape [odb::dbWirePathShape]
set walker [odb::dbWirePathItr]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[$net getSigType] ne "CLOCK" || $wire eq "NULL"} continue
  set group clock_wire
  if {[dict exists $trees [$net getName]]} {
    set group "[dict get $trees [$net getName]]_wire"
  }
  $walker begin $wire
  while {[$walker getNextPath $path]} {
    while {[$walker getNextShape $shape]} {
      set segment [$shape cget -shape]
      if {[$segment isVia]} continue
      set box [$segment getBox]
      puts $out "$group [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
  }
}
close $out
