# Standard-cell area of one saved stage, by instance-name prefix.
#   R=<results dir> S=<stage> openroad -exit -no_splash scripts/analysis/area_by_stage.tcl
foreach stage $::env(S) {
  if {[catch {read_db $::env(R)/$stage.odb}]} { continue }
  set block [ord::get_db_block]
  set a 0; set n 0; set by {}; set ar_by {}
  foreach inst [$block getInsts] {
    set m [$inst getMaster]
    if {[$m isBlock] || [string match *fill* [$m getName]] || [string match *tap* [$m getName]]} continue
    set ar [expr {[$m getWidth]*[$m getHeight]/1e6}]
    set a [expr {$a+$ar}]; incr n
    regsub {[0-9_]+$} [$inst getName] "" p
    if {![regexp {^(clkbuf|clkload|delaybuf|clock_|macro_clock|hold|wire|split|rebuffer|max_cap|spare|input|output|place|fanout|load_slew|gate|_)} $p k]} {set k other}
    dict incr by $k; dict set ar_by $k [expr {[dict exists $ar_by $k] ? [dict get $ar_by $k] + $ar : $ar}]
  }
  puts "STAGE $stage cells $n area [format %.0f $a]"
  set out {}
  dict for {k v} $by { lappend out "$k:$v/[format %.0f [dict get $ar_by $k]]" }
  puts "  $out"

  [ord::get_db] clear
}
