# HAND-OFF VIEWS
# One session per corner, because with several corners loaded the fast model
# would get the slow delays.
set results $::env(VIEW_RESULTS)
set out $::env(VIEW_OUT)
set corner $::env(VIEW_CORNER)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set macros {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist}
set cell_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set macro_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]

read_liberty $platform/lib/sg13g2_stdcell_$cell_corner.lib
foreach macro $macros {
  read_liberty $sram/lib/${macro}_$macro_corner.lib
}
read_db $results/6_final.odb

# Parasitics from the routed layout
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
write_spef $out/issoire_iocb_$corner.spef
read_spef $out/issoire_iocb_$corner.spef

set ::clock_tree_built 1
read_sdc constraints/issoire_iocb_func.sdc
set_propagated_clock [all_clocks]

# The model counts from the clock ports, so the source latency stays out of it.
set_clock_latency -source 0 [all_clocks]
write_timing_model $out/issoire_iocb_$corner.lib

if {$corner eq "typ"} {
  write_abstract_lef -bloat_occupied_layers $out/issoire_iocb.lef
  set fillers {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[string match "sg13g2_fill_*" [$master getName]]} { lappend fillers [$master getName] }
    }
  }
  write_verilog -remove_cells $fillers $out/issoire_iocb.v
}
