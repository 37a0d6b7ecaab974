# Where lclk_rst_n reaches through asynchronous clear and set arcs. It may
# enter the first stage of u_link_rst_sync as data, the reset synchronizer of
# the link port registers, and through those registers the link output ports.
# A buffer macro pin or any other register data pin that it reaches is a place
# where a link reset changes timed logic between clock edges.
set lib_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
read_liberty $lib_dir/sg13g2_stdcell_typ_1p20V_25C.lib
foreach macro {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist} {
  read_liberty $sram_dir/${macro}_typ_1p20V_25C.lib
}
read_verilog $::env(REACH_NETLIST)
link_design issoire_iocb

# FUNCTIONAL MODE
create_clock -name lclk -period 10.0 [get_ports lclk]
create_clock -name fclk -period 7.042 [get_ports fclk]
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 1 [get_ports fclk_rst_n]
set_input_delay 0.3 -clock lclk [get_ports lclk_rst_n]
set sta_preset_clear_arcs_enabled 1

# ENDPOINTS
# get_fanout stops at a clear pin, so the search goes on from the outputs of
# every register whose clear or set it reaches.
set counts [dict create port 0 clear 0 scan 0 synchronizer 0 macro 0 register 0]
# port, clear and scan count paths into them; macro and register count distinct pins
set faults {}
set starts [list [get_ports lclk_rst_n]]
set visited [dict create]
while {[llength $starts] > 0} {
  set start [lindex $starts 0]
  set starts [lrange $starts 1 end]
  foreach pin [get_fanout -from $start -endpoints_only -flat -trace_arcs enabled] {
    if {[get_property $pin is_port]} {
      dict incr counts port
      continue
    }
    set inst [get_cells -of_objects $pin]
    set inst_name [get_full_name $inst]
    set cell_name [get_property $inst ref_name]
    set pin_name [get_property $pin lib_pin_name]
    if {[string match RM_* $cell_name]} {
      dict incr counts macro
      lappend faults "macro $inst_name/$pin_name"
    } elseif {![string match *_df* $cell_name] && ![string match *_sdf* $cell_name]} {
      # a gate input held by case analysis
      continue
    } elseif {$pin_name in {SCD SCE}} {
      # a scan input, which scan_en at 0 leaves unused
      dict incr counts scan
    } elseif {$pin_name in {RESET_B SET_B}} {
      dict incr counts clear
      if {![dict exists $visited $inst_name]} {
        dict set visited $inst_name 1
        foreach output [get_pins -of_objects $inst -filter "direction == output"] {
          lappend starts $output
        }
      }
    } elseif {[string match "*u_link_rst_sync*sync_stage1*" $inst_name] && $pin_name eq "D"} {
      dict incr counts synchronizer
    } elseif {[string match "u_lclk_rst_sync*" $inst_name]} {
      # the reset synchronizer's own second stage
      dict incr counts clear
    } else {
      dict incr counts register
      lappend faults "register $inst_name/$pin_name"
    }
  }
}

set faults [lsort -unique $faults]
dict set counts macro [llength [lsearch -all $faults "macro *"]]
dict set counts register [llength [lsearch -all $faults "register *"]]
dict for {kind count} $counts {
  puts [format "%-13s %d" $kind $count]
}
if {[llength $faults] > 0} {
  foreach fault [lrange $faults 0 19] {
    puts "  $fault"
  }
  puts "LINK RESET REACH FAIL: lclk_rst_n reaches [llength $faults] macro or register data pins through clear arcs"
  exit 1
}
if {[dict get $counts synchronizer] == 0} {
  puts "LINK RESET REACH FAIL: lclk_rst_n reaches no first stage of u_link_rst_sync"
  exit 1
}
puts "LINK RESET REACH PASS"
