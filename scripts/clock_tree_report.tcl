set root [file dirname [file dirname [file normalize [info script]]]]
set database $::env(CLOCK_TREE_DB)
set corner $::env(CLOCK_TREE_CORNER)
set report_path $::env(CLOCK_TREE_REPORT)
set pins_path [expr {[info exists ::env(CLOCK_TREE_PINS)] ? $::env(CLOCK_TREE_PINS) : ""}]
set spef [expr {[info exists ::env(CLOCK_TREE_SPEF)] ? $::env(CLOCK_TREE_SPEF) : ""}]
set route [expr {[info exists ::env(CLOCK_TREE_ROUTE)] ? $::env(CLOCK_TREE_ROUTE) : "placement"}]
if {$route ni {placement global}} {
  error "CLOCK_TREE_ROUTE is '$route', not placement or global"
}
set sdc [expr {[info exists ::env(CLOCK_TREE_SDC)] ? $::env(CLOCK_TREE_SDC) : "$root/constraints/issoire_iocb_func.sdc"}]
set slew_limit_ps 150.0 ;# clock pins, typical corner
set_thread_count 4

# LIBRARIES
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
# The SRAM fast view is characterized at -55 C, the cells at -40 C.
set corner_files {
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C slow_1p08V_125C}
  typ {sg13g2_stdcell_typ_1p20V_25C typ_1p20V_25C typ_1p20V_25C}
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C fast_1p32V_m40C}
}
if {![dict exists $corner_files $corner]} {
  error "CLOCK_TREE_CORNER is '$corner', not one of [dict keys $corner_files]"
}
lassign [dict get $corner_files $corner] cell_view sram_view corner_name
read_liberty $platform/lib/$cell_view.lib
foreach macro {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist} {
  read_liberty $sram_lib/${macro}_$sram_view.lib
}
read_db $database
set block [ord::get_db_block]

# PARASITICS AND CONSTRAINTS
# As in sign-off, the SDC is read after the parasitics, because its port
# delays refer to the mean clock arrival. The parasitics are then loaded
# again, because the timer keeps the reduced nets that it built for those
# arrivals and would miss the SDC's later set_load.
if {$spef ne ""} {
  if {![file exists $spef]} {
    error "SPEF $spef does not exist"
  }
  read_spef $spef
  set parasitics "read from [file tail $spef]"
} else {
  if {![info exists ::env(PLATFORM_DIR)]} {
    set ::env(PLATFORM_DIR) $platform
  }
  set ::env(IOCB_RC_CORNER) $corner
  source $root/flow/set_rc.tcl
  if {$route eq "global"} {
    foreach {name value} {MIN_ROUTING_LAYER Metal2 MAX_ROUTING_LAYER Metal5} {
      if {![info exists ::env($name)]} {
        set ::env($name) $value
      }
    }
    source $root/flow/fastroute.tcl
    global_route
    estimate_parasitics -global_routing
    set parasitics "estimated from global routing"
  } else {
    estimate_parasitics -placement
    set parasitics "estimated from the placement"
  }
}
set ::clock_tree_built 1
source $sdc
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
if {$spef ne ""} {
  read_spef $spef
} elseif {$route eq "global"} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
sta::worst_slack_cmd max

# Odb names keep the netlist's escapes, the timer's do not.
proc sta_name {iterm} {
  return [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc sta_pin {iterm} {
  set pin [sta::find_pin [sta_name $iterm]]
  if {$pin eq "NULL" || $pin eq ""} {
    error "no timing pin for [sta_name $iterm]"
  }
  return $pin
}

proc position {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    error "[sta_name $iterm] has no position"
  }
  return [list $x $y]
}

proc distance_um {from to} {
  lassign [position $from] x1 y1
  lassign [position $to] x2 y2
  return [ord::dbu_to_microns [expr {abs($x1 - $x2) + abs($y1 - $y2)}]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return ""
}

proc has_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return 1
    }
  }
  return 0
}

proc is_buffer {master} {
  global buffer_masters
  set name [$master getName]
  if {![info exists buffer_masters($name)]} {
    set cell [get_lib_cells -quiet $name]
    set buffer_masters($name) [expr {[llength $cell]
      && ([get_property $cell is_buffer] || [get_property $cell is_inverter])}]
  }
  return $buffer_masters($name)
}

# Buffers by where they came from, by name.
proc origin {name} {
  foreach {pattern label} {clkbuf_* tree delaybuf_* tree clock_sink_buffer_* sink macro_clock_* macro} {
    if {[string match $pattern $name]} {
      return $label
    }
  }
  return other
}

