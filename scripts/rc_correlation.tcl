# Endpoint slack under two parasitics files of one routed database at one
# corner: the flow's own extraction against sign-off's. Setup at slow, hold
# at fast, in the functional mode.
set corner $::env(RC_CORNER)
set kind [expr {$corner eq "fast" ? "min" : "max"}]
set count [expr {[info exists ::env(RC_ENDPOINTS)] ? $::env(RC_ENDPOINTS) : 20}]
set library_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
set sram_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]

# LIBRARIES AND DESIGN
suppress_message STA 1212
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$library_corner.lib
foreach macro {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist} {
  read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${macro}_$sram_corner.lib
}
read_db $::env(RC_DB)
proc load_spef {file} {
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $file] 1]
  read_spef $file
  sta::set_path_divider /
}
load_spef $::env(RC_FLOW_SPEF)
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
read_sdc $::env(RC_SDC)
set_propagated_clock [all_clocks]

# FLOW PARASITICS
set endpoints {}
foreach path [find_timing_paths -path_delay $kind -sort_by_slack -group_path_count $count -endpoint_path_count 1] {
  set pin [get_property $path endpoint]
  dict set endpoints $pin [get_property $path slack]
}

# SIGN-OFF PARASITICS
load_spef $::env(RC_SIGNOFF_SPEF)
set out [open $::env(RC_OUT) w]
puts $out "endpoint,flow_ns,signoff_ns,difference_ns"
dict for {pin flow_slack} $endpoints {
  set signoff_slack ""
  foreach path [find_timing_paths -path_delay $kind -to $pin -sort_by_slack -group_path_count 1] {
    set slack [get_property $path slack]
    if {$signoff_slack eq "" || $slack < $signoff_slack} {
      set signoff_slack $slack
    }
  }
  puts $out [format "%s,%.3f,%.3f,%.3f" [get_full_name $pin] $flow_slack $signoff_slack [expr {$signoff_slack - $flow_slack}]]
}
close $out
