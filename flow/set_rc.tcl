source $::env(PLATFORM_DIR)/setRC.tcl

# VIAS
# The platform gives each via a tenth of the resistance in the technology LEF
# (2 ohm against 20), which the sign-off extraction uses. Estimates and the
# flow's own extraction take the LEF's figures instead.
set_layer_rc -via Via1 -resistance 20.0e-3
set_layer_rc -via Via2 -resistance 20.0e-3
set_layer_rc -via Via3 -resistance 20.0e-3
set_layer_rc -via Via4 -resistance 20.0e-3
set_layer_rc -via TopVia1 -resistance 4.0e-3
set_layer_rc -via TopVia2 -resistance 2.2e-3
