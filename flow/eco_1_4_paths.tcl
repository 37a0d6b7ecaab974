# Worst setup and hold slack through each spare cell that the patch uses, in
# one corner of the functional mode (a search through a flop output hangs in
# the shift mode, where test_mode selects the clock): on placement estimates for the patched netlist before
# routing (no ECO_SPEF), or on an extraction of the routed one.
set corner $::env(ECO_CORNER)
set mode func
set cells_lib [dict get {slow sg13g2_stdcell_slow_1p08V_125C typ sg13g2_stdcell_typ_1p20V_25C fast sg13g2_stdcell_fast_1p32V_m40C} $corner]
set macro_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/$cells_lib.lib
foreach macro {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist} {
  read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${macro}_$macro_corner.lib
}
read_db $::env(ECO_DB)
set ::clock_tree_built 1
read_sdc $::env(ECO_ROOT)/constraints/issoire_iocb_$mode.sdc
if {[info exists ::env(ECO_SPEF)] && $::env(ECO_SPEF) ne ""} {
  read_spef $::env(ECO_SPEF)
} else {
  set ::env(PLATFORM_DIR) $::env(FLOW_HOME)/platforms/ihp-sg13g2
  source $::env(ECO_ROOT)/flow/set_rc.tcl
  estimate_parasitics -placement
}

# PATCH CELLS
set outputs {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match spare_* [$inst getName]] || [string match *tielo* [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend outputs "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {![llength $outputs]} {
  error "eco_1_4_paths: no spare cell in use in $::env(ECO_DB)"
}

puts "pin,corner,mode,setup_ns,setup_endpoint,hold_ns,hold_endpoint"
foreach pin [lsort $outputs] {
  set fields {}
  foreach delay {max min} {
    set path [lindex [find_timing_paths -through [get_pins $pin] -path_delay $delay -group_path_count 1] 0]
    if {$path eq ""} {
      lappend fields none none
    } else {
      lappend fields [format %.3f [get_property $path slack]] [get_full_name [get_property $path endpoint]]
    }
  }
  puts "$pin,$corner,$mode,[join $fields ,]"
}
