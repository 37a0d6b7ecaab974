# CLOCK FLOOR
# The stage's own routing and repair move the leaves again after
# clock_balance.tcl. On the final global routes, every leaf whose earliest
# register lies more than 0.45 ns before its domain's latest sink gets
# pads, shared up the tree as in clock_balance.tcl, so that the spread on
# these routes is at most 0.45 ns.
set block [ord::get_db_block]
set floor_span 0.45e-9
set pads_before $::iocb_pad_index
global_route -start_incremental
for {set round 0} {$round < 2} {incr round} {
  set arrivals [::iocb_register_arrivals]
  foreach clock {fclk lclk} {
    set latest [tcl::mathfunc::max {*}[dict values [dict get $arrivals $clock]]]
    # A macro clock pin left on the tree counts in the skew like a register.
    # Those of the south rows came out 0.40 ns after the fclk mean (release
    # 1.1 candidate, commit 21bf566), later than any register.
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock]} {
        continue
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![string match *_CLK [[$iterm getMTerm] getName]]} {
          continue
        }
        set driver [::iocb_driver $net]
        if {$driver eq "NULL" || [string match macro_clock_* [[$driver getInst] getName]]} {
          continue
        }
        set time [::iocb_pin_arrival $iterm $clock]
        if {$time ne "" && $time > $latest} {
          set latest $time
        }
      }
    }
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
