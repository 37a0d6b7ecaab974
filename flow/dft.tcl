# SCAN CHAINS
# Four chains in each clock domain, so shifting needs no lockup latch. With
# clocks kept apart the chain limit counts per domain. The chains take the
# scan ports that stand in the RTL.
set_dft_config -max_chains 4 -clock_mixing no_mix \
  -scan_enable_name_pattern scan_en \
  -scan_in_name_pattern "scan_in\[{}\]" \
  -scan_out_name_pattern "scan_out\[{}\]"
report_dft_config
execute_dft_plan

# CHAIN PORTS
# The stitcher numbers the chains in no fixed order. lclk chains move to scan
# ports 0 to 3 in the south-west gap, fclk chains to 4 to 7 in the south-east
# gap, as the pins and the functional constraints expect. A chain's domain is
# the clock port behind the test clock mux of its first register.
proc clock_port {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    set iterm ""
    foreach pin {A0 CLK A} {
      if {$driver ne "" && [$driver findITerm $pin] ne "NULL"} {
        set iterm [$driver findITerm $pin]
        break
      }
    }
    if {$iterm eq ""} {
      return ""
    }
  }
  return ""
}

set block [ord::get_db_block]
set chains {lclk {} fclk {}}
for {set index 0} {$index < 8} {incr index} {
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set first ""
  foreach iterm [[$scan_in getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      set first [$iterm getInst]
    }
  }
  if {$first eq ""} {
    utl::error FLW 910 "scan_in\[$index\] starts no chain"
  }
  set domain [clock_port [$first findITerm CLK]]
  if {![dict exists $chains $domain]} {
    utl::error FLW 911 "chain $index starts in clock domain '$domain'"
  }
  dict lappend chains $domain [list [$scan_in getNet] [$scan_out getNet]]
}
if {[llength [dict get $chains lclk]] != 4 || [llength [dict get $chains fclk]] != 4} {
  utl::error FLW 912 "expected four chains per domain, found [dict map {domain list} $chains {llength $list}]"
}

set index 0
foreach chain [concat [dict get $chains lclk] [dict get $chains fclk]] {
  lassign $chain in_net out_net
  [$block findBTerm "scan_in\[$index\]"] connect $in_net
  [$block findBTerm "scan_out\[$index\]"] connect $out_net
  incr index
}

# CHAIN ENDS
# A chain must not end on the first stage of a synchronizer, whose output may
# be metastable. Such a register trades places with the one before it.
proc chain_cells {net} {
  set cells {}
  while {1} {
    set next ""
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        set next [$iterm getInst]
      }
    }
    if {$next eq ""} {
      return $cells
    }
    lappend cells $next
    set net [[$next findITerm Q] getNet]
  }
}

proc first_stage {inst} {
  set driver ""
  foreach iterm [[[$inst findITerm D] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq ""} {
    return 0
  }
  if {[string match sg13g2_tie* [[$driver getMaster] getName]]} {
    return 1
  }
  if {[$driver findITerm CLK] eq "NULL" || [$driver findITerm SCD] eq "NULL"} {
    return 0
  }
  return [expr {[clock_port [$driver findITerm CLK]] ne [clock_port [$inst findITerm CLK]]}]
}

for {set index 0} {$index < 8} {incr index} {
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set cells [chain_cells [[$block findBTerm "scan_in\[$index\]"] getNet]]
  set last [lindex $cells end]
  if {![first_stage $last]} continue
  set before [lindex $cells end-1]
  set into_before [[$before findITerm SCD] getNet]
  set before_out [[$before findITerm Q] getNet]
  set last_out [[$last findITerm Q] getNet]
  [$last findITerm SCD] connect $into_before
  [$before findITerm SCD] connect $last_out
  $scan_out connect $before_out
  puts "Chain $index now ends on [$before getName] instead of [$last getName]"
}

# LEFTOVER TIES
# The RTL holds scan_out low until the chains exist. Those tie cells now
# drive nothing and are removed.
foreach inst [$block getInsts] {
  if {![string match sg13g2_tie* [[$inst getMaster] getName]]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
      break
    }
  }
}

# SCAN OUT BUFFERS
# Stitching hands each scan_out port the output of a chain's last register.
# Every port gets a buffer of its own, placed at the port, as the other
# outputs have.
set core [$block getCoreArea]
set port_buffer [[ord::get_db] findMaster sg13g2_buf_2]
for {set index 0} {$index < 8} {incr index} {
  set port [$block findBTerm "scan_out\[$index\]"]
  set chain_net [$port getNet]
  set port_net [odb::dbNet_create $block "scan_out_port_$index"]
  set buffer [odb::dbInst_create $block $port_buffer "scan_out_buffer_$index"]
  $port disconnect
  $port connect $port_net
  [$buffer findITerm A] connect $chain_net
  [$buffer findITerm X] connect $port_net
  set box [$port getBBox]
  set x [expr {max([$core xMin], min([$core xMax] - [$port_buffer getWidth], ([$box xMin] + [$box xMax]) / 2))}]
  set y [expr {max([$core yMin], min([$core yMax] - [$port_buffer getHeight], ([$box yMin] + [$box yMax]) / 2))}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}
global_connect

# PORT NET NAMES
# Stitching leaves some scan ports on nets named after other ports, and the
# netlist writer names a port's connection after its net. Each scan port's
# net takes the port's own name, so that the Verilog netlist agrees with the
# layout.
set index 0
foreach net [$block getNets] {
  if {[regexp {^scan_(in|out)\[\d+\]$} [$net getName]]} {
    $net rename "scan_chain_net_$index"
    incr index
  }
}
foreach port [$block getBTerms] {
  if {[regexp {^scan_(in|out)\[\d+\]$} [$port getName]]} {
    [$port getNet] rename [$port getName]
  }
}

# SPARE CELLS
source [file join $::env(IOCB_FLOW_DIR) spares.tcl]
