set scripts [file dirname [file normalize [info script]]]
set root [file dirname $scripts]

proc setting {name default} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return $default
}

set db [file normalize [setting SLACK_DB $root/build/flow/results/ihp-sg13g2/issoire_iocb/base/6_final.odb]]
set spef_dir [file normalize [setting SLACK_SPEF_DIR $root/build/signoff/issoire_iocb/parasitics]]
set sdc [file normalize [setting SLACK_SDC $root/constraints/issoire_iocb_func.sdc]]
set work [file normalize [setting SLACK_WORK $root/build/checks/offset_slacks]]
set limits_file [setting SLACK_LIMITS $root/signoff/issoire_iocb.toml]
set corners {slow fast}

# The capture side of a clock pin is every input of its own port, the launch
# side every path through the port's read data.
proc port_pins {sink} {
  regexp {^(.*)/([AB])_CLK$} $sink - inst port
  set inputs {}
  foreach pin [get_pins -quiet $inst/${port}_*] {
    if {[get_property $pin direction] ne "input" || [string match *CLK [get_property $pin lib_pin_name]]} {
      continue
    }
    lappend inputs $pin
  }
  return [list $inputs [get_pins -quiet $inst/${port}_DOUT*]]
}

# Worst path of one side as slack, startpoint and endpoint, or dashes where no path is timed.
proc worst_path {side args} {
  set worst {- - -}
  foreach end [sta::find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 {*}$args] {
    set slack [expr {1e9 * [$end slack]}]
    if {[lindex $worst 0] eq "-" || $slack < [lindex $worst 0]} {
      set worst [list [format %.3f $slack] [get_full_name [get_property $end startpoint]] [get_full_name [$end pin]]]
    }
  }
  return $worst
}

