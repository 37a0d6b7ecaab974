# A fast model written with the slow corner loaded as well
set out $::env(CHECK_WORK)
set views $::env(CHECK_VIEWS)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib

define_corners slow fast
foreach {corner cells macros} {slow slow_1p08V_125C slow_1p08V_125C fast fast_1p32V_m40C fast_1p32V_m55C} {
  read_liberty -corner $corner $platform/lib/sg13g2_stdcell_$cells.lib
  foreach macro {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist} {
    read_liberty -corner $corner $sram/${macro}_$macros.lib
  }
}
read_db $::env(CHECK_DB)
read_spef -corner slow $views/issoire_iocb_slow.spef
read_spef -corner fast $views/issoire_iocb_fast.spef

set channel [open $views/issoire_iocb_func_fast.sdc]
set command ""
set kept {}
foreach line [split [read $channel] \n] {
  append command $line \n
  if {![info complete $command]} continue
  if {![string match set_driving_cell* $command]} {
    lappend kept $command
  }
  set command ""
}
close $channel
set channel [open $out/two_corners.sdc w]
puts $channel [join $kept ""]
close $channel
read_sdc $out/two_corners.sdc
set_propagated_clock [all_clocks]
write_timing_model -scene fast -library_name issoire_iocb_fast $out/written.lib

# The same comment, area and supply pins as the hand-off model, so that only
# the second corner differs
set channel [open $out/written.lib]
set library [read $channel]
close $channel
set good [open $views/issoire_iocb_fast.lib]
set hand_off [read $good]
close $good
regexp {comment : "[^"]*";} $hand_off comment
regexp {\n  voltage_map[^\n]*\n  voltage_map[^\n]*\n} $hand_off voltages
regexp {    area : [0-9.]+;\n} $hand_off area
regsub {comment\s*:\s*"";} $library $comment library
regsub {(\n  nom_voltage[^\n]*)\n} $library "\\1$voltages" library
regsub {    area : [0-9.]+ *;?\n} $library $area library
foreach {pin type} {VDD primary_power VSS primary_ground} {
  regsub "\n    pin\\(\"$pin\"\\) \\{\n      direction : input;\n      capacitance : \[0-9.\]+;\n    \\}" $library \
    "\n    pg_pin(\"$pin\") {\n      voltage_name : $pin;\n      pg_type : $type;\n    }" library
}
set channel [open $out/issoire_iocb_fast_two_corners.lib w]
puts -nonewline $channel $library
close $channel
