# CLOCK FLOOR
# The stage's own routing and repair move the leaves again after
# clock_balance.tcl. On the final global routes, every leaf whose earliest
# register lies more than 0.45 ns before its domain's latest register gets
# pads, shared up the tree as in clock_balance.tcl, so that the spread on
# these routes is at most 0.45 ns. The repair then runs again for the paths
# whose clocks moved.
set floor_span 0.45e-9
set pads_before $::iocb_pad_index
global_route -start_incremental
for {set round 0} {$round < 2} {incr round} {
  set arrivals [::iocb_register_arrivals]
  foreach clock {fclk lclk} {
    set latest [tcl::mathfunc::max {*}[dict values [dict get $arrivals $clock]]]
    set floor [expr {$latest - $floor_span}]
    set earliest {}
    dict for {net_name leaf} [::iocb_leaf_nets $clock] {
      set times {}
      foreach iterm [lindex $leaf 0] {
        set name [::iocb_pin_name $iterm]
        if {[dict exists $arrivals $clock $name]} {
          lappend times [dict get $arrivals $clock $name]
        }
      }
      if {[llength $times]} {
        dict set earliest $net_name [tcl::mathfunc::min {*}$times]
      }
    }
    # Half a pad over the floor rounds each leaf's count up.
    lassign [::iocb_pad_tree $clock $earliest [expr {$floor + 0.5 * $::iocb_pad_delay}] $::iocb_pad_delay] pads
    utl::info FLW 948 [format "%s floor round %d: latest register %.3f ns at slow, floor %.3f ns, %d pads" \
      $clock $round [expr {1e9 * $latest}] [expr {1e9 * $floor}] $pads]
  }
  detailed_placement
  ::iocb_global_estimate
}
utl::info FLW 949 "[expr {$::iocb_pad_index - $pads_before}] clock pad buffers under the floor"

# REPAIR
# As in the stage itself: repair on the global routes, then legalize and
# route the changed nets incrementally. The port budgets stay on the tree
# stage's reference register, as in clock_balance.tcl.
global_route -end_incremental -allow_congestion
estimate_parasitics -global_routing
repair_timing_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion
estimate_parasitics -global_routing
