# Power of the spare cells and of the clock tree cells that reach the spare
# flops, on the sign-off power check's own inputs (database, typical
# parasitics, port loads and activity of its folder).
#   SIGNOFF_DIR=<sign-off folder of the block> POWER_OUT=<tsv> \
#     openroad -no_splash -no_init -threads 1 -exit scripts/analysis/spare_power.tcl
set signoff_dir $::env(SIGNOFF_DIR)
set libs [list /opt/orfs/flow/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib]
foreach lib [lsort [glob $signoff_dir/power/macro*.lib]] {
  lappend libs $lib
}
foreach lib $libs {
  read_liberty $lib
}
read_db $signoff_dir/layout/final.odb
set spef $signoff_dir/parasitics/typ_1p20V_25C.spef
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $signoff_dir/power/ports.sdc
namespace eval ::so {}
source $signoff_dir/activity/activity.tcl

# INSTANCE POWER
set scene [sta::cmd_scene]
set power {}
set total {0 0 0 0}
foreach inst [sta::network_leaf_instances] {
  set name [string map {\\ {}} [get_full_name $inst]]
  set figures [sta::instance_power $inst $scene]
  dict set power $name $figures
  set total [lmap sum $total value $figures {expr {$sum + $value}}]
}
puts [format "TOTAL internal %.4f switching %.4f leakage %.5f total %.4f mW" {*}[lmap value $total {expr {$value * 1e3}}]]

# SPARE CELLS
set block [ord::get_db_block]
set flops {}
set spare_flop {0 0 0 0}
set spare_gate {0 0 0 0}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name]} continue
  set figures [dict get $power $name]
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    lappend flops $inst
    set spare_flop [lmap sum $spare_flop value $figures {expr {$sum + $value}}]
  } else {
    set spare_gate [lmap sum $spare_gate value $figures {expr {$sum + $value}}]
  }
}
puts [format "SPARE_FLOPS %d internal %.4f switching %.4f leakage %.5f total %.4f mW" [llength $flops] \
  {*}[lmap value $spare_flop {expr {$value * 1e3}}]]
puts [format "SPARE_GATES internal %.4f switching %.4f leakage %.5f total %.4f mW" \
  {*}[lmap value $spare_gate {expr {$value * 1e3}}]]

# CLOCK TREE
# A tree cell is a buffer, inverter or delay cell on a net that leads to a
# clock pin. Every other load is a sink (flop, clock gate, macro pin). Each
# cell's power is shared out by the count of sinks below it.
# With SPARE_THROUGH_GATES set, a clock gate counts as a tree cell too, so
# that its registers count as sinks of the cells above it.
set ::tree_masters {^sg13g2_(buf|inv|dlygate|clkbuf|clkinv)}
if {[info exists ::env(SPARE_THROUGH_GATES)]} {
  set ::tree_masters {^sg13g2_(buf|inv|dlygate|clkbuf|clkinv|slgcp|lgcp)}
}
proc tree_cell {inst} {
  return [regexp $::tree_masters [[$inst getMaster] getName]]
}
proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}
proc count_below {inst} {
  upvar #0 ::below below
  set name [$inst getName]
  if {[dict exists $below $name]} {
    return [dict get $below $name]
  }
  set all 0
  set spare 0
  set net [output_net $inst]
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      if {[tree_cell $load]} {
        lassign [count_below $load] a s
        incr all $a
        incr spare $s
      } else {
        incr all
        if {[string match spare_*_flop_* [$load getName]]} {
          incr spare
        }
      }
    }
  }
  dict set below $name [list $all $spare]
  return [list $all $spare]
}
set ::below {}

# Each spare flop's clock path up to its test clock mux
set path_cells {}
foreach flop $flops {
  set iterm [$flop findITerm CLK]
  for {set depth 0} {$depth < 60} {incr depth} {
    set source [driver [$iterm getNet]]
    if {$source eq ""} break
    set cell [$source getInst]
    dict set path_cells [$cell getName] $cell
    if {![tree_cell $cell]} break
    set iterm [$cell findITerm A]
  }
}
set shared {0 0 0 0}
set only {0 0 0 0}
set only_count 0
set leaf_pin 0.0
set leaf_pin_count 0
set by_level {leaf 0.0 upper 0.0}
set level_count {leaf 0 upper 0}
set out [open $::env(POWER_OUT) w]
puts $out "cell\tmaster\tsinks\tspare_sinks\tspare_pins\tinternal_mw\tswitching_mw\tleakage_mw\ttotal_mw\tshare"
dict for {name cell} $path_cells {
  lassign [count_below $cell] all spare
  set figures [dict get $power $name]
  set share [expr {double($spare) / $all}]
  set shared [lmap sum $shared value $figures {expr {$sum + $share * $value}}]
  if {$spare == $all} {
    set only [lmap sum $only value $figures {expr {$sum + $value}}]
    incr only_count
  }
  # Share of the driver's switching power taken by the spare flops' clock
  # pins on its own net, by capacitance
  set net [output_net $cell]
  set sta_net [sta::find_net [$net getName]]
  set pin_cap 0.0
  set direct 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match spare_*_flop_* [[$iterm getInst] getName]]} {
      set port [get_lib_pins */[[[$iterm getInst] getMaster] getName]/CLK]
      set pin_cap [expr {$pin_cap + [get_property $port capacitance] * 1e-12}]
      incr direct
    }
  }
  incr leaf_pin_count $direct
  set level [expr {$direct ? "leaf" : "upper"}]
  dict set by_level $level [expr {[dict get $by_level $level] + $share * [lindex $figures 3]}]
  dict incr level_count $level
  puts $out [join [list $name [[$cell getMaster] getName] $all $spare $direct \
    {*}[lmap value $figures {format %.6f [expr {$value * 1e3}]}] [format %.4f $share]] \t]
  if {$pin_cap > 0} {
    set leaf_pin [expr {$leaf_pin + [lindex $figures 1] * $pin_cap / [$sta_net capacitance $scene max]}]
  }
}
close $out
puts [format "TREE_CELLS %d on spare paths, shared by sinks: internal %.4f switching %.4f leakage %.5f total %.4f mW" \
  [dict size $path_cells] {*}[lmap value $shared {expr {$value * 1e3}}]]
puts [format "TREE_CELLS_SPARE_ONLY %d: internal %.4f switching %.4f leakage %.5f total %.4f mW" \
  $only_count {*}[lmap value $only {expr {$value * 1e3}}]]
puts [format "CLOCK_PIN_LOAD %d spare clock pins, by capacitance of their drivers' nets: %.4f mW" \
  $leaf_pin_count [expr {$leaf_pin * 1e3}]]
puts [format "TREE_LEVELS %d cells driving spare clock pins %.4f mW, %d cells above them %.4f mW (shared by sinks)" \
  [dict get $level_count leaf] [expr {[dict get $by_level leaf] * 1e3}] \
  [dict get $level_count upper] [expr {[dict get $by_level upper] * 1e3}]]
