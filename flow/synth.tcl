source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# COARSE SYNTHESIS
set synth_args [concat [env_var_or_empty SYNTH_ARGS] \
  -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]
synth -flatten -run :fine {*}$synth_args
synth -top $::env(DESIGN_NAME) -run fine: {*}$synth_args
chformal -remove
delete t:\$print
renames -wire
opt -purge

# CLOCK GATES
# Registers that share an enable get a latch-based gate in place of their
# hold muxes. The test enable of every inferred gate is driven by scan_en,
# so that scan shift clocks each chain through its gate.
clockgate -pos sg13g2_slgcp_1 GATE:CLK:GCLK -tie_lo SCE -min_net_size $::env(IOCB_CLOCK_GATE_MIN_REGISTERS)
yosys cd $::env(DESIGN_NAME)
foreach gate [tee -q -s result.string select -list t:sg13g2_slgcp_1] {
  connect -port [lindex [split $gate /] end] SCE scan_en
}
yosys cd ..

# FLOPS
techmap -map $::env(LATCH_MAP_FILE)
dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt

# SCAN FLOPS
# Every flop becomes its scan twin here, with the scan input and enable on
# scan_en until the chains are stitched after placement. OpenROAD's
# scan_replace swaps the masters under the loaded constraints, which empties
# every exception that names a register.
chtype -map sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 t:sg13g2_dfrbpq_1
chtype -map sg13g2_dfrbp_1 sg13g2_sdfrbp_1 t:sg13g2_dfrbp_1
yosys cd $::env(DESIGN_NAME)
foreach flop [tee -q -s result.string select -list t:sg13g2_sdfrbpq_1 t:sg13g2_sdfrbp_1] {
  set cell [lindex [split $flop /] end]
  connect -port $cell SCE scan_en
  connect -port $cell SCD scan_en
}
yosys cd ..

# LOGIC
setundef -zero
log_cmd abc {*}$abc_args
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# REPORTS
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
tee -o $::env(REPORTS_DIR)/synth_clock_gates.txt select -count t:sg13g2_slgcp_1
check -assert -mapped

write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
