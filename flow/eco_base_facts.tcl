# Facts of the base that the netlist lacks: the signal nets with wires on
# Metal5 or above, of which the patch may take no pin since rerouting them
# would change the held upper masks, and the place of every instance.
read_db $::env(ECO_BASE_DB)
set upper {Metal5 TopMetal1 TopMetal2}
set out [open $::env(ECO_UPPER_NETS) w]
set count 0
foreach net [[ord::get_db_block] getNets] {
  set wire [$net getWire]
  if {[$net isSpecial] || $wire eq "NULL"} {
    continue
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    set layer ""
    if {$opcode == $odb::dbWireDecoder_PATH || $opcode == $odb::dbWireDecoder_JUNCTION} {
      set layer [[$decoder getLayer] getName]
    } elseif {$opcode == $odb::dbWireDecoder_TECH_VIA} {
      set layer [[[$decoder getTechVia] getTopLayer] getName]
    } elseif {$opcode == $odb::dbWireDecoder_VIA} {
      set layer [[[$decoder getVia] getTopLayer] getName]
    }
    if {$layer in $upper} {
      puts $out [$net getName]
      incr count
      break
    }
  }
}
close $out
puts "eco_upper_nets: $count nets reach Metal5"

set out [open $::env(ECO_PLACES) w]
foreach inst [[ord::get_db_block] getInsts] {
  lassign [$inst getLocation] x y
  puts $out "[$inst getName] [expr {$x / 1000.0}] [expr {$y / 1000.0}]"
}
close $out
