# Each instance that the placement resize stage added (3_4_place_resized.odb),
# traced back through the new buffers to the net of the global placement
# that it splits; one line per net: buffers, fanout, HPWL (um), driver.
#   RD_DIR=<results dir> RD_OUT=<dump> RD_TABLE=<tsv> openroad -exit -no_splash scripts/analysis/repair_buffers_trace.tcl
set old {}
set netinfo {}
set f [open $::env(RD_OUT)]
while {[gets $f line] >= 0} {
  set line [split $line " "]
  if {[lindex $line 0] eq "I"} { dict set old [lindex $line 1] 1 } else { dict set netinfo [lindex $line 1] [lrange $line 2 end] }
}
close $f
read_db $::env(RD_DIR)/3_4_place_resized.odb
set block [ord::get_db_block]
proc drv {net} { foreach it [$net getITerms] { if {[$it isOutputSignal]} {return $it} }; return "" }
set count {}
set masters {}
foreach inst [$block getInsts] {
  if {[dict exists $old [$inst getName]]} continue
  set m [[$inst getMaster] getName]
  dict incr masters $m
  set cur $inst
  set root ""
  for {set d 0} {$d < 50} {incr d} {
    set a [$cur findITerm A]
    if {$a eq "NULL"} { set root "?[$cur getName]"; break }
    set net [$a getNet]
    set dr [drv $net]
    if {$dr eq "" || [dict exists $old [[$dr getInst] getName]]} { set root [$net getName]; break }
    set cur [$dr getInst]
  }
  dict incr count $root
}
puts "new instances by master: $masters"
set rows {}
dict for {net n} $count {
  set info [expr {[dict exists $netinfo $net] ? [dict get $netinfo $net] : "? ? ?"}]
  lappend rows [list $n $net {*}$info]
}
set rows [lsort -integer -decreasing -index 0 $rows]
puts "nets buffered: [llength $rows]"
set out [open $::env(RD_TABLE) w]
foreach r $rows { puts $out [join $r "\t"] }
close $out
