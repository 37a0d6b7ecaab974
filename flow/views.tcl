# HAND-OFF VIEWS
# VIEW_STEP is layout, sdc (one mode at one corner) or model (one corner).
# A timing session loads one corner only, because with several loaded the
# fast model gets the slow clock-to-output delays.
set step $::env(VIEW_STEP)
set database $::env(VIEW_DB)
set out $::env(VIEW_OUT)
set design issoire_iocb

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set macros {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist}
set cell_corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
set macro_corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}

# The kit has one set of extraction rules. As in sign-off, the slow and fast
# parasitics scale capacitance by 12% through the SPEF unit, and resistance
# stays as extracted.
set capacitance_units {slow 1.12 typ 1 fast 0.88}

proc write_text {path text} {
  set channel [open $path w]
  puts -nonewline $channel $text
  close $channel
}

proc read_text {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

proc micron {dbu} {
  return [format %.2f [ord::dbu_to_microns $dbu]]
}

proc load_corner {corner} {
  global platform sram macros cell_corners macro_corners database out design
  read_liberty $platform/lib/sg13g2_stdcell_[dict get $cell_corners $corner].lib
  foreach macro $macros {
    read_liberty $sram/${macro}_[dict get $macro_corners $corner].lib
  }
  read_db $database
  read_spef $out/${design}_$corner.spef
}

if {$step eq "layout"} {
  read_db $database
  set block [ord::get_db_block]

  # ABSTRACT
  # Every layer that the block uses is covered whole, so that the chip routes
  # nothing over it below TopMetal2. The exact shapes would leave gaps on
  # Metal2 to Metal5 that the chip's router could use over nets that were
  # signed off without such neighbours.
  write_abstract_lef -bloat_occupied_layers $out/$design.lef

  # NETLIST
  # Fill cells carry no signal. The kit has no tap cells. Antenna diodes stay,
  # because they load their nets and the parasitics name their pins.
  set spacers {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master getType] eq "CORE_SPACER"} {
        lappend spacers [$master getName]
      }
    }
  }
  write_verilog -remove_cells $spacers $out/$design.v

  # PARASITICS
  # Every cut layer takes its resistance from the technology LEF, as in
  # sign-off, whatever the database was given since (the platform's RC script
  # has a tenth of it).
  set tech [ord::get_db_tech]
  set cuts {}
  set layer ""
  foreach line [split [read_text $platform/lef/sg13g2_tech.lef] \n] {
    if {[regexp {^LAYER (\S+)} $line -> layer]} {
      set cut 0
    } elseif {[regexp {^END (\S+)} $line -> name] && $name eq $layer} {
      set layer ""
    } elseif {$layer ne "" && [regexp {^\s+TYPE\s+CUT\s*;} $line]} {
      set cut 1
    } elseif {$layer ne "" && $cut && [regexp {^\s+RESISTANCE\s+([0-9.]+)\s*;} $line -> ohms]} {
      [$tech findLayer $layer] setResistance $ohms
      lappend cuts "$layer $ohms"
    }
  }
  if {[llength $cuts] < 7} {
    utl::error FLW 940 "only [llength $cuts] cut resistances in the technology LEF: $cuts"
  }
  utl::info FLW 941 "via resistances (ohm): [join $cuts {, }]"
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
  write_spef $out/${design}_typ.spef
  set spef [read_text $out/${design}_typ.spef]
  set header_end [string first "*NAME_MAP" $spef]
  foreach corner {slow fast} {
    set header [string range $spef 0 $header_end-1]
    set unit "*C_UNIT [dict get $capacitance_units $corner] PF"
    if {![regsub -line {^\*C_UNIT 1 PF$} $header $unit header]} {
      utl::error FLW 942 "the SPEF header has no capacitance unit of 1 PF"
    }
    write_text $out/${design}_$corner.spef $header[string range $spef $header_end end]
  }
  unset spef

  # PIN TABLE
  # One row for each bus or port: edge, layer and the span along the edge.
  set die [$block getDieArea]
  set rows {}
  foreach port [$block getBTerms] {
    if {[$port getSigType] in {POWER GROUND}} continue
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        set layer [[$box getTechLayer] getName]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {[$box xMin] <= [$die xMin]} {
          set edge west
          set along $y
        } elseif {[$box xMax] >= [$die xMax]} {
          set edge east
          set along $y
        } elseif {[$box yMax] >= [$die yMax]} {
          set edge north
          set along $x
        } elseif {[$box yMin] <= [$die yMin]} {
          set edge south
          set along $x
        } else {
          set edge inside
          set along $x
        }
        lappend rows [list [$port getName] [string tolower [$port getIoType]] $edge $layer [micron $along]]
      }
    }
  }
  set lines {port,direction,edge,layer,position_um}
  foreach row [lsort -index 0 -dictionary $rows] {
    lappend lines [join $row ,]
  }
  write_text $out/pins.csv [join $lines \n]\n

  # SUPPLY STRIPES
  set lines {net,layer,x_um,y_low_um,y_high_um}
  foreach name {VDD VSS} {
    foreach port [[$block findNet $name] getBTerms] {
      foreach pin [$port getBPins] {
        foreach box [$pin getBoxes] {
          lappend lines [join [list $name [[$box getTechLayer] getName] \
            [micron [expr {([$box xMin] + [$box xMax]) / 2}]] [micron [$box yMin]] [micron [$box yMax]]] ,]
        }
      }
    }
  }
  write_text $out/supply_pins.csv [join $lines \n]\n

  # SCAN CHAINS
  # Each chain from its scan_in port to its scan_out port, through any
  # buffers and inverters on the way, in shift order.
  proc scan_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      set master [[$inst getMaster] getName]
      if {$pin eq "SCD"} {
        lappend loads [list flop $inst 0]
      } elseif {[regexp {^sg13g2_(buf|dlygate|inv)} $master -> kind] && $pin eq "A"} {
        set output [expr {$kind eq "inv" ? "Y" : "X"}]
        foreach load [scan_loads [[$inst findITerm $output] getNet]] {
          lassign $load type object inverted
          lappend loads [list $type $object [expr {$inverted ^ ($kind eq "inv")}]]
        }
      }
    }
    foreach port [$net getBTerms] {
      if {[string match scan_out* [$port getName]]} {
        lappend loads [list port $port 0]
      }
    }
    return $loads
  }

  # The functional clock port behind a register's clock pin, through the
  # tree's buffers, the clock gates and the test clock muxes (input A0).
  proc clock_port {iterm} {
    while {1} {
      set net [$iterm getNet]
      foreach port [$net getBTerms] {
        return [$port getName]
      }
      set iterm ""
      foreach candidate [$net getITerms] {
        if {![$candidate isOutputSignal]} continue
        foreach pin {A0 CLK A} {
          set input [[$candidate getInst] findITerm $pin]
          if {$input ne "NULL"} {
            set iterm $input
            break
          }
        }
      }
      if {$iterm eq ""} {
        return unknown
      }
    }
  }

  set lines {chain,scan_in,scan_out,clock,flops,inverted,first,last}
  set order {}
  for {set index 0} {$index < 8} {incr index} {
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set flops {}
    set inverted 0
    while {1} {
      set loads [scan_loads $net]
      if {[llength $loads] != 1} {
        utl::error FLW 943 "chain $index has [llength $loads] scan loads after [lindex $flops end]"
      }
      lassign [lindex $loads 0] type object flip
      set inverted [expr {$inverted ^ $flip}]
      if {$type eq "port"} {
        set scan_out [$object getName]
        break
      }
      if {![llength $flops]} {
        set first $object
      }
      lappend flops [string map {\\ {}} [$object getName]]
      set net [[$object findITerm Q] getNet]
    }
    set clock [clock_port [$first findITerm CLK]]
    lappend lines [join [list $index "scan_in\[$index\]" $scan_out $clock [llength $flops] $inverted \
      [lindex $flops 0] [lindex $flops end]] ,]
    lappend order "chain $index scan_in\[$index\] $scan_out [llength $flops]"
    foreach flop $flops {
      lappend order "  $flop"
    }
  }
  write_text $out/scan_chains.csv [join $lines \n]\n
  write_text $out/${design}_scan_chains.txt [join $order \n]\n

  # SPARE CELLS
  # Each group of flow/spares.tcl with the centre of its cells, the farthest
  # cell centre from it, the clock of its flops, its cells by master and the
  # cells that a metal-only change has taken (those whose output drives a net).
  set groups {}
  foreach inst [$block getInsts] {
    if {[regexp {^spare_(\d+)_} [$inst getName] -> group]} {
      dict lappend groups $group $inst
    }
  }
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set lines {group,clock,x_um,y_um,spread_um,cells,area_um2,masters,used}
  foreach group [lsort -integer [dict keys $groups]] {
    set insts [dict get $groups $group]
    set xs {}
    set ys {}
    set area 0
    set masters {}
    set used {}
    set clock ""
    foreach inst $insts {
      if {![string match sg13g2_tie* [[$inst getMaster] getName]]} {
        foreach iterm [$inst getITerms] {
          if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend used [string map {sg13g2_ {}} [[$inst getMaster] getName]]
          }
        }
      }
      set box [$inst getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
      set area [expr {$area + [$box getDX] * [$box getDY]}]
      dict incr masters [string map {sg13g2_ {}} [[$inst getMaster] getName]]
      if {[$inst findITerm CLK] ne "NULL"} {
        set flop_clock [clock_port [$inst findITerm CLK]]
        if {$clock ne "" && $clock ne $flop_clock} {
          utl::error FLW 948 "spare group $group has flops on $clock and $flop_clock"
        }
        set clock $flop_clock
      }
    }
    set text {}
    foreach master [lsort [dict keys $masters]] {
      lappend text "[dict get $masters $master] $master"
    }
    set cx [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}]
    set cy [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys])}]
    set spread 0
    foreach x $xs y $ys {
      set spread [expr {max($spread, hypot($x - $cx, $y - $cy))}]
    }
    lappend lines [join [list $group $clock [format %.1f [expr {$cx / $dbu}]] \
      [format %.1f [expr {$cy / $dbu}]] [format %.1f [expr {$spread / $dbu}]] \
      [llength $insts] [format %.1f [expr {$area / 1e6}]] [join $text "; "] [join [lsort $used] "; "]] ,]
  }
  write_text $out/spares.csv [join $lines \n]\n
}

