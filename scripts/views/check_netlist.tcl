read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set design [$block getName]
set failures {}

proc plain {name} {
  return [string map {\\ {}} [string trim $name]]
}

proc fail {message} {
  lappend ::failures $message
}

proc pin_net {pins pin} {
  return [expr {[dict exists $pins $pin] ? [dict get $pins $pin] : ""}]
}

# NETLIST TEXT
set channel [open $::env(CHECK_NETLIST)]
set text [read $channel]
close $channel
set ports {}
set cells {}
set statement ""
foreach line [split $text \n] {
  append statement $line
  if {![string match "*;" [string trim $line]]} continue
  if {[regexp {^\s*(input|output|inout)\s+(\[(\d+):(\d+)\]\s+)?(\S+);$} $statement -> direction range msb lsb name]} {
    if {$range eq ""} {
      dict set ports $name $direction
    } else {
      for {set index [expr {min($msb, $lsb)}]} {$index <= max($msb, $lsb)} {incr index} {
        dict set ports "$name\[$index\]" $direction
      }
    }
  } elseif {![string match "module *" $statement]
            && [regexp {^\s*(\w+)\s+(\\\S+|\S+)\s*\((.*)\);$} $statement -> master name body]} {
    set pins {}
    foreach {match pin net} [regexp -all -inline {\.(\w+)\(([^()]*)\)} $body] {
      if {[regexp {^\s*\{(.*)\}\s*$} $net -> members]} {
        # A bus pin takes a concatenation, most significant bit first.
        set members [split $members ,]
        set index [llength $members]
        foreach member $members {
          dict set pins "$pin\[[incr index -1]\]" [plain $member]
        }
      } else {
        dict set pins $pin [plain $net]
      }
    }
    dict set cells [plain $name] [list $master $pins]
  }
  set statement ""
}

# PORTS
set expected {}
foreach port [$block getBTerms] {
  if {[$port getSigType] in {POWER GROUND}} continue
  dict set expected [plain [$port getName]] [string tolower [$port getIoType]]
}
if {[dict size $ports] != [dict size $expected]} {
  fail "[dict size $ports] ports in the netlist, [dict size $expected] signal ports in the database"
}
dict for {name direction} $expected {
  if {![dict exists $ports $name]} {
    fail "port $name is missing"
  } elseif {[dict get $ports $name] ne $direction} {
    fail "port $name is [dict get $ports $name], $direction in the database"
  }
}

# INSTANCES AND NETS
set kept 0
set removed {}
set connections 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [plain [$inst getName]]
  if {[$master getType] eq "CORE_SPACER"} {
    dict incr removed [$master getName]
    if {[dict exists $cells $name]} {
      fail "filler $name is in the netlist"
    }
    continue
  }
  incr kept
  if {![dict exists $cells $name]} {
    fail "instance $name ([$master getName]) is missing"
    continue
  }
  lassign [dict get $cells $name] netlist_master pins
  if {$netlist_master ne [$master getName]} {
    fail "instance $name is $netlist_master, [$master getName] in the database"
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set pin [[$iterm getMTerm] getName]
    set net [expr {[$iterm getNet] eq "NULL" ? "" : [plain [[$iterm getNet] getName]]}]
    set found [pin_net $pins $pin]
    # The writer fills an open bit of a bus pin with a net of its own.
    if {$net eq "" && [regexp {^_NC\d+$} $found] && [$block findNet $found] eq "NULL"} {
      set found ""
    }
    if {$found ne $net} {
      fail "$name/$pin is on '$found', on '$net' in the database"
    }
    incr connections
  }
}
if {[dict size $cells] != $kept} {
  fail "[dict size $cells] instances in the netlist, $kept in the database without fill"
}
puts "netlist: [dict size $ports] ports, [dict size $cells] instances, $connections pin connections compared"
puts "left out: [join [lmap {master count} $removed {format "%s %d" $master $count}] {, }]"

# SCAN CHAINS
# Loads of each net: scan inputs of flops, and buffers and inverters that
# pass the chain on.
set scan_loads {}
dict for {name cell} $cells {
  lassign $cell master pins
  if {[dict exists $pins SCD]} {
    dict lappend scan_loads [dict get $pins SCD] [list flop $name [pin_net $pins Q]]
  } elseif {[regexp {^sg13g2_(buf|dlygate|inv)} $master -> kind] && [dict exists $pins A]} {
    set output [expr {$kind eq "inv" ? "Y" : "X"}]
    dict lappend scan_loads [dict get $pins A] [list pass $name [pin_net $pins $output]]
  }
}

proc chain_next {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {[string match scan_out* $net]} {
      lappend found [list port $net]
    }
    if {![dict exists $::scan_loads $net]} continue
    foreach load [dict get $::scan_loads $net] {
      lassign $load kind name output
      if {$kind eq "flop"} {
        lappend found [list flop $name $output]
      } else {
        lappend pending $output
      }
    }
  }
  return $found
}

set channel [open $::env(CHECK_CHAINS)]
set listed {}
set members {}
foreach line [split [read $channel] \n] {
  if {[regexp {^chain (\d+) (\S+) (\S+) (\d+)$} $line -> chain scan_in scan_out length]} {
    dict set listed $chain [list $scan_in $scan_out $length]
    dict set members $chain {}
  } elseif {[string trim $line] ne ""} {
    dict lappend members $chain [string trim $line]
  }
}
close $channel
if {[dict size $listed] != 8} {
  fail "the chain listing has [dict size $listed] chains"
}
dict for {chain entry} $listed {
  lassign $entry scan_in scan_out length
  set flops [dict get $members $chain]
  set net $scan_in
  set traced {}
  set end ""
  while {[llength $traced] <= [llength $flops]} {
    set next [chain_next $net]
    if {[llength $next] != 1} {
      set end "[llength $next] scan loads"
      break
    }
    lassign [lindex $next 0] kind name output
    if {$kind eq "port"} {
      set end $name
      break
    }
    lappend traced $name
    set net $output
  }
  puts "chain $chain: $scan_in to $end, [llength $traced] flops traced, $length listed"
  if {$end ne $scan_out || $traced ne $flops || [llength $flops] != $length} {
    fail "chain $chain differs from the listing (ends at '$end' after [llength $traced] flops)"
  }
}

foreach failure [lrange $failures 0 19] {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  puts "NETLIST CHECK FAIL ([llength $failures] faults)"
  exit 1
}
puts "NETLIST CHECK PASS"