# Rising-edge clock arrival at a pin in seconds, midway between early and late.
proc arrival {pin clock} {
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set path [sta::vertex_worst_arrival_path_rf $vertex rise $side]
    if {$path eq "NULL" || [lindex [$path tag] 3] ne $clock} {
      error "[get_full_name $pin] has no $side arrival of $clock"
    }
    lappend times [$path arrival]
  }
  return [expr {([lindex $times 0] + [lindex $times 1]) / 2.0}]
}

proc slew_ps {pin} {
  return [expr {1000.0 * [get_property $pin slew_max]}]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc count_over {values limit} {
  set count 0
  foreach value $values {
    incr count [expr {$value > $limit}]
  }
  return $count
}

# TREE WALK
# Every net from the test clock mux down through buffers and clock gates.
# Levels count the buffers and gates above a pin. A buffer or inverter whose
# output drives nothing is a dummy load of the tree builder, not a level.
set sinks {}          ;# pin -> clock kind level gates iterm net path
set net_info {}       ;# net name -> clock driver loaded_buffers registers loads
set buffer_count {}   ;# clock master -> count
set dummy_count {}    ;# clock master -> count
set origin_count {}   ;# clock origin -> count
set other_loads {}
foreach clock {fclk lclk} {
  set mux [$block findInst u_${clock}_mux.u_cell]
  if {$mux eq "NULL"} {
    error "no clock mux u_${clock}_mux.u_cell"
  }
  set queue [list [list [output_net $mux] 0 0 {}]]
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net level gates path
    set loaded_buffers {}
    set registers {}
    set loads [loads_of $net]
    foreach iterm $loads {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set master_name [$master getName]
      if {[$master isBlock]} {
        dict set sinks [sta_name $iterm] [list $clock macro $level $gates $iterm $net $path]
      } elseif {[string match *lgcp* $master_name]} {
        dict set sinks [sta_name $iterm] [list $clock gate $level $gates $iterm $net $path]
        lappend queue [list [output_net $inst] [expr {$level + 1}] [expr {$gates + 1}] \
          [concat $path [list $master_name]]]
      } elseif {[is_buffer $master]} {
        set out [output_net $inst]
        if {$out eq "" || ![llength [loads_of $out]]} {
          dict incr dummy_count [list $clock $master_name]
          continue
        }
        dict incr buffer_count [list $clock $master_name]
        dict incr origin_count [list $clock [origin [$inst getName]]]
        lappend loaded_buffers [$inst getName]
        lappend queue [list $out [expr {$level + 1}] $gates [concat $path [list $master_name]]]
      } elseif {[get_property [sta_pin $iterm] is_register_clock]} {
        dict set sinks [sta_name $iterm] [list $clock register $level $gates $iterm $net $path]
        lappend registers $iterm
      } elseif {[has_output $inst]} {
        lappend other_loads [list $clock [sta_name $iterm] $master_name]
      }
    }
    dict set net_info [$net getName] [list $clock [driver_of $net] $loaded_buffers $registers [llength $loads]]
  }
}

# PARASITIC ANNOTATION
# Every driver of a tree net must be annotated, or the slews below would
# come from a net without wires.
with_output_to_variable text { report_parasitic_annotation -report_unannotated }
set unannotated {}
foreach line [split $text \n] {
  if {[string match " *" $line]} {
    dict set unannotated [string trim $line] 1
  }
}
if {![regexp {Found \d+ unannotated drivers} $text]} {
  error "report_parasitic_annotation gave no count of unannotated drivers"
}
set missing 0
dict for {name info} $net_info {
  set driver [lindex $info 1]
  if {$driver ne "" && [dict exists $unannotated [sta_name $driver]]} {
    puts "clock net $name has no parasitics"
    incr missing
  }
}
if {$missing} {
  error "$missing clock tree nets are not annotated ($parasitics)"
}

# TRUNK NETS
# A trunk is a net that drives both a buffer with loads and a register.
set trunk_registers {}
dict for {name info} $net_info {
  lassign $info clock driver loaded_buffers registers fanout
  if {![llength $loaded_buffers] || ![llength $registers]} {
    continue
  }
  set origins [lsort -unique [lmap buffer $loaded_buffers {origin $buffer}]]
  foreach iterm $registers {
    lappend trunk_registers [list [sta_name $iterm] $clock $name [distance_um $driver $iterm] [join $origins ", "]]
  }
}
set trunk_registers [lsort -real -decreasing -index 3 $trunk_registers]
set on_trunk {}
foreach entry $trunk_registers {
  dict set on_trunk [lindex $entry 0] 1
}