if {$step eq "sdc"} {
  set corner $::env(VIEW_CORNER)
  set mode $::env(VIEW_MODE)
  load_corner $corner

  # The block's own constraints, with the budgets counted from the register
  # nearest the mean clock arrival, as sign-off reads them
  set ::clock_tree_built 1
  read_sdc $::env(VIEW_SDC)
  set_propagated_clock [all_clocks]
  set written $out/${design}_${mode}_$corner.written.sdc
  write_sdc -no_timestamp $written

  # PORT DELAYS
  # A delay that counts from a register's clock pin becomes one that counts
  # from the clock's edge at its port. The timer takes the pin's late arrival
  # for -max and its early arrival for -min, on inputs and outputs alike, and
  # so does this.
  set references {}
  set budgets {port,direction,clock,side,budget_ns,delay_ns}
  set groups {}
  set lines {}
  set written_text [read_text $written]
  foreach line [split [string range $written_text [string first current_design $written_text] end] \n] {
    if {[regexp {^(set_input_delay|set_output_delay) (\S+) -clock \[get_clocks \{(\S+)\}\](.*) \[get_ports \{(.+)\}\]$} \
          $line -> command delay clock options port]} {
      set side [expr {[string match "* -max*" $options] ? "max" : "min"}]
      if {![string match "* -$side*" $options]} {
        utl::error FLW 944 "$command on $port has neither -min nor -max"
      }
      set budget $delay
      if {[regexp {^(.*) -reference_pin \[get_pins \{(\S+)\}\](.*)$} $options -> before pin after]} {
        set options $before$after
        if {[string match "*-clock_fall*" $options]} {
          utl::error FLW 945 "$command on $port counts from a falling edge at $pin"
        }
        set arrival [get_property [get_pins $pin] arrival_${side}_rise]
        set delay [expr {$command eq "set_input_delay" ? $delay + $arrival : $delay - $arrival}]
        dict set references $clock $pin
      }
      set line "$command [format %.3f $delay] -clock $clock$options"
      set port_name $port
      lappend budgets [join [list $port [expr {$command eq "set_input_delay" ? "input" : "output"}] \
        $clock $side [format %.3f $budget] [format %.3f $delay]] ,]
    } elseif {[regexp {^(set_load|set_driving_cell|set_input_transition) (.*) \[get_ports \{(.+)\}\]$} \
                 $line -> command options port_name]} {
      set line "$command $options"
    } else {
      lappend lines [list text $line]
      continue
    }
    if {![dict exists $groups $line]} {
      lappend lines [list ports $line]
    }
    dict lappend groups $line $port_name
  }

  # CLOCK ARRIVALS
  set table {clock,reference_pin,reference_early_ns,reference_late_ns,mean_ns,earliest_ns,latest_ns,registers}
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set pins [all_registers -clock $name -clock_pins -edge_triggered]
    set earliest ""
    set latest ""
    set count 0
    foreach pin $pins {
      # A two-port macro is clocked by both domains, and only its own
      # clock's pin counts.
      if {$name ni [lmap arriving [get_property $pin clocks] {get_name $arriving}]} continue
      set early [get_property $pin arrival_min_rise]
      set late [get_property $pin arrival_max_rise]
      incr count
      set earliest [expr {$earliest eq "" ? $early : min($earliest, $early)}]
      set latest [expr {$latest eq "" ? $late : max($latest, $late)}]
    }
    set reference [expr {[dict exists $references $name] ? [dict get $references $name] : ""}]
    set reference_early ""
    set reference_late ""
    if {$reference ne ""} {
      set reference_early [format %.3f [get_property [get_pins $reference] arrival_min_rise]]
      set reference_late [format %.3f [get_property [get_pins $reference] arrival_max_rise]]
    }
    lappend table [join [list $name $reference $reference_early $reference_late \
      [format %.3f [mean_clock_arrival $name]] [format %.3f $earliest] [format %.3f $latest] $count] ,]
  }
  write_text $out/clocks_${mode}_$corner.csv [join $table \n]\n
  write_text $out/budgets_${mode}_$corner.csv [join $budgets \n]\n

  # HAND-OFF SDC
  set text "# $design, mode $mode, corner $corner ([dict get $cell_corners $corner])\n"
  append text "# Written by flow/views.tcl (make views) from $::env(VIEW_SDC) on [file tail $database].\n"
  append text "# Port delays count from the clock's rising edge at its port, with the clock propagated and every\n"
  append text "# input driven by the cell that set_driving_cell names. Each is the block's budget, which counts from\n"
  append text "# the mean clock arrival at the registers, plus or minus the arrival at the register nearest that mean:\n"
  foreach {name pin} $references {
    set early [format %.3f [get_property [get_pins $pin] arrival_min_rise]]
    set late [format %.3f [get_property [get_pins $pin] arrival_max_rise]]
    append text "#   $name: $pin, early $early ns, late $late ns, mean of the registers [format %.3f [mean_clock_arrival $name]] ns\n"
  }
  foreach line $lines {
    lassign $line kind command
    if {$kind eq "ports"} {
      set rows {}
      set row ""
      foreach port [dict get $groups $command] {
        if {[string length "$row $port"] > 100} {
          lappend rows $row
          set row ""
        }
        set row [string trim "$row [list $port]"]
      }
      lappend rows $row
      append text "$command \[get_ports {[join $rows "\n    "]}\]\n"
    } else {
      append text "$command\n"
    }
  }
  write_text $out/${design}_${mode}_$corner.sdc $text
  file delete $written
}

