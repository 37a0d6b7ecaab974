# CLOCK FLOOR
# The stage's own routing and repair move the leaves again after
# clock_balance.tcl. On the final global routes, every leaf whose earliest
# register lies more than 0.45 ns before its domain's latest register gets
# pads, shared up the tree as in clock_balance.tcl, so that the spread on
# these routes is at most 0.45 ns.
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

# The incremental route is closed here. The paths whose clocks moved are
# repaired in the routed ECO on the extracted wires, because the resizer
# stops on this session's parasitics once the pads are routed incrementally
# (EST-0104, trial tI).
global_route -end_incremental -allow_congestion
