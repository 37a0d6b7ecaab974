set corner $::env(CHECK_CORNER)
set scale [dict get {slow 1.12 typ 1 fast 0.88} $corner]
set design issoire_iocb
set failures {}

proc read_text {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

# HEADER
set text [read_text $::env(CHECK_SPEF)]
set typical [read_text $::env(CHECK_TYP_SPEF)]
set body [string first "*NAME_MAP" $text]
set header [string range $text 0 $body-1]
foreach {field wanted} [list DESIGN "\"$design\"" T_UNIT "1 NS" C_UNIT "$scale PF" R_UNIT "1 OHM"] {
  set value ""
  regexp -line "^\\*$field (.*)\$" $header -> value
  if {$value ne $wanted} {
    lappend failures "header: *$field is '$value', not '$wanted'"
  }
}
if {$body < 0 || [string range $text $body end] ne [string range $typical [string first "*NAME_MAP" $typical] end]} {
  lappend failures "the nets differ from the typical SPEF's"
}
unset text typical
puts "header: [join [regexp -all -inline -line {^\*[CRT]_UNIT .*$} $header] {, }]"

# ANNOTATION
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach macro {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist} {
  read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${macro}_typ_1p20V_25C.lib
}
read_verilog $::env(CHECK_NETLIST)
link_design $design

# Wire capacitance of the first nets with loads, as report_net gives it
set sample {}
foreach net [get_nets *] {
  if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    lappend sample $net
  }
  if {[llength $sample] == 200} break
}
proc wire_capacitance {nets} {
  set total 0.0
  foreach net $nets {
    sta::redirect_string_begin
    report_net -digits 6 [get_full_name $net]
    set report [sta::redirect_string_end]
    if {![regexp {Wire capacitance: ([0-9.]+(?:e[-+]?[0-9]+)?)} $report -> value]} {
      error "report_net [get_full_name $net] gives no wire capacitance"
    }
    set total [expr {$total + $value}]
  }
  return $total
}

read_spef $::env(CHECK_TYP_SPEF)
set typical_capacitance [wire_capacitance $sample]
read_spef $::env(CHECK_SPEF)
set capacitance [wire_capacitance $sample]
set ratio [expr {$capacitance / $typical_capacitance}]
puts [format "wire capacitance of %d nets: %.4f pF, %.4f times the typical" [llength $sample] $capacitance $ratio]
if {abs($ratio - $scale) > 0.005} {
  lappend failures [format "capacitance is %.4f times the typical, not %s" $ratio $scale]
}

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set report [sta::redirect_string_end]
set unannotated 0
set loaded {}
foreach line [split $report \n] {
  if {![regexp {^ (\S+)$} $line -> name]} continue
  incr unannotated
  if {[llength [get_pins -quiet $name]]} {
    set net [get_nets -quiet -of_objects [get_pins $name]]
  } elseif {[llength [get_ports -quiet $name]]} {
    set net [get_nets -quiet $name]
  } else {
    lappend failures "unannotated driver $name is neither pin nor port"
    continue
  }
  if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
      + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] > 0} {
    lappend loaded $name
  }
}
if {![regexp {Found (\d+) unannotated drivers} $report -> count] || $count != $unannotated} {
  lappend failures "report_parasitic_annotation gave an unread report"
}
puts "unannotated drivers: $unannotated, of which [llength $loaded] drive a load"
foreach name [lrange $loaded 0 9] {
  lappend failures "$name drives a load and has no parasitics"
}

foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  puts "SPEF CHECK FAIL ($corner)"
  exit 1
}
puts "SPEF CHECK PASS ($corner)"
