# The flow's own routed parasitics of a database, as flow/eco.tcl reads them:
# nominal extraction with the database's cut resistances, then one copy per
# corner with sign-off's capacitance scale. For rc_correlation.tcl.
read_db $::env(RC_DB)
set ::iocb_cap_scale {slow 1.12 typ 1.0 fast 0.88}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
set nominal $::env(RC_OUT_DIR)/flow_nominal.spef
write_spef $nominal
set source [open $nominal]
set text [read $source]
close $source
dict for {corner scale} $::iocb_cap_scale {
  if {![regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF" scaled]} {
    error "no '*C_UNIT 1 PF' line in $nominal"
  }
  set target [open $::env(RC_OUT_DIR)/flow_$corner.spef w]
  puts -nonewline $target $scaled
  close $target
}
file delete $nominal