if {[info exists ::env(SLACK_CORNER)]} {
  set corner $::env(SLACK_CORNER)
  set platform [setting FLOW_HOME /opt/orfs/flow]/platforms/ihp-sg13g2
  set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib

  # LIBRARIES
  set views {
    slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C slow_1p08V_125C}
    typ {sg13g2_stdcell_typ_1p20V_25C typ_1p20V_25C typ_1p20V_25C}
    fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C fast_1p32V_m40C}
  }
  lassign [dict get $views $corner] cell_view sram_view rc_corner
  read_liberty $platform/lib/$cell_view.lib
  foreach macro {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist} {
    read_liberty $sram_lib/${macro}_$sram_view.lib
  }
  read_db $db

  # PARASITICS AND CONSTRAINTS
  # The SPEF is read again after the SDC, as sign-off does, because the port
  # budgets time the design once and the timer keeps the nets' reduced models
  # from then on.
  set spef $spef_dir/$rc_corner.spef
  if {![file exists $spef]} {
    error "no SPEF for $corner: $spef"
  }
  read_spef $spef
  set ::clock_tree_built 1
  source $sdc
  foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
      set_propagated_clock $clock
    }
  }
  set_operating_conditions -analysis_type on_chip_variation
  read_spef $spef
  sta::worst_slack_cmd max

  # MEANS
  set means {}
  foreach clock {fclk lclk} {
    lassign [::clock_arrival::measure $clock] - - corner_means
    dict set means $clock [lindex [dict values $corner_means] 0]
  }

  # MACRO CLOCK PINS
  set result [open $work/$corner.txt w]
  puts $result [list spef $spef]
  foreach inst [get_cells *] {
    if {![[[sta::sta_to_db_inst $inst] getMaster] isBlock]} {
      continue
    }
    foreach pin [get_pins -quiet [get_full_name $inst]/*_CLK] {
      if {[string match *BIST* [get_name $pin]]} {
        continue
      }
      set sink [get_full_name $pin]
      set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
      if {[dict size $arrivals] != 1} {
        error "$sink has [dict size $arrivals] clocks"
      }
      set clock [lindex [dict keys $arrivals] 0]
      set arrival [lindex [dict get $arrivals $clock] 1]
      set offset [expr {1e9 * ($arrival - [dict get $means $clock])}]
      puts $result [list sink $sink $clock [format %.3f [expr {1e9 * $arrival}]] [format %.3f $offset]]

      lassign [port_pins $sink] inputs outputs
      foreach side {max min} {
        set capture {- - -}
        set launch {- - -}
        if {[llength $inputs]} {
          set capture [worst_path $side -to $inputs]
        }
        if {[llength $outputs]} {
          set launch [worst_path $side -through $outputs]
        }
        puts $result [list slack $sink capture $side {*}$capture]
        puts $result [list slack $sink launch $side {*}$launch]
      }
    }
  }
  close $result
  exit 0
}

# LIMITS
# The offset bound and tolerance stand under [vars] in the sign-off
# configuration.
set limits {}
set table ""
set file [open $limits_file]
while {[gets $file line] >= 0} {
  set line [string trim [regsub {#.*$} $line ""]]
  if {[regexp {^\[+\s*([^]\s]+)\s*\]+$} $line - table]} {
    continue
  }
  if {$table eq "vars" && [regexp {^([A-Za-z0-9_]+)\s*=\s*"?([^"]*)"?$} $line - key value]} {
    dict set limits $key [string trim $value]
  }
}
close $file
foreach key {clock_offset_ns clock_offset_tolerance_ns} {
  if {![dict exists $limits $key] || ![string is double -strict [dict get $limits $key]]} {
    puts "OFFSET SLACKS FAIL: [file tail $limits_file] gives no $key under \[vars\]"
    exit 1
  }
}

# ONE SESSION PER CORNER
file mkdir $work
foreach corner $corners {
  file delete $work/$corner.txt
  set ::env(SLACK_CORNER) $corner
  if {[catch {exec openroad -exit -no_splash -threads 4 [info script] >& $work/$corner.log}]
      || ![file exists $work/$corner.txt]} {
    puts "OFFSET SLACKS FAIL: the $corner session failed, see $work/$corner.log"
    exit 1
  }
}
unset ::env(SLACK_CORNER)

# RESULTS
set sinks {}
foreach corner $corners {
  set result [open $work/$corner.txt]
  while {[gets $result line] >= 0} {
    switch [lindex $line 0] {
      sink {
        lassign $line - sink clock arrival offset
        dict set sinks $sink clock $clock
        dict set sinks $sink offset $corner $offset
        dict set sinks $sink mean $corner [expr {$arrival - $offset}]
      }
      slack {
        lassign $line - sink end side slack from to
        dict set sinks $sink $end $corner $side [list $slack $from $to]
      }
    }
  }
  close $result
}
if {![dict size $sinks]} {
  puts "OFFSET SLACKS FAIL: no macro clock pin found in $db"
  exit 1
}

# OFFSETS
# An offset o moves a pin's capture setup and launch hold slack by +o and its
# capture hold and launch setup slack by -o. The slacks are first taken back
# to no offset with the offset achieved at each corner. The fast corner sees
# an offset scaled by its domain's ratio of fast to slow mean arrival.
set tolerance [dict get $limits clock_offset_tolerance_ns]
set margin 0.05 ;# slack kept beyond any miss
set offset_bound [expr {[dict get $limits clock_offset_ns] - $tolerance}]
set step 0.05 ;# grid of the intent table

proc figure {sinks sink end corner side} {
  return [lindex [dict get $sinks $sink $end $corner $side] 0]
}

# Offsets that keep every slack of the pin above margin plus miss, where miss
# is how far the offset may land from its intent at the slow corner: the
# lowest and highest with the slack that sets each, and every slack that
# rules out no offset.
proc window {base corners scales margin miss bound} {
  set low [list [expr {-$bound}] bound]
  set high [list $bound bound]
  set needs {}
  foreach corner $corners scale $scales {
    set least [expr {$margin + $miss * $scale}]
    foreach {end side sign} {capture max -1 launch max 1 capture min 1 launch min -1} {
      if {![dict exists $base $end $corner $side]} {
        continue
      }
      set edge [expr {$sign * ([dict get $base $end $corner $side] - $least) / $scale}]
      set label "$end [dict get {max setup min hold} $side] at $corner"
      if {$sign * $edge < 0} {
        lappend needs $label
      }
      if {$sign < 0 && $edge > [lindex $low 0]} {
        set low [list $edge $label]
      }
      if {$sign > 0 && $edge < [lindex $high 0]} {
        set high [list $edge $label]
      }
    }
  }
  return [concat $low $high [list $needs]]
}

set bases {}
set expecteds {}
set out [open $work/offset_slacks.txt w]
puts $out [format "%-32s %-5s %7s %7s  %7s %7s %7s %7s  %7s %7s %7s %7s  %6s %6s %8s %8s  %s" sink clock \
  slow fast cap_ss cap_sh cap_fh cap_fs lau_ss lau_sh lau_fh lau_fs low high balanced proposed binding]
dict for {sink figures} $sinks {
  set clock [dict get $figures clock]
  set slow_offset [dict get $figures offset slow]
  set fast_offset [dict get $figures offset fast]
  set scales [list 1.0 [expr {[dict get $figures mean fast] / [dict get $figures mean slow]}]]

  # back to no offset
  set base {}
  foreach corner $corners offset [list $slow_offset $fast_offset] {
    foreach end {capture launch} {
      foreach side {max min} {
        set slack [figure $sinks $sink $end $corner $side]
        if {$slack eq "-"} {
          continue
        }
        set sign [expr {($end eq "capture") == ($side eq "max") ? -1 : 1}]
        dict set base $end $corner $side [expr {$slack + $sign * $offset}]
      }
    }
  }

  # A pin left on the tree has no offset to miss. A scheduled pin takes the
  # balance of its setup slacks where setup needs the offset, and otherwise
  # the least offset that restores the slack that needs it.
  lassign [window $base $corners $scales $margin 0.0 $offset_bound] zero_low low_label zero_high high_label needs
  lassign [window $base $corners $scales $margin $tolerance $offset_bound] low - high - -
  set balanced -
  if {[dict exists $base capture slow max] && [dict exists $base launch slow max]} {
    set balanced [format %.2f [expr {([dict get $base launch slow max] - [dict get $base capture slow max]) / 2.0}]]
  }
  set proposed 0.0
  set binding none
  if {$zero_low > 0} {
    set binding $low_label
    set proposed $low
  } elseif {$zero_high < 0} {
    set binding $high_label
    set proposed $high
  }
  if {[lsearch -glob $needs "* setup *"] >= 0 && $balanced ne "-"} {
    set binding [join $needs " and "]
    set proposed [expr {min($high, max($low, $balanced))}]
  }
  if {$binding ne "none"} {
    set proposed [expr {$step * round($proposed / $step)}]
    if {$proposed > $high} {
      set proposed [expr {$proposed - $step}]
    }
    if {$proposed < $low} {
      set proposed [expr {$proposed + $step}]
    }
  }

  set row [format "%-32s %-5s %7.3f %7.3f " $sink $clock $slow_offset $fast_offset]
  foreach end {capture launch} {
    append row " "
    foreach {corner side} {slow max slow min fast min fast max} {
      append row [format " %7s" [figure $sinks $sink $end $corner $side]]
    }
  }
  append row [format "  %6.2f %6.2f %8s %8.2f  %s" $low $high $balanced $proposed $binding]
  if {$low > $high} {
    append row ", no window"
  }
  puts $out $row
  dict set bases $sink $base

  # expected at the proposed offset
  set expected {}
  foreach corner $corners scale $scales {
    foreach end {capture launch} {
      foreach side {max min} {
        if {[dict exists $base $end $corner $side]} {
          set sign [expr {($end eq "capture") == ($side eq "max") ? 1 : -1}]
          dict set expected $end $corner $side [expr {[dict get $base $end $corner $side] + $sign * $scale * $proposed}]
        }
      }
    }
  }
  dict set expecteds $sink $expected
}

# slacks with no offset and at the proposed one
foreach {title table} [list "no offset" $bases "proposed offset" $expecteds] {
  puts $out ""
  puts $out [format "%-32s %7s %7s %7s %7s %7s %7s" $title cap_ss cap_sh cap_fh lau_ss lau_sh lau_fh]
  dict for {sink base} $table {
    set row [format "%-32s" $sink]
    foreach end {capture launch} {
      foreach {corner side} {slow max slow min fast min} {
        set slack -
        if {[dict exists $base $end $corner $side]} {
          set slack [format %.3f [dict get $base $end $corner $side]]
        }
        append row [format " %7s" $slack]
      }
    }
    puts $out $row
  }
}

# worst paths
puts $out ""
dict for {sink figures} $sinks {
  foreach end {capture launch} {
    foreach corner $corners {
      foreach side {max min} {
        lassign [dict get $figures $end $corner $side] slack from to
        if {$slack ne "-"} {
          puts $out [format "%-32s %-7s %-4s %-5s %7s  %s -> %s" $sink $end $corner \
            [dict get {max setup min hold} $side] $slack $from $to]
        }
      }
    }
  }
}
close $out
puts [exec cat $work/offset_slacks.txt]
