include = ["signoff/issoire_iocb.limits.toml", "signoff/issoire_iocb_common.toml"]
design = "design.json"
patience = 4

# CLOCK TARGETS
# The specification's clock and hold-buffer targets, which sign-off does not
# measure. The project's skew schedule check reads them from here.
[vars]
clock_insertion_fclk_ns = 3.0
clock_insertion_lclk_ns = 2.7
clock_skew_ns = 0.6
clock_offset_ns = 1.2
clock_offset_tolerance_ns = 0.15
hold_buffer_pct = 8.0

[files]
synth = "build/flow/results/ihp-sg13g2/issoire_iocb/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/issoire_iocb/base/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/issoire_iocb/base/6_final.gds"