# PIN FIGURES
set pin_figures {}    ;# pin -> slew_ps arrival_s
foreach clock {fclk lclk} {
  set times($clock) {}
}
dict for {name sink} $sinks {
  lassign $sink clock kind
  set pin [sta::find_pin $name]
  set time [arrival $pin $clock]
  dict set pin_figures $name [list [slew_ps $pin] $time]
  if {$kind eq "register"} {
    lappend times($clock) $time
  }
}
foreach clock {fclk lclk} {
  if {![llength $times($clock)]} {
    error "$clock reaches no register from u_${clock}_mux.u_cell"
  }
  set clock_mean($clock) [mean $times($clock)]
}

# Wire of a net: routed length, or the half perimeter before routing.
proc wire_um {net} {
  # A routed net whose name the length report cannot match (escaped brackets)
  # falls back to its half perimeter.
  if {[$net getWire] ne "NULL"} {
    with_output_to_variable log [list report_wire_length -net [$net getName] -detailed_route]
    if {[regexp {wire length: ([0-9.]+)um} $log -> length]} {
      return $length
    }
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [position $iterm] x y
    lappend xs $x
    lappend ys $y
  }
  set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  return [ord::dbu_to_microns $span]
}
set first_net [lindex [dict get $sinks [lindex [dict keys $sinks] 0]] 5]
set routed [expr {[$first_net getWire] ne "NULL"}]

# PORT REGISTERS
# Registers that start or end a path from or to a port, apart from the
# clocks and the test controls.
set port_inputs {}
foreach port [get_ports -filter "direction == input" *] {
  if {[get_full_name $port] ni {fclk lclk scan_clk test_mode scan_en}} {
    lappend port_inputs $port
  }
}
set port_cells [concat \
  [get_fanout -from $port_inputs -endpoints_only -only_cells -flat] \
  [get_fanin -to [get_ports -filter "direction == output" *] -startpoints_only -only_cells -flat]]
set port_instances {}
foreach cell $port_cells {
  dict set port_instances [get_full_name $cell] 1
}

# RESTRUCTUREDTEXT
proc literal {name} {
  return "``$name``"
}

proc rst_table {caption header rows} {
  set widths {}
  foreach cell $header {
    lappend widths [string length $cell]
  }
  foreach row $rows {
    set column 0
    foreach cell $row {
      lset widths $column [expr {max([lindex $widths $column], [string length $cell])}]
      incr column
    }
  }
  set rule [join [lmap width $widths {string repeat = $width}] "  "]
  set lines [list ".. table:: $caption" "" "   $rule"]
  foreach row [concat [list $header] [list rule] $rows] {
    if {$row eq "rule"} {
      lappend lines "   $rule"
      continue
    }
    set cells {}
    foreach cell $row width $widths {
      lappend cells [format "%-*s" $width $cell]
    }
    lappend lines [string trimright "   [join $cells {  }]"]
  }
  lappend lines "   $rule" ""
  return [join $lines \n]
}

proc ps {seconds} {
  return [format %.0f [expr {$seconds * 1e12}]]
}

proc ns {seconds} {
  return [format %.3f [expr {$seconds * 1e9}]]
}

set out [open $report_path w]
puts $out "Clock trees of [literal [file tail $database]] at $corner_name, with parasitics $parasitics\
  and clocks propagated in the functional mode. Arrivals count from the clock port and are midway\
  between early and late. Each level is one buffer or clock gate below the test clock mux.\n"

# LEVELS
set level_rows {}
set levels {}
set histogram {}
dict for {name sink} $sinks {
  lassign $sink clock kind level gates
  if {$kind ne "register"} {
    continue
  }
  set column [expr {$gates ? "gated" : "ungated"}]
  dict incr histogram [list $level $clock $column]
  lappend levels $level
}
foreach level [lsort -integer -unique $levels] {
  set row [list $level]
  foreach clock {fclk lclk} {
    foreach column {ungated gated} {
      set key [list $level $clock $column]
      lappend row [expr {[dict exists $histogram $key] ? [dict get $histogram $key] : 0}]
    }
  }
  lappend level_rows $row
}
puts $out [rst_table "Register clock pins by level" \
  {Level "fclk ungated" "fclk gated" "lclk ungated" "lclk gated"} $level_rows]

# TRUNK REGISTERS
set trunk_rows {}
foreach entry $trunk_registers {
  lassign $entry name clock net distance origins
  lappend trunk_rows [list [literal $name] $clock [literal $net] [format %.0f $distance] $origins]
}
if {[llength $trunk_rows]} {
  puts $out [rst_table "Registers on trunk nets, farthest first" \
    {Register Clock Net "From driver (um)" "Loaded buffers on the net"} $trunk_rows]
} else {
  puts $out "No register sits on a trunk net.\n"
}

