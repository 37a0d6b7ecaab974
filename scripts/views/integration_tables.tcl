package require json

lassign $argv views run doc report
set corners {slow typ fast}
set edges {west east north south}

proc read_text {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

# Rows of a CSV file as dicts keyed by its header
proc read_csv {path} {
  set lines [split [string trim [read_text $path]] \n]
  set header [split [lindex $lines 0] ,]
  set rows {}
  foreach line [lrange $lines 1 end] {
    set row {}
    foreach key $header value [split $line ,] {
      dict set row $key $value
    }
    lappend rows $row
  }
  return $rows
}

# An RST list table from a header and rows
proc table {header rows} {
  set text ".. list-table::\n   :header-rows: 1\n\n"
  foreach row [concat [list $header] $rows] {
    set first 1
    foreach cell $row {
      append text [expr {$first ? "   * - " : "     - "}] $cell \n
      set first 0
    }
  }
  return $text
}

# Tcl's expr would turn a formatted figure back into a number, so these
# choices are made with if.
proc ns {value} {
  if {$value eq ""} {
    return n/a
  }
  return [format %.3f $value]
}

proc span {low high} {
  if {$low == $high} {
    return [format %.2f $low]
  }
  return [format "%.2f to %.2f" $low $high]
}

# A bus and its bits as NAME[HIGH:LOW], or the bits one by one when they
# are not contiguous
proc bus_label {base bits} {
  if {![llength $bits] || $bits eq "{}"} {
    return "``$base``"
  }
  set bits [lsort -integer -unique $bits]
  set low [lindex $bits 0]
  set high [lindex $bits end]
  if {$high - $low + 1 == [llength $bits]} {
    return [expr {$high == $low ? "``$base\[$low\]``" : "``$base\[$high:$low\]``"}]
  }
  return [join [lmap bit $bits {format "``%s\[%d\]``" $base $bit}] ", "]
}

proc split_port {port} {
  if {[regexp {^(.*)\[(\d+)\]$} $port -> base bit]} {
    return [list $base $bit]
  }
  return [list $port {}]
}

set generated {}

# PINS
set groups {}
foreach row [read_csv $views/pins.csv] {
  lassign [split_port [dict get $row port]] base bit
  set key [list [dict get $row edge] [dict get $row layer] $base [dict get $row direction]]
  dict lappend groups $key [list $bit [dict get $row position_um]]
}
# A bus that stands in two places along its edge gets a row for each.
set rows {}
dict for {key members} $groups {
  lassign $key edge layer base direction
  set clusters {}
  set cluster {}
  foreach member [lsort -real -index 1 $members] {
    if {[llength $cluster] && [lindex $member 1] - [lindex $cluster end 1] > 200.0} {
      lappend clusters $cluster
      set cluster {}
    }
    lappend cluster $member
  }
  lappend clusters $cluster
  foreach cluster $clusters {
    set low [lindex $cluster 0 1]
    set high [lindex $cluster end 1]
    set bits [lsearch -all -inline -not [lmap member $cluster {lindex $member 0}] {}]
    lappend rows [list [lsearch $edges $edge] $low \
      [list $edge $layer [bus_label $base $bits] $direction [llength $cluster] [span $low $high]]]
  }
}
# Edge by edge, and along each edge; lsort keeps the order of equal keys.
set rows [lmap row [lsort -integer -index 0 [lsort -real -index 1 $rows]] {lindex $row 2}]
dict set generated pins [table {edge layer ports direction pins "along the edge (um)"} $rows]

# SUPPLY PINS
set stripes {}
foreach row [read_csv $views/supply_pins.csv] {
  dict lappend stripes [dict get $row net] $row
}
set rows {}
dict for {net list} $stripes {
  set full {}
  set pieces 0
  foreach row $list {
    if {[dict get $row y_high_um] - [dict get $row y_low_um] > 1000} {
      lappend full [dict get $row x_um]
    } else {
      incr pieces
    }
  }
  set full [lsort -real $full]
  set pitch [expr {([lindex $full end] - [lindex $full 0]) / ([llength $full] - 1)}]
  lappend rows [list $net [dict get [lindex $list 0] layer] [llength $full] [format %.2f [lindex $full 0]] \
    [format %.2f $pitch] $pieces]
}
dict set generated supply [table {net layer "full-height stripes" "first at x (um)" "pitch (um)" "shorter pieces"} $rows]

# CLOCK ARRIVALS
set insertion {}
foreach corner $corners {
  foreach row [read_csv $views/checks/work/arcs_$corner.csv] {
    if {[string match insertion_* [dict get $row arc]]} {
      dict set insertion [dict get $row port] $corner [dict get $row arc] [dict get $row model_ns]
    }
  }
}
set rows {}
foreach mode {func shift} {
  foreach corner $corners {
    foreach row [read_csv $views/clocks_${mode}_$corner.csv] {
      set clock [dict get $row clock]
      set model_min n/a
      set model_max n/a
      if {[dict exists $insertion $clock $corner]} {
        set model_min [ns [dict get $insertion $clock $corner insertion_min]]
        set model_max [ns [dict get $insertion $clock $corner insertion_max]]
      }
      lappend rows [list "``$clock``" $corner [dict get $row registers] [ns [dict get $row earliest_ns]] \
        [ns [dict get $row mean_ns]] [ns [dict get $row latest_ns]] $model_min $model_max]
    }
  }
}
dict set generated clocks [table {clock corner "clock pins" "earliest (ns)" "mean (ns)" "latest (ns)" \
  "model, earliest (ns)" "model, latest (ns)"} $rows]

# PORT BUDGETS
# Ports are grouped by interface, or by bus where a bus has its own clock.
set rows {}
foreach mode {func shift} {
  set budgets {}
  set order {}
  foreach corner $corners {
    foreach row [read_csv $views/budgets_${mode}_$corner.csv] {
      set port [dict get $row port]
      lassign [split_port $port] base bit
      if {[regexp {^(link|fab|ahb)_} $port -> interface]} {
        set group "``${interface}_*`` [dict get $row direction]s"
      } else {
        set group $base
      }
      set key [list $group [dict get $row clock]]
      if {$key ni $order} {
        lappend order $key
      }
      dict set budgets $key bits $bit 1
      dict set budgets $key budget [dict get $row side] [dict get $row budget_ns] 1
      dict set budgets $key $corner [dict get $row side] [dict get $row delay_ns] 1
    }
  }
  foreach key $order {
    lassign $key group clock
    if {![string match "``*" $group]} {
      set group [bus_label $group [lsearch -all -inline -not [dict keys [dict get $budgets $key bits]] {}]]
    }
    set row [list $mode $group "``$clock``"]
    foreach column [concat budget $corners] {
      set pair {}
      foreach side {max min} {
        set values [lsort -real [dict keys [dict get $budgets $key $column $side]]]
        if {[llength $values] == 1} {
          lappend pair [ns $values]
        } else {
          lappend pair "[ns [lindex $values 0]] to [ns [lindex $values end]]"
        }
      }
      lappend row [join $pair " / "]
    }
    lappend rows $row
  }
}
dict set generated budgets [table {mode ports clock "budget, -max / -min (ns)" "slow (ns)" "typ (ns)" "fast (ns)"} $rows]

# MODEL ARCS
set rows {}
set names {setup setup hold hold clock_to_output "clock to output, latest" clock_to_output_min "clock to output, earliest"}
foreach corner $corners {
  foreach row [read_csv $views/checks/work/arcs_$corner.csv] {
    set arc [dict get $row arc]
    if {![dict exists $names $arc]} continue
    lappend rows [list $corner "``[dict get $row port]``" [dict get $names $arc] [ns [dict get $row model_ns]] \
      [ns [dict get $row flat_ns]] [ns [dict get $row flat_derated_ns]]]
  }
}
dict set generated arcs [table {corner port arc "model (ns)" "flat (ns)" "flat, 5% derates and drivers (ns)"} $rows]

# SCAN CHAINS
set rows {}
foreach row [read_csv $views/scan_chains.csv] {
  lappend rows [list [dict get $row chain] "``[dict get $row scan_in]``" "``[dict get $row scan_out]``" \
    "``[dict get $row clock]``" [dict get $row flops] [expr {[dict get $row inverted] ? "yes" : "no"}] \
    "``[dict get $row first]``" "``[dict get $row last]``"]
}
dict set generated scan [table {chain "scan in" "scan out" domain flops inverting "first flop" "last flop"} $rows]

# SPARE CELLS
set rows {}
set cells 0
set area 0.0
set clocks {}
set used_cells 0
foreach row [read_csv $views/spares.csv] {
  set used [dict get $row used]
  lappend rows [list [dict get $row group] "``[dict get $row clock]``" \
    "[dict get $row x_um], [dict get $row y_um]" [dict get $row spread_um] [dict get $row cells] [dict get $row masters] \
    [expr {$used eq "" ? "none" : $used}]]
  if {$used ne ""} {
    incr used_cells [llength [split $used ";"]]
  }
  incr cells [dict get $row cells]
  set area [expr {$area + [dict get $row area_um2]}]
  dict incr clocks [dict get $row clock]
}
if {![llength $rows]} {
  error "$views/spares.csv lists no spare group"
}
set summary "[llength $rows] groups"
dict for {clock count} $clocks {
  append summary ", $count with flops on ``$clock``"
}
append summary ": $cells cells, [format %.1f $area] um2, of which $used_cells are in use.\n\n"
dict set generated spares "$summary[table {group clock "centre (um)" "farthest cell from centre (um)" cells masters "in use"} $rows]"

# POWER
set signoff [json::json2dict [read_text $report]]
set power_text ""
foreach item [dict get $signoff checks power items] {
  if {[dict get $item name] eq "total"} {
    set power_text [dict get $item text]
  }
}
if {![regexp {([0-9.]+) mW on the run (\S+), mode (\S+), corner (\S+)} $power_text -> milliwatts workload mode corner]
    || ![regexp {_(\d+)p(\d+)V_} $corner -> volts fraction]} {
  error "the sign-off report gives no workload power ('$power_text')"
}
set volts $volts.$fraction
set rows {}
foreach item [dict get $signoff checks ir items] {
  if {![regexp {^drop/(\S+)$} [dict get $item name] -> net]} continue
  regexp {^([0-9.]+) %.*?, ([0-9.]+) mV} [dict get $item text] -> percent millivolts
  lappend rows [list $net [format %.1f [expr {$milliwatts / $volts}]] [format "%.2f mV (%.3f%%)" $millivolts $percent]]
}
set power "The workload run ($workload, mode $mode, corner $corner) draws [format %.2f $milliwatts] mW at $volts V.\n\n"
append power [table {rail "current (mA)" "static drop"} [lsort -index 0 $rows]]
dict set generated power $power

# REWRITE
set text [read_text $doc]
dict for {name body} $generated {
  set begin ".. begin generated $name"
  set end ".. end generated $name"
  set first [string first $begin $text]
  set last [string first $end $text]
  if {$first < 0 || $last < $first} {
    error "$doc has no markers for the generated $name table"
  }
  set first [expr {[string first \n $text $first] + 1}]
  set body "\nFrom run $run (make views-doc).\n\n$body\n"
  set text [string replace $text $first [expr {$last - 1}] $body]
}
set channel [open $doc w]
puts -nonewline $channel $text
close $channel
