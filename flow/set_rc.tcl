# CORNER WIRES
# Sign-off extracts nominal wires and scales their capacitance by 1.12 at the
# slow corner and 0.88 at the fast one, resistance unchanged. The estimates
# take the platform's layer values with the same scale in each corner, so
# that repair at slow sees the wires that sign-off will time.
set ::iocb_cap_scale {slow 1.12 fast 0.88 typ 1.0}
set rc_lines {}
set rc_file [open $::env(PLATFORM_DIR)/setRC.tcl]
foreach line [split [read $rc_file] \n] {
  if {[regexp {^\s*(set_layer_rc|set_wire_rc)\s} $line]} {
    lappend rc_lines $line
  }
}
close $rc_file
if {[llength $rc_lines] < 7} {
  utl::error FLW 960 "only [llength $rc_lines] layer values read from the platform's setRC.tcl"
}

# The platform gives each via a tenth of the resistance in the technology LEF
# (2 ohm against 20), which the sign-off extraction uses. Estimates and the
# flow's own extraction take the LEF's figures instead.
set via_ohms {Via1 20.0e-3 Via2 20.0e-3 Via3 20.0e-3 Via4 20.0e-3 TopVia1 4.0e-3 TopVia2 2.2e-3}

# A session with one corner has a single scene named default, which takes the
# scale of the corner named in IOCB_RC_CORNER.
foreach name [sta::scenes] {
  set scaled $name
  if {![dict exists $::iocb_cap_scale $name] && [info exists ::env(IOCB_RC_CORNER)]} {
    set scaled $::env(IOCB_RC_CORNER)
  }
  set scale [expr {[dict exists $::iocb_cap_scale $scaled] ? [dict get $::iocb_cap_scale $scaled] : 1.0}]
  foreach line $rc_lines {
    if {[regexp -- {-via\s} $line]} continue
    regsub -- {-capacitance\s+(\S+)} $line "-capacitance \[expr {\\1 * $scale}\]" line
    eval "$line -corner $name"
  }
  dict for {via ohms} $via_ohms {
    set_layer_rc -via $via -resistance $ohms -corner $name
  }
}

# Without a corner the same figures also go into the database's cut layers,
# which the extractor reads. The stock detailed placement sources the
# platform's file again and leaves 2 ohm there.
dict for {via ohms} $via_ohms {
  set_layer_rc -via $via -resistance $ohms
}
