# Time of one incremental timing update after one cell is resized on a saved
# global placement: a register (whose clock pin sits on the unbuffered clock
# net) against a gate, each resized and put back. Nothing is written back.
#   make flow-run RUN_SCRIPT=$PWD/scripts/analysis/repair_delay_probe.tcl
source $::env(SCRIPTS_DIR)/load.tcl
erase_non_stage_variables place
load_design 3_3_place_gp.odb 2_floorplan.sdc
estimate_parasitics -placement
puts "FULL_UPDATE [lindex [time {sta::worst_slack_cmd max}] 0] us"

proc probe {label inst_name other_master} {
  set inst [[ord::get_db_block] findInst $inst_name]
  set master [[$inst getMaster] getName]
  foreach target [list $other_master $master] {
    replace_cell $inst_name $target
    set us [lindex [time {sta::worst_slack_cmd max}] 0]
    puts "PROBE $label $inst_name $target $us us"
  }
}

# REGISTERS AND GATES
set register ""
set gate ""
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {$register eq "" && $name eq "sg13g2_sdfrbpq_1" && ![string match spare_* [$inst getName]]} {
    set register [$inst getName]
  }
  if {$gate eq "" && $name eq "sg13g2_nand2_1" && ![string match spare_* [$inst getName]]} {
    set gate [$inst getName]
  }
}
probe register $register sg13g2_sdfrbpq_2
probe gate $gate sg13g2_nand2_2
probe register $register sg13g2_sdfrbpq_2
probe gate $gate sg13g2_nand2_2
