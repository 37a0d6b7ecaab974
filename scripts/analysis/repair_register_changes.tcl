# Registers of a list (one Q pin a line) that the placement repair resized,
# and those whose Q net it buffered. Two sessions, since one database must be
# closed before the next is read: first with REG_DUMP set, on the global
# placement, then without it, on the repaired one.
#   REG_DB=<3_3_place_gp.odb> REG_MASTERS=<file> REG_DUMP=1 openroad -exit -no_splash scripts/analysis/repair_register_changes.tcl
#   REG_DB=<3_4_place_resized.odb> REG_MASTERS=<file> REG_LISTS="<list> ..." openroad -exit -no_splash scripts/analysis/repair_register_changes.tcl
read_db $::env(REG_DB)
set block [ord::get_db_block]
if {[info exists ::env(REG_DUMP)]} {
  set out [open $::env(REG_MASTERS) w]
  foreach inst [$block getInsts] {
    puts $out "[$inst getName]\t[[$inst getMaster] getName]"
  }
  close $out
  return
}

set before {}
set source [open $::env(REG_MASTERS)]
while {[gets $source line] >= 0} {
  lassign [split $line \t] name master
  dict set before $name $master
}
close $source

foreach list $::env(REG_LISTS) {
  set found 0
  set resized 0
  set buffered 0
  set source [open $list]
  set pins [split [string trim [read $source]] \n]
  close $source
  foreach pin $pins {
    regsub {/Q$} $pin "" name
    # The debug lines drop the escapes that the database keeps in bus names
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    if {$inst eq "NULL"} {
      set inst [$block findInst $name]
    }
    if {$inst eq "NULL"} {
      utl::error FLW 990 "no register $name in $::env(REG_DB)"
    }
    incr found
    if {[[$inst getMaster] getName] ne [dict get $before [$inst getName]]} {
      incr resized
    }
    foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
      if {[$iterm isInputSignal] && ![dict exists $before [[$iterm getInst] getName]]} {
        incr buffered
        break
      }
    }
  }
  puts "REGISTERS [file tail $list]: $found, $resized resized, $buffered with a new buffer on Q"
}