# SINK BUFFERS
set sink_rows {}
foreach inst [$block getInsts] {
  if {![string match clock_sink_buffer_* [$inst getName]]} {
    continue
  }
  set input [$inst findITerm A]
  set trunk [$input getNet]
  set fed [output_net $inst]
  set targets [expr {$fed eq "" ? {} : [lmap iterm [loads_of $fed] {sta_name $iterm}]}]
  set slews [lmap name $targets {expr {[dict exists $pin_figures $name] ? [format %.0f [lindex [dict get $pin_figures $name] 0]] : "-"}}]
  lappend sink_rows [list [literal [string map {\\ {}} [$inst getName]]] [literal [string map {\\ {}} [$trunk getName]]] \
    [format %.0f [distance_um [driver_of $trunk] $input]] [join [lmap name $targets {literal $name}] " "] [join $slews " "]]
}
set sink_rows [lsort -dictionary -index 0 $sink_rows]
if {[llength $sink_rows]} {
  puts $out [rst_table "Buffers of registers on trunk nets (post_cts.tcl)" \
    {Buffer "Input net" "From driver (um)" Feeds "Slew (ps)"} $sink_rows]
} else {
  puts $out "The database has no clock_sink_buffer instance.\n"
}

# TRANSITIONS
set register_slews {}
dict for {name figures} $pin_figures {
  if {[lindex [dict get $sinks $name] 1] eq "register"} {
    lappend register_slews [list $name [lindex $figures 0]]
  }
}
set register_slews [lsort -real -decreasing -index 1 $register_slews]
set slew_rows {}
foreach entry [lrange $register_slews 0 9] {
  lassign $entry name slew
  lassign [dict get $sinks $name] clock kind level gates iterm net
  set driver [driver_of $net]
  set driver_name [string map {\\ {}} [[$driver getInst] getName]]
  set place [expr {[dict exists $on_trunk $name] ? "trunk" : [string match clock_sink_buffer_* $driver_name] ? "sink buffer" : "leaf"}]
  lappend slew_rows [list [literal $name] [format %.1f $slew] $clock [literal [string map {\\ {}} [$net getName]]] \
    [[[$driver getInst] getMaster] getName] [llength [loads_of $net]] [format %.0f [wire_um $net]] \
    [format %.0f [distance_um $driver $iterm]] $place]
}
set wire_heading [expr {$routed ? "Routed wire (um)" : "Net HPWL (um)"}]
puts $out [rst_table "Worst register clock pin transitions" \
  [list Pin "Slew (ps)" Clock Net Driver Loads $wire_heading "From driver (um)" Position] $slew_rows]

# ARRIVALS
set arrival_rows {}
foreach clock {fclk lclk} {
  set clock_slews {}
  foreach entry $register_slews {
    if {[lindex [dict get $sinks [lindex $entry 0]] 0] eq $clock} {
      lappend clock_slews [lindex $entry 1]
    }
  }
  set over($clock) [count_over $clock_slews $slew_limit_ps]
  set worst_slew($clock) [lindex $clock_slews 0]
  set port_pins {}
  dict for {name sink} $sinks {
    lassign $sink sink_clock kind
    if {$sink_clock eq $clock && $kind eq "register" && [dict exists $port_instances [file dirname $name]]} {
      lappend port_pins [list $name [expr {[lindex [dict get $pin_figures $name] 1] - $clock_mean($clock)}]]
    }
  }
  set port_count($clock) [llength $port_pins]
  set port_worst($clock) {- 0}
  foreach entry $port_pins {
    if {abs([lindex $entry 1]) > abs([lindex $port_worst($clock) 1])} {
      set port_worst($clock) $entry
    }
  }
  set clock_times $times($clock)
  set low($clock) [tcl::mathfunc::min {*}$clock_times]
  set high($clock) [tcl::mathfunc::max {*}$clock_times]
  lappend arrival_rows [list $clock [llength $clock_times] [ns $low($clock)] [ns $clock_mean($clock)] [ns $high($clock)] \
    [ps [expr {$high($clock) - $low($clock)}]] $port_count($clock) [ps [lindex $port_worst($clock) 1]] \
    [literal [lindex $port_worst($clock) 0]]]
}
puts $out [rst_table "Register clock arrival (macros and clock gates apart)" \
  {Clock Registers "Min (ns)" "Mean (ns)" "Max (ns)" "Spread (ps)" "Port registers" "Worst from mean (ps)" "Port register"} \
  $arrival_rows]

