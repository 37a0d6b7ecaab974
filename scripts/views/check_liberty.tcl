set corner $::env(CHECK_CORNER)
set work $::env(CHECK_WORK)
set tolerance 0.02
set flat_figures $work/flat_$corner.tcl
set design issoire_iocb

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set cell_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set macro_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]

set interfaces {
  link_rx_in input {link_rx_*}
  fab_in input {fab_*}
  ahb_in input {ahb_*}
  link_out output {link_*}
  fab_out output {fab_*}
  ahb_out output {ahb_*}
}

proc read_text {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

# Commands of an SDC file, each whole
proc sdc_commands {path} {
  set commands {}
  set command ""
  foreach line [split [read_text $path] \n] {
    append command $line \n
    if {[info complete $command]} {
      if {[string trim $command] ne ""} {
        lappend commands [string trim $command]
      }
      set command ""
    }
  }
  return $commands
}

proc port_clock {port} {
  return [expr {[string match link_* $port] ? "lclk" : "fclk"}]
}

# Slack of the worst path, or the arrival at its end. A search frees the
# paths of the one before, so each is read at once.
proc worst {side kind args} {
  set path [find_timing_paths {*}$args -path_delay $side]
  if {![llength $path]} {
    return ""
  }
  if {$kind eq "slack"} {
    return [get_property $path slack]
  }
  return [get_property [lindex [get_property $path points] end] arrival]
}

# Setup and hold at an input, counted from the clock's edge at its port
proc input_checks {port} {
  set_input_delay 0.0 -clock [port_clock $port] [get_ports $port]
  set setup_slack [worst max slack -from [get_ports $port]]
  set hold_slack [worst min slack -from [get_ports $port]]
  if {$setup_slack eq "" || $hold_slack eq ""} {
    return {}
  }
  set period [get_property [get_clocks [port_clock $port]] period]
  return [list [expr {$period - $setup_slack}] [expr {-$hold_slack}]]
}

# Latest and earliest arrival at an output
proc output_arrivals {port} {
  set_output_delay 0.0 -clock [port_clock $port] [get_ports $port]
  set late [worst max arrival -to [get_ports $port]]
  set early [worst min arrival -to [get_ports $port]]
  if {$late eq ""} {
    return {}
  }
  return [list $late $early]
}

proc neutral_clocks {} {
  foreach clock [all_clocks] {
    set_clock_uncertainty -setup 0.0 $clock
    set_clock_uncertainty -hold 0.0 $clock
  }
}

# FLAT BLOCK
if {[info exists ::env(CHECK_ROLE)] && $::env(CHECK_ROLE) eq "flat"} {
  read_liberty $platform/lib/sg13g2_stdcell_$cell_corner.lib
  foreach macro {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist} {
    read_liberty $sram/${macro}_$macro_corner.lib
  }
  read_verilog $::env(CHECK_NETLIST)
  link_design $design
  read_spef $::env(CHECK_SPEF)

  # As the model was written: no input drivers, no derates
  set drivers {}
  foreach command [sdc_commands $::env(CHECK_SDC)] {
    if {[string match set_driving_cell* $command]} {
      lappend drivers $command
    } else {
      eval $command
    }
  }
  set_timing_derate -early 1.0
  set_timing_derate -late 1.0
  neutral_clocks

  set ports {}
  foreach port [get_ports *] {
    lappend ports [get_name $port] [get_property $port direction]
  }
  set figures [list ports $ports]

  # The worst port of each interface
  set chosen {}
  foreach {interface direction pattern} $::interfaces {
    set group [get_ports $pattern -filter "direction == $direction"]
    if {$direction eq "input"} {
      foreach port $group {
        set_input_delay 0.0 -clock [port_clock [get_name $port]] $port
      }
      set path [find_timing_paths -from $group -path_delay max]
      set port [get_name [get_property $path startpoint]]
    } else {
      set path [find_timing_paths -to $group -path_delay max]
      set port [get_name [get_property $path endpoint]]
    }
    dict set chosen $interface [list $direction $port]
  }
  dict set figures chosen $chosen

  # Earliest and latest clock arrival at the registers, driven as the model
  foreach clock {fclk lclk} {
    set early ""
    set late ""
    foreach pin [all_registers -clock $clock -clock_pins] {
      if {$clock ni [lmap arriving [get_property $pin clocks] {get_name $arriving}]} continue
      set pin_early [get_property $pin arrival_min_rise]
      set pin_late [get_property $pin arrival_max_rise]
      set early [expr {$early eq "" ? $pin_early : min($early, $pin_early)}]
      set late [expr {$late eq "" ? $pin_late : max($late, $pin_late)}]
    }
    dict set figures insertion $clock [list $early $late]
  }

  foreach condition {model derated} {
    if {$condition eq "derated"} {
      foreach command $drivers {
        eval $command
      }
      set_timing_derate -early 0.95
      set_timing_derate -late 1.05
    }
    dict for {interface entry} $chosen {
      lassign $entry direction port
      if {$direction eq "input"} {
        dict set figures $condition $port [input_checks $port]
      } else {
        dict set figures $condition $port [output_arrivals $port]
      }
    }
  }

  set channel [open $flat_figures w]
  puts $channel [list set flat $figures]
  close $channel
  exit
}

# One sta session links one design, so the flat block is timed by a second
# session that runs this script with CHECK_ROLE=flat.
file mkdir $work
file delete $flat_figures
set ::env(CHECK_ROLE) flat
exec sta -no_splash -exit [info script] >@ stdout 2>@ stderr
unset ::env(CHECK_ROLE)
source $flat_figures

# WRAPPER
set failures {}
set buses {}
set directions {}
dict for {port direction} [dict get $flat ports] {
  if {[regexp {^(.*)\[(\d+)\]$} $port -> base index]} {
    dict lappend buses $base $index
    dict set directions $base $direction
  } else {
    dict set buses $port {}
    dict set directions $port $direction
  }
}
set declarations {}
set connections {}
dict for {base indices} $buses {
  set range ""
  if {[llength $indices]} {
    set range "\[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] "
  }
  lappend declarations "  [dict get $directions $base] $range$base;"
  lappend connections "    .$base\($base\)"
}
set channel [open $work/wrapper_$corner.v w]
puts $channel "module chip ([join [dict keys $buses] {, }]);"
puts $channel [join $declarations \n]
puts $channel "  $design u_block (\n[join $connections ,\n]\n  );"
puts $channel "endmodule"
close $channel

read_liberty $::env(CHECK_MODEL)
read_verilog $work/wrapper_$corner.v
link_design chip

# MODEL PINS
set model_pins {}
set cell [get_lib_cells */$design]
foreach pin [get_lib_pins -of_objects $cell] {
  set name [get_name $pin]
  if {[regexp {^\S+\[\d+\]$} $name] || ![dict exists $buses $name] || ![llength [dict get $buses $name]]} {
    dict set model_pins $name [get_property $pin direction]
  }
}
dict for {port direction} [dict get $flat ports] {
  if {![dict exists $model_pins $port]} {
    lappend failures "port $port is missing from the model"
  } elseif {[dict get $model_pins $port] ne $direction} {
    lappend failures "port $port is [dict get $model_pins $port] in the model and $direction in the netlist"
  }
}
foreach name [dict keys $model_pins] {
  if {![dict exists [dict get $flat ports] $name] && $name ni {VDD VSS}} {
    lappend failures "the model has a pin $name that the netlist lacks"
  }
}
puts "model pins: [dict size $model_pins], netlist ports: [dict size [dict get $flat ports]]"

# MODE, SUPPLY PINS, AREA AND CLOCK TREE
set text [read_text $::env(CHECK_MODEL)]
if {![regexp {comment : "[^"]*functional mode} $text]} {
  lappend failures "the model's comment names no functional mode"
}
foreach {pin type} {VDD primary_power VSS primary_ground} {
  set pattern [format {pg_pin\("%s"\) \{\s*voltage_name : %s;\s*pg_type : %s;} $pin $pin $type]
  if {![regexp $pattern $text]} {
    lappend failures "the model has no $type pin $pin"
  }
}
regexp {SIZE ([0-9.]+) BY ([0-9.]+) ;} [read_text $::env(CHECK_LEF)] -> width height
set area ""
regexp [format {cell \("%s"\) \{\s*area : ([0-9.]+);} $design] $text -> area
if {$area eq "" || abs($area - $width * $height) > 0.01} {
  lappend failures "the model's area is '$area', the abstract's [format %.2f [expr {$width * $height}]] um2"
}
set insertion {}
foreach clock {fclk lclk} {
  set start [string first "pin(\"$clock\") \{" $text]
  set end [string first "\n    pin(" $text [expr {$start + 1}]]
  set block [string range $text $start $end]
  foreach side {min max} {
    set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"\)} $side]
    if {$start < 0 || ![regexp $pattern $block -> value]} {
      lappend failures "the model has no $side clock tree path for $clock"
      continue
    }
    dict set insertion $clock $side $value
  }
}
unset text

# ARCS
create_clock -name fclk -period 7.042 [get_ports fclk]
create_clock -name lclk -period 10.0 [get_ports lclk]
set_propagated_clock [all_clocks]
foreach command [sdc_commands $::env(CHECK_SDC)] {
  if {[string match set_load* $command]} {
    eval $command
  }
}

set rows {}
dict for {interface entry} [dict get $flat chosen] {
  lassign $entry direction port
  set model [expr {$direction eq "input" ? [input_checks $port] : [output_arrivals $port]}]
  set same [dict get $flat model $port]
  set derated [dict get $flat derated $port]
  if {![llength $model] || ![llength $same]} {
    lappend failures "$port: no arc in the [expr {[llength $model] ? "flat block" : "model"}]"
    continue
  }
  set names [expr {$direction eq "input" ? {setup hold} : {clock_to_output clock_to_output_min}}]
  foreach name $names model_value $model same_value $same derated_value $derated {
    if {$name eq "clock_to_output_min"} {
      # The model has only the latest clock-to-output.
      set model_value [lindex $model 0]
    }
    set difference [expr {$model_value - $same_value}]
    lappend rows [list $corner $interface $port $name $model_value $same_value $derated_value $difference]
    set line [format "%-5s %-8s %-22s %-19s model %7.3f  flat %7.3f  difference %7.3f  flat, 5%% derates and drivers %7.3f" \
      $corner $interface $port $name $model_value $same_value $difference $derated_value]
    puts $line
    if {$name ne "clock_to_output_min" && abs($difference) > $tolerance} {
      lappend failures "$port $name: model [format %.3f $model_value] ns, flat [format %.3f $same_value] ns"
    }
  }
}

foreach clock {fclk lclk} {
  if {![dict exists $insertion $clock max]} continue
  foreach name {insertion_min insertion_max} side {min max} flat_value [dict get $flat insertion $clock] {
    set model_value [dict get $insertion $clock $side]
    set difference [expr {$model_value - $flat_value}]
    lappend rows [list $corner $clock $clock $name $model_value $flat_value "" $difference]
    puts [format "%-5s %-8s %-22s %-19s model %7.3f  flat %7.3f  difference %7.3f" \
      $corner $clock $clock $name $model_value $flat_value $difference]
    if {abs($difference) > $tolerance} {
      lappend failures "$clock $name: model [format %.3f $model_value] ns, flat [format %.3f $flat_value] ns"
    }
  }
}

set channel [open $work/arcs_$corner.csv w]
puts $channel "corner,interface,port,arc,model_ns,flat_ns,flat_derated_ns,difference_ns"
foreach row $rows {
  set fields {}
  foreach value $row {
    if {[string is double -strict $value]} {
      set value [format %.3f $value]
    }
    lappend fields $value
  }
  puts $channel [join $fields ,]
}
close $channel

foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  puts "LIBERTY CHECK FAIL ($corner)"
  exit 1
}
puts "LIBERTY CHECK PASS ($corner, within [format %.3f $tolerance] ns)"
