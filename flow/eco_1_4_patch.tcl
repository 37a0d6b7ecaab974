read_db $::env(ECO_BASE_DB)
set block [ord::get_db_block]
set ::eco_changed [dict create]

# The database keeps a bus bit's brackets escaped, the netlist does not.
proc eco_find {kind name} {
  set block [ord::get_db_block]
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set object [$block find$kind $candidate]
    if {$object ne "NULL"} {
      return $object
    }
  }
  return NULL
}

proc eco_connect {cell pin net_name} {
  set inst [eco_find Inst $cell]
  if {$inst eq "NULL"} {
    error "eco_1_4_patch: no instance $cell"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco_1_4_patch: $cell has no pin $pin"
  }
  set net [eco_find Net $net_name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $net_name]
  }
  # The spares are dont_touch against repair, and stay so once wired.
  set touch [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $old setDoNotTouch 0
    dict set ::eco_changed [$old getName] 1
    $iterm disconnect
  }
  $iterm connect $net
  $inst setDoNotTouch $touch
  dict set ::eco_changed [$net getName] 1
}

source $::env(ECO_EDITS)

# CHECKS
# Every changed net keeps one driver and at least one load, apart from the
# tie nets of the spares whose pins were taken.
set errors {}
set nets_out [open $::env(ECO_NETS) w]
foreach name [lsort [dict keys $::eco_changed]] {
  set net [$block findNet $name]
  set drivers 0
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    } else {
      incr sinks
    }
  }
  incr sinks [llength [$net getBTerms]]
  if {$drivers != 1} {
    lappend errors "$name has $drivers drivers"
  }
  if {$sinks == 0 && ![string match spare_*_lo_* $name]} {
    lappend errors "$name has no load"
  }
  puts $nets_out $name
}
close $nets_out

foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "PLACED" && [$inst getPlacementStatus] ne "LOCKED"} {
    lappend errors "[$inst getName] is [$inst getPlacementStatus]"
  }
}
if {[llength $errors] > 0} {
  puts [join $errors \n]
  error "eco_1_4_patch: [llength $errors] faults in the patched netlist"
}
puts "eco_1_4_patch: [dict size $::eco_changed] nets changed"
write_db $::env(ECO_PATCHED_DB)