if {$step eq "model"} {
  set corner $::env(VIEW_CORNER)
  load_corner $corner

  # The functional constraints without set_driving_cell: the model writer
  # would count the clock port's driver into every arc.
  set kept {}
  set command ""
  foreach line [split [read_text $out/${design}_func_$corner.sdc] \n] {
    append command $line \n
    if {![info complete $command]} continue
    if {![string match set_driving_cell* $command]} {
      lappend kept [string trimright $command \n]
    }
    set command ""
  }
  set undriven $out/${design}_func_$corner.undriven.sdc
  write_text $undriven [join $kept \n]
  read_sdc $undriven
  set_propagated_clock [all_clocks]
  set written $out/${design}_$corner.written.lib
  write_timing_model -library_name ${design}_[dict get $cell_corners $corner] $written

  # The writer gives the area of the cells without its semicolon, and the
  # supply ports as signal inputs. The area becomes the die's, the supply
  # ports become supply pins on the corner's voltage, and the comment names
  # the mode.
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set area [format %.2f [expr {[ord::dbu_to_microns [$die dx]] * [ord::dbu_to_microns [$die dy]]}]]
  set library [read_text $written]
  regexp {nom_voltage\s*:\s*([0-9.]+);} $library -> volts
  set comment "$design, functional mode (test_mode and scan_en at 0), [dict get $cell_corners $corner],\
    written by flow/views.tcl without input drivers"
  set edits [list \
    {comment\s*:\s*"";} "comment : \"$comment\";" \
    {(\n  nom_voltage[^\n]*\n)} "\\1  voltage_map (VDD, $volts);\n  voltage_map (VSS, 0.0);\n" \
    "(\n  cell \\(\"$design\"\\) \{\n)    area : \[0-9.\]+ *;?\n" "\\1    area : $area;\n" \
    {\n    pin\("VDD"\) \{\n      direction : input;\n      capacitance : [0-9.]+;\n    \}} \
      "\n    pg_pin(\"VDD\") {\n      voltage_name : VDD;\n      pg_type : primary_power;\n    }" \
    {\n    pin\("VSS"\) \{\n      direction : input;\n      capacitance : [0-9.]+;\n    \}} \
      "\n    pg_pin(\"VSS\") {\n      voltage_name : VSS;\n      pg_type : primary_ground;\n    }"]
  foreach {pattern replacement} $edits {
    if {[regsub $pattern $library $replacement library] != 1} {
      utl::error FLW 946 "the written model does not match $pattern"
    }
  }
  write_text $out/${design}_$corner.lib $library
  file delete $written $undriven
}