set count_rows {}
foreach clock {fclk lclk} {
  foreach kind {register gate macro} {
    set pins($kind) {}
  }
  dict for {name sink} $sinks {
    lassign $sink sink_clock kind
    if {$sink_clock eq $clock} {
      lappend pins($kind) [lindex [dict get $pin_figures $name] 0]
    }
  }
  foreach kind {register gate macro} label {Registers "Clock gates" Macros} {
    if {![llength $pins($kind)]} {
      lappend count_rows [list $clock $label 0 - -]
      continue
    }
    set worst [tcl::mathfunc::max {*}$pins($kind)]
    lappend count_rows [list $clock $label [llength $pins($kind)] [format %.1f $worst] \
      [count_over $pins($kind) $slew_limit_ps]]
  }
}
puts $out [rst_table "Clock pin transitions (the 150 ps limit applies at the typical corner)" \
  {Clock Pins Count "Worst (ps)" "Over 150 ps"} $count_rows]

# BUFFERS
set masters {}
foreach key [concat [dict keys $buffer_count] [dict keys $dummy_count]] {
  lappend masters [lindex $key 1]
}
set buffer_rows {}
foreach master [lsort -dictionary -unique $masters] {
  set row [list $master]
  foreach counts [list $buffer_count $dummy_count] {
    foreach clock {fclk lclk} {
      set key [list $clock $master]
      lappend row [expr {[dict exists $counts $key] ? [dict get $counts $key] : 0}]
    }
  }
  lappend buffer_rows $row
}
puts $out [rst_table "Clock buffers by master" \
  {Master "fclk" "lclk" "fclk dummy loads" "lclk dummy loads"} $buffer_rows]

set origin_rows {}
foreach {origin label} {tree "Tree builder (clkbuf, delaybuf)" sink "Register buffers (clock_sink_buffer)" macro "Macro taps and repeaters" other "Repair and others"} {
  set row [list $label]
  foreach clock {fclk lclk} {
    set key [list $clock $origin]
    lappend row [expr {[dict exists $origin_count $key] ? [dict get $origin_count $key] : 0}]
  }
  lappend origin_rows $row
}
puts $out [rst_table "Clock buffers with loads by origin" {Origin fclk lclk} $origin_rows]

if {[llength $other_loads]} {
  set other_rows [lmap entry $other_loads {list [lindex $entry 0] [literal [lindex $entry 1]] [lindex $entry 2]}]
  puts $out [rst_table "Other cells on the clock nets" {Clock Pin Master} $other_rows]
}
close $out

# PIN TABLE
if {$pins_path ne ""} {
  set pins_file [open $pins_path w]
  puts $pins_file "pin,clock,kind,level,gates,slew_ps,arrival_ns,net,driver,from_driver_um,trunk,net_um,path"
  set net_um {}
  dict for {name sink} $sinks {
    set net [lindex $sink 5]
    if {![dict exists $net_um [$net getName]]} {
      dict set net_um [$net getName] [wire_um $net]
    }
  }
  dict for {name sink} $sinks {
    lassign $sink clock kind level gates iterm net path
    lassign [dict get $pin_figures $name] slew time
    set driver [driver_of $net]
    puts $pins_file [join [list $name $clock $kind $level $gates [format %.1f $slew] [ns $time] \
      [string map {\\ {}} [$net getName]] [string map {\\ {}} [[$driver getInst] getName]] \
      [format %.1f [distance_um $driver $iterm]] [dict exists $on_trunk $name] \
      [format %.1f [dict get $net_um [$net getName]]] [join [lmap master $path {string map {sg13g2_ {}} $master}] >]] ,]
  }
  close $pins_file
}

# SUMMARY
foreach clock {fclk lclk} {
  set clock_levels {}
  set gated 0
  set trunk 0
  dict for {name sink} $sinks {
    lassign $sink sink_clock kind level gates
    if {$sink_clock ne $clock || $kind ne "register"} {
      continue
    }
    lappend clock_levels $level
    incr gated [expr {$gates > 0}]
    incr trunk [dict exists $on_trunk $name]
  }
  puts [format "%s %s: %d registers (%d gated), levels %d-%d, %d on trunks, worst slew %.1f ps, %d over %.0f ps, arrival %s/%s/%s ns, port registers %d within %s ps of the mean" \
    $clock $corner_name [llength $clock_levels] $gated [tcl::mathfunc::min {*}$clock_levels] [tcl::mathfunc::max {*}$clock_levels] \
    $trunk $worst_slew($clock) $over($clock) $slew_limit_ps [ns $low($clock)] [ns $clock_mean($clock)] [ns $high($clock)] \
    $port_count($clock) [ps [expr {abs([lindex $port_worst($clock) 1])}]]]
}
