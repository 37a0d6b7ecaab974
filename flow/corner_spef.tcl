# CORNER PARASITICS
# Extracts the routed wires once at nominal and reads them into each corner
# with sign-off's capacitance scale (set_rc.tcl), so that the flow's routed
# timing sees the wires that sign-off times.
proc ::iocb_extract_corners {spef} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  set source [open $spef]
  set text [read $source]
  close $source
  foreach corner [sta::scenes] {
    set scale [expr {[dict exists $::iocb_cap_scale $corner] ? [dict get $::iocb_cap_scale $corner] : 1.0}]
    if {![regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF" scaled]} {
      utl::error FLW 961 "no '*C_UNIT 1 PF' line in $spef"
    }
    set corner_file [file rootname $spef]_$corner.spef
    set target [open $corner_file w]
    puts -nonewline $target $scaled
    close $target
    read_spef -corner $corner $corner_file
    file delete $corner_file
  }
}
