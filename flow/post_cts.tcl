source $::env(IOCB_CLOCK_OFFSETS)

# REGISTERS ON TRUNK NETS
# The tree builder hangs a few registers straight on an upper-level net, up to
# 300 um from its buffer, where the clock pin's slew reached 0.58 ns at the
# typical corner. Each register more than 60 um from such a driver gets a
# buffer of its own beside it.
set block [ord::get_db_block]
set sink_buffer [[ord::get_db] findMaster sg13g2_buf_8]
set sink_reach [ord::microns_to_dbu 60]
set trunk_sinks {}
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} {
    continue
  }
  set out [$inst findITerm X]
  set net [$out getNet]
  if {$net eq "NULL"} {
    continue
  }
  set is_trunk 0
  set far {}
  lassign [$out getAvgXY] - driver_x driver_y
  foreach iterm [$net getITerms] {
    if {$iterm eq $out} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[string match sg13g2_buf* [$master getName]]} {
      set is_trunk 1
    } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
      lassign [$iterm getAvgXY] - x y
      if {abs($x - $driver_x) + abs($y - $driver_y) > $sink_reach} {
        lappend far $iterm
      }
    }
  }
  if {$is_trunk} {
    lappend trunk_sinks {*}$far
  }
}
set index 0
foreach iterm $trunk_sinks {
  set net [$iterm getNet]
  set buffer [odb::dbInst_create $block $sink_buffer "clock_sink_buffer_$index"]
  set sink_net [odb::dbNet_create $block "clock_sink_$index"]
  $sink_net setSigType CLOCK
  $iterm disconnect
  $iterm connect $sink_net
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $sink_net
  set location [[$iterm getInst] getLocation]
  $buffer setLocation [lindex $location 0] [lindex $location 1]
  $buffer setPlacementStatus PLACED
  incr index
}
global_connect
utl::info FLW 940 "$index registers on trunk nets get a clock buffer of their own"

# Port budgets count from the mean clock arrival, which exists only now, so
# the constraints are read again before timing repair.
set ::clock_tree_built 1
source $::env(IOCB_FLOW_SDC)
estimate_parasitics -placement
# The tree and the offset buffers load the nets anew, so slew, capacitance
# and fanout are repaired before setup and hold.
repair_design_helper
repair_timing_helper
detailed_placement
