# CLOCK TREE PROCEDURES
# The tree walk and the arrival readers shared by the global-route hooks
# (clock_balance.tcl, clock_floor.tcl) and the routed ECO (eco.tcl).
source /opt/signoff/sdc.tcl

# GLOBAL ROUTES
# After the first global route, every edit is routed incrementally: a full
# global route of an edited design leaves pins without routes. The stage's
# own global route follows only once the parasitics are back on placement.
set ::iocb_routed 0
proc ::iocb_global_estimate {} {
  if {$::iocb_routed} {
    global_route -end_incremental -allow_congestion
  } else {
    global_route -allow_congestion
    set ::iocb_routed 1
  }
  estimate_parasitics -global_routing
  global_route -start_incremental
}

proc ::iocb_output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# The clock input of a tree buffer or clock gate. Nets that the wire repair
# made on the tree are not always of clock type, so the pin is found by name.
proc ::iocb_clock_input {inst} {
  set master [[$inst getMaster] getName]
  if {[string match *lgcp* $master]} {
    return [$inst findITerm CLK]
  }
  if {[string match sg13g2_buf* $master]} {
    return [$inst findITerm A]
  }
  return "NULL"
}

proc ::iocb_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

proc ::iocb_pin_name {iterm} {
  return [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# TREE WALK
# Leaf nets of each domain, from its test clock mux down through buffers and
# clock gates, with the register clock pins that each one drives. A net that
# drives both buffers and registers is a trunk.
proc ::iocb_leaf_nets {clock} {
  set block [ord::get_db_block]
  set mux [$block findInst u_${clock}_mux.u_cell]
  set queue [list [::iocb_output_net $mux]]
  set leaves {}
  while {[llength $queue]} {
    set queue [lassign $queue net]
    set registers {}
    set branches 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} {
        continue
      }
      set name [$master getName]
      if {[string match sg13g2_buf* $name] || [string match *lgcp* $name]} {
        set out [::iocb_output_net $inst]
        if {$out ne "NULL" && [llength [$out getITerms]] > 1} {
          lappend queue $out
          incr branches
        }
      } elseif {[$master isSequential]} {
        lappend registers $iterm
      }
    }
    if {[llength $registers]} {
      dict set leaves [$net getName] [list $registers $branches]
    }
  }
  return $leaves
}

# Every net of a domain's tree with the clock gate above it, if any, and its
# driver
proc ::iocb_tree_nets {clock} {
  set block [ord::get_db_block]
  set mux [$block findInst u_${clock}_mux.u_cell]
  set queue [list [list [::iocb_output_net $mux] root]]
  set nets {}
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net gate
    set driver [::iocb_driver $net]
    dict set nets [$net getName] [list $gate $driver]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set name [[$inst getMaster] getName]
      set out [::iocb_output_net $inst]
      if {$out eq "NULL"} {
        continue
      }
      if {[string match sg13g2_buf* $name]} {
        lappend queue [list $out $gate]
      } elseif {[string match *lgcp* $name]} {
        lappend queue [list $out [$inst getName]]
      }
    }
  }
  return $nets
}

proc ::iocb_pin_arrival {iterm clock} {
  set pin [sta::find_pin [::iocb_pin_name $iterm]]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $times $clock $::iocb_balance_corner]} {
    return ""
  }
  return [dict get $times $clock $::iocb_balance_corner]
}

# Rising-edge arrival of every register clock pin at the balancing corner
proc ::iocb_register_arrivals {} {
  set arrivals {}
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    dict for {pin corners} $pins {
      if {[dict exists $corners $::iocb_balance_corner]} {
        dict set arrivals $clock [sta::get_full_name $pin] [dict get $corners $::iocb_balance_corner]
      }
    }
  }
  return $arrivals
}
set ::iocb_balance_corner slow

proc ::iocb_leaf_arrival {arrivals clock registers} {
  set times {}
  foreach iterm $registers {
    set name [::iocb_pin_name $iterm]
    if {[dict exists $arrivals $clock $name]} {
      lappend times [dict get $arrivals $clock $name]
    }
  }
  if {![llength $times]} {
    return ""
  }
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}
