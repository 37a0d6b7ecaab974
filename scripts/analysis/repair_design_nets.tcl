# The placement repair of resize.tcl on a saved global placement, with the
# nets of more than REPAIR_FANOUT loads held out of it (dont_touch), to time
# how much of repair_design those nets take. Nothing is written back.
#   make flow-run RUN_SCRIPT=$PWD/scripts/analysis/repair_design_nets.tcl REPAIR_FANOUT=500 [REPAIR_DEBUG=1]
source $::env(SCRIPTS_DIR)/load.tcl
erase_non_stage_variables place
load_design 3_3_place_gp.odb 2_floorplan.sdc
estimate_parasitics -placement
set_dont_use $::env(DONT_USE_CELLS)

# HIGH-FANOUT NETS
set held 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND CLOCK} || [$net isDoNotTouch]} continue
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads > $::env(REPAIR_FANOUT)} {
    puts "HELD [$net getName] $loads loads"
    $net setDoNotTouch 1
    incr held
  }
}
puts "HELD_NETS $held"

# One line per repaired net when asked, for a time per net
if {[info exists ::env(REPAIR_DEBUG)]} {
  set_debug_level RSZ repair_net 1
}

set start [clock seconds]
repair_design -verbose -cap_margin 20 -slew_margin 20 -match_cell_footprint
puts "REPAIR_SECONDS [expr {[clock seconds] - $start}]"
puts "INSTANCES [sta::network_leaf_instance_count]"
