set corner $::env(CHECK_CORNER)
set mode $::env(CHECK_MODE)
set work $::env(CHECK_WORK)
set tolerance 0.001
set block_figures $work/block_${mode}_$corner.tcl
set design issoire_iocb

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set cell_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set macro_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
set role [expr {[info exists ::env(CHECK_ROLE)] ? $::env(CHECK_ROLE) : "handoff"}]

read_liberty $platform/lib/sg13g2_stdcell_$cell_corner.lib
foreach macro {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist} {
  read_liberty $sram/${macro}_$macro_corner.lib
}
if {$role eq "block"} {
  read_db $::env(CHECK_DB)
} else {
  read_verilog $::env(CHECK_NETLIST)
  link_design $design
}
read_spef $::env(CHECK_SPEF)

# Worst setup and hold slack at every register input and output port
proc endpoint_slacks {} {
  set slacks {}
  foreach pin [concat [all_registers -data_pins] [all_outputs]] {
    set name [string map {\\ {}} [get_full_name $pin]]
    dict set slacks $name [list [get_property $pin slack_max] [get_property $pin slack_min]]
  }
  return $slacks
}

# BLOCK CONSTRAINTS
if {$role eq "block"} {
  set clock_tree_built 1
  read_sdc $::env(CHECK_BLOCK_SDC)
  set_propagated_clock [all_clocks]
  set channel [open $block_figures w]
  puts $channel [list set block [endpoint_slacks]]
  close $channel
  exit
}

# The block's own SDC is read as sign-off reads it, in openroad on the
# database, by a second session that runs this script with CHECK_ROLE=block.
# sta would pick another register among those equally near the mean clock
# arrival, a few picoseconds apart.
file mkdir $work
file delete $block_figures
set ::env(CHECK_ROLE) block
exec openroad -no_splash -exit -threads 4 [info script] >@ stdout 2>@ stderr
unset ::env(CHECK_ROLE)
source $block_figures

# HAND-OFF CONSTRAINTS
set failures {}
set channel [open $::env(CHECK_SDC)]
set text [read $channel]
close $channel
set command ""
foreach line [split $text \n] {
  append command $line \n
  if {![info complete $command]} continue
  if {[regexp {^\s*(\S+)} $command -> word] && $word in {source read_sdc load package}} {
    lappend failures "the SDC runs '[string trim $command]'"
  }
  set command ""
}

sta::redirect_string_begin
set read_error [catch {read_sdc $::env(CHECK_SDC)} message]
set log [sta::redirect_string_end]
if {$read_error} {
  lappend failures "read_sdc: $message"
}
foreach line [split $log \n] {
  if {[regexp {Warning|Error} $line]} {
    lappend failures "read_sdc: $line"
  }
}

set handoff [endpoint_slacks]
set compared 0
set worst_difference 0.0
dict for {pin slacks} $block {
  if {![dict exists $handoff $pin]} {
    lappend failures "$pin is no endpoint with the hand-off SDC"
    continue
  }
  foreach side {setup hold} expected $slacks found [dict get $handoff $pin] {
    if {($expected eq "") != ($found eq "") || [string is double -strict $expected] != [string is double -strict $found]} {
      lappend failures "$pin $side: slack '$found' with the hand-off SDC and '$expected' with the block's"
      continue
    }
    if {![string is double -strict $expected] || abs($expected) > 1e10} continue
    set difference [expr {abs($found - $expected)}]
    set worst_difference [expr {max($worst_difference, $difference)}]
    incr compared
    if {$difference > $tolerance} {
      lappend failures [format "%s %s: slack %.4f ns with the hand-off SDC and %.4f ns with the block's" $pin $side $found $expected]
    }
  }
}
puts [format "%s %s: %d endpoint slacks compared, largest difference %.4f ns" $mode $corner $compared $worst_difference]

foreach failure [lrange $failures 0 19] {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  puts "SDC CHECK FAIL ($mode $corner, [llength $failures] faults)"
  exit 1
}
puts "SDC CHECK PASS ($mode $corner)"
