include = ["signoff/issoire_iocb.limits.toml", "signoff/issoire_iocb_common.toml"]
design = "eco/design.json"
patience = 4

# CLOCK TARGETS
# The same targets as release 1.3. The project's skew schedule check reads
# them from here for the patched design.
[vars]
clock_insertion_fclk_ns = 3.0
clock_insertion_lclk_ns = 2.7
clock_skew_ns = 0.6
clock_offset_ns = 1.2
clock_offset_tolerance_ns = 0.15
hold_buffer_pct = 8.0

# Release 1.4 is release 1.3's layout with the change of function wired into
# its spare cells. synth is the patched RTL's own synthesis, which equiv
# compares with the patched layout.
[files]
synth = "build/flow/results/ihp-sg13g2/issoire_iocb/eco_1_4/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/issoire_iocb/eco_1_4/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/issoire_iocb/eco_1_4/6_final.gds"

# METAL-ONLY CHANGE
[frozen]
start = "build/flow/results/ihp-sg13g2/issoire_iocb/base/6_final.odb"
keep = ["base_layers", "pins", "pin_order", "outline", "clock_tree"]
layers = ["Via4", "Metal5", "TopVia1", "TopMetal1"]
reason = "release 1.3's base masks are made, so the change is wired into its spare cells on Metal1 to Metal4 and Via1 to Via3 alone"
