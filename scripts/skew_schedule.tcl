set scripts [file dirname [file normalize [info script]]]
set root [file dirname $scripts]
source $scripts/hold_cells.tcl

proc setting {name default} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return $default
}

set ::env(SKEW_SDC) [file normalize [setting SKEW_SDC $root/constraints/issoire_iocb_func.sdc]]
set ::env(SKEW_INTENT) [file normalize [setting SKEW_INTENT $scripts/skew_intent.csv]]
set ::env(FLOW_HOME) [setting FLOW_HOME /opt/orfs/flow]
set limits_file [setting SKEW_LIMITS $root/signoff/issoire_iocb.toml]
set report [setting SKEW_REPORT $root/doc/skew_schedule.rst]
set work [setting SKEW_WORK $root/build/checks/skew_schedule]
file mkdir $work
set misses {}

# LIMITS
# The specification's clock targets stand under [vars] in the sign-off
# configuration, because sign-off measures none of them.
proc toml_vars {path} {
  set found {}
  set table ""
  set file [open $path]
  while {[gets $file line] >= 0} {
    set line [string trim [regsub {#.*$} $line ""]]
    if {[regexp {^\[+\s*([^]\s]+)\s*\]+$} $line - table]} {
      continue
    }
    if {$table eq "vars" && [regexp {^([A-Za-z0-9_]+)\s*=\s*"?([^"]*)"?$} $line - key value]} {
      dict set found $key [string trim $value]
    }
  }
  close $file
  return $found
}

set limit_names {
  clock_insertion_fclk_ns "insertion delay of fclk"
  clock_insertion_lclk_ns "insertion delay of lclk"
  clock_skew_ns "skew within a domain"
  clock_offset_ns "scheduled offset"
  clock_offset_tolerance_ns "offset tolerance"
  hold_buffer_pct "hold-buffer share"
}
set limits [toml_vars $limits_file]
dict for {key label} $limit_names {
  if {![dict exists $limits $key] || ![string is double -strict [dict get $limits $key]]} {
    lappend misses "[file tail $limits_file] gives no $key ($label) under \[vars\]"
    dict set limits $key ""
  }
}
proc limit {key} {
  return [dict get $::limits $key]
}

# An empty string where the value keeps within its limit.
proc judge {value key text} {
  if {[limit $key] eq ""} {
    return "not judged"
  }
  if {$value > [limit $key]} {
    return "$text over [limit $key] ns"
  }
  return ""
}

# INTENT
set intent_rows {}
set errors {}
set intent_file [open $::env(SKEW_INTENT)]
if {[gets $intent_file header] < 0 || ![string match "sink,offset_ns,reason*" $header]} {
  lappend errors "[file tail $::env(SKEW_INTENT)] does not begin with the header sink,offset_ns,reason"
}
while {[gets $intent_file line] >= 0} {
  if {[string trim $line] eq ""} {
    continue
  }
  set fields [split $line ,]
  set sink [string trim [lindex $fields 0]]
  set offset [string trim [lindex $fields 1]]
  set reason [string trim [join [lrange $fields 2 end] ,] "\" "]
  if {![string is double -strict $offset]} {
    lappend errors "$sink: offset '$offset' is no number"
    continue
  }
  if {$reason eq ""} {
    lappend errors "$sink: no reason given"
  }
  if {[limit clock_offset_ns] ne "" && abs($offset) > [limit clock_offset_ns]} {
    lappend errors "$sink: intent $offset ns over [limit clock_offset_ns] ns"
  }
  dict set intent_rows $sink [list $offset $reason]
}
close $intent_file
if {![dict size $intent_rows]} {
  lappend errors "[file tail $::env(SKEW_INTENT)] has no offsets"
}

# A broken intent table is not timed.
if {[llength $errors]} {
  foreach miss [concat $misses $errors] {
    puts "miss: $miss"
  }
  puts "SKEW SCHEDULE FAIL"
  exit 1
}

# HOLD BUFFERS
read_db $::env(SKEW_DB)
lassign [hold_cell_share [ord::get_db_block]] hold_count hold_area cell_area

# ONE SESSION PER CORNER
set corners {slow typ fast}
foreach corner $corners {
  set ::env(SKEW_CORNER) $corner
  set ::env(SKEW_RESULT) $work/$corner.txt
  file delete $work/$corner.txt
  if {[catch {exec openroad -exit -no_splash -threads 4 $scripts/skew_corner.tcl >& $work/$corner.log}]
      || ![file exists $work/$corner.txt]} {
    puts "SKEW SCHEDULE FAIL: the $corner session failed, see $work/$corner.log"
    exit 1
  }
}

# RESULTS
set domain_rows {}
set offsets {}
set means {}
set parasitics {}
foreach corner $corners {
  set result [open $work/$corner.txt]
  while {[gets $result line] >= 0} {
    switch [lindex $line 0] {
      parasitics {
        dict set parasitics $corner [lindex $line 1]
      }
      missing {
        lassign $line - sink offset
        lappend misses "$sink matches no pin"
      }
      domain {
        lassign $line - clock count mean skew insertion
        dict set means $clock $corner $mean
        set key clock_insertion_${clock}_ns
        set verdicts [lsort -unique [lsearch -all -inline -not -exact [list [judge $skew clock_skew_ns skew] \
          [judge $insertion $key insertion]] ""]]
        if {$count == 0} {
          set verdicts [list "no registers"]
        }
        set verdict [expr {[llength $verdicts] ? [join $verdicts " and "] : "pass"}]
        if {$verdict ni {pass "not judged"}} {
          lappend misses "$clock at $corner: $verdict"
        }
        lappend domain_rows [list $clock $corner $count [format %.3f $mean] [format %.3f $skew] \
          [limit clock_skew_ns] [format %.3f $insertion] [limit $key] $verdict]
      }
      sink {
        lassign $line - sink clock intent achieved
        dict set offsets $sink clock $clock
        dict set offsets $sink $corner $achieved
      }
    }
  }
  close $result
}

dict for {sink row} $intent_rows {
  if {![dict exists $offsets $sink]} {
    lappend misses "$sink has no clock arrival"
  }
}

# OFFSETS
# An offset is set at the slow corner and scales with the tree's delay, so at
# the other corners its intent is scaled by the ratio of the domain's means.
set offset_rows {}
dict for {sink figures} $offsets {
  lassign [dict get $intent_rows $sink] intent reason
  set clock [dict get $figures clock]
  set row [list $sink $clock [format %.2f $intent]]
  set verdicts {}
  foreach corner $corners {
    set achieved [dict get $figures $corner]
    set scaled [expr {$intent * [dict get $means $clock $corner] / [dict get $means $clock slow]}]
    lappend row [format "%.3f (%.3f)" $achieved $scaled]
    if {$intent == 0} {
      continue
    }
    set miss [judge [expr {abs($achieved)}] clock_offset_ns offset]
    if {$miss eq ""} {
      set miss [judge [expr {abs($achieved - $scaled)}] clock_offset_tolerance_ns miss]
      if {$miss ni {"" "not judged"}} {
        set miss [format "%+.0f ps off" [expr {1000.0 * ($achieved - $scaled)}]]
      }
    }
    if {$miss eq "not judged" && "not judged" ni $verdicts} {
      lappend verdicts $miss
    } elseif {$miss ni {"" "not judged"}} {
      lappend verdicts "$miss ($corner)"
    }
  }
  set verdict [expr {[llength $verdicts] ? [join $verdicts ", "] : "pass"}]
  if {$intent == 0} {
    set verdict "in the skew"
  } elseif {$verdict ni {pass "not judged"}} {
    lappend misses "$sink: $verdict"
  }
  lappend offset_rows [concat $row [list $verdict]]
}

set hold_pct [expr {$cell_area > 0 ? 100.0 * $hold_area / $cell_area : 0.0}]
if {[limit hold_buffer_pct] ne "" && $hold_pct > [limit hold_buffer_pct]} {
  lappend misses [format "hold buffers at %.2f%% of standard-cell area" $hold_pct]
}

# REPORT
proc table {header rows} {
  set widths {}
  foreach cell $header {
    lappend widths [string length $cell]
  }
  foreach row $rows {
    set index 0
    foreach cell $row {
      lset widths $index [expr {max([lindex $widths $index], [string length $cell])}]
      incr index
    }
  }
  set rule [join [lmap width $widths {string repeat = $width}] "  "]
  set lines [list $rule]
  foreach row [concat [list $header] $rows] {
    set cells {}
    foreach cell $row width $widths {
      lappend cells [format "%-*s" $width $cell]
    }
    lappend lines [string trimright [join $cells "  "]]
    if {$row eq $header} {
      lappend lines $rule
    }
  }
  lappend lines $rule
  return [join $lines \n]
}

proc show {value {unit ""}} {
  if {$value eq ""} {
    return "no limit"
  }
  return $value$unit
}

set out [open $report w]
puts $out ".. Generated by scripts/skew_schedule.tcl from [file tail $::env(SKEW_INTENT)]; do not edit."
puts $out ""
puts $out "Clock skew schedule"
puts $out "==================="
puts $out ""
puts $out "The macro clock pins are taken off the register trees before the tree is built and are hung on them early"
puts $out "at the offsets below. These figures come from ``[string map [list $root/ {}] $::env(SKEW_DB)]`` in the functional mode"
puts $out "([file tail $::env(SKEW_SDC)]), with one corner loaded in each session. The parasitics are:"
puts $out ""
foreach corner $corners {
  puts $out "- $corner: [dict get $parasitics $corner]"
}
puts $out ""
puts $out "A clock pin's arrival is the midpoint of its early and late rising clock, counted from the clock edge at the"
puts $out "port, so it includes the port's driving cell (set_driving_cell in the SDC) as sign-off models it. The mean"
puts $out "is taken over the registers of the domain. The skew covers every sink that has no scheduled offset, and the"
puts $out "insertion delay is the latest arrival of any sink. The limits come from [string map [list $root/ {}] $limits_file]."
puts $out ""
puts $out "Clock domains"
puts $out "-------------"
puts $out ""
puts $out [table {clock corner registers "mean (ns)" "skew (ns)" "skew limit (ns)" "insertion (ns)" \
  "insertion limit (ns)" result} [lmap row $domain_rows {lmap cell $row {show $cell}}]]
puts $out ""
puts $out "Scheduled offsets"
puts $out "-----------------"
puts $out ""
puts $out "An offset is the sink's arrival less the mean of its domain, so an early clock is negative. Each intent is set"
puts $out "at the slow corner. At the other corners it is scaled by the ratio of the domain's mean to the slow one, shown"
if {[limit clock_offset_tolerance_ns] ne "" && [limit clock_offset_ns] ne ""} {
  puts $out "in parentheses. Each achieved offset must lie within [limit clock_offset_tolerance_ns] ns of its intent"
  puts $out "and within [limit clock_offset_ns] ns of the mean, at every corner. A sink whose intent is no offset"
  puts $out "counts in the skew."
} else {
  puts $out "in parentheses. The sign-off configuration gives no offset tolerance or bound, so no offset is judged. A sink whose"
  puts $out "intent is no offset counts in the skew."
}
puts $out ""
puts $out [table [concat {sink clock "intent (ns)"} [lmap corner $corners {format "%s (ns)" $corner}] result] $offset_rows]
puts $out ""
puts $out "The reasons, from scripts/skew_intent.csv:"
puts $out ""
dict for {sink row} $intent_rows {
  puts $out "- ``$sink`` ([format %.2f [lindex $row 0]] ns): [lindex $row 1]"
}
puts $out ""
puts $out "Hold buffers"
puts $out "------------"
puts $out ""
puts $out [table {"hold buffers" "area (um2)" "standard-cell area (um2)" share limit} \
  [list [list $hold_count [format %.1f $hold_area] [format %.1f $cell_area] [format %.2f%% $hold_pct] \
    [show [limit hold_buffer_pct] %]]]]
if {[llength $misses]} {
  puts $out ""
  puts $out "Misses"
  puts $out "------"
  puts $out ""
  foreach miss $misses {
    puts $out "- $miss"
  }
}
close $out

foreach miss $misses {
  puts "miss: $miss"
}
puts "report written to $report"
if {[llength $misses]} {
  puts "SKEW SCHEDULE FAIL"
  exit 1
}
puts "SKEW SCHEDULE PASS"
