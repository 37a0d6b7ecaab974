# Net statistics and instance names of a global placement (3_3_place_gp.odb),
# the first half of the repair-buffer trace (repair_buffers_trace.tcl).
#   RD_DIR=<results dir> RD_OUT=<file> openroad -exit -no_splash scripts/analysis/repair_buffers_dump.tcl
read_db $::env(RD_DIR)/3_3_place_gp.odb
set f [open $::env(RD_OUT) w]
foreach inst [[ord::get_db_block] getInsts] { puts $f "I [$inst getName]" }
foreach net [[ord::get_db_block] getNets] {
  set fo 0
  foreach it [$net getITerms] { if {[$it isInputSignal]} {incr fo} }
  incr fo [llength [$net getBTerms]]
  set bb [$net getTermBBox]
  set drv "-"
  foreach it [$net getITerms] { if {[$it isOutputSignal]} {set drv "[[$it getInst] getName]/[[$it getMTerm] getName]:[[[$it getInst] getMaster] getName]"} }
  puts $f "N [$net getName] $fo [expr {([$bb dx]+[$bb dy])/1000.0}] $drv"
}
close $f
