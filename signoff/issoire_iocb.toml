include = "signoff/issoire_iocb.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/ihp-sg13g2/issoire_iocb/base/1_synth.v"
odb = "build/flow/results/ihp-sg13g2/issoire_iocb/base/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/issoire_iocb/base/6_final.gds"

# MODES

[[mode]]
name = "func"
sdc = ["constraints/issoire_iocb_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/issoire_iocb_shift.sdc"]

# MACROS

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# SCAN

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan chains are stitched after synthesis, so scan_out is driven only in the placed netlist"
