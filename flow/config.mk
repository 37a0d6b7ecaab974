IOCB_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

export PLATFORM = ihp-sg13g2
export DESIGN_NAME = issoire_iocb
export DESIGN_NICKNAME = issoire_iocb

# LIBRARIES
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS = RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist

export ADDITIONAL_LEFS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(macro).lef)
export ADDITIONAL_GDS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(macro).gds)
export ADDITIONAL_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)

# Setup is repaired at slow and hold at slow and fast together. The SRAM fast
# views are characterized at -55 C, the cells at -40 C.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_fast_1p32V_m55C.lib)
export LIB_FILES = $(SLOW_LIB_FILES)

# SYNTHESIS
ifeq ($(origin VERILOG_FILES),undefined)
VERILOG_FILES := $(addprefix $(IOCB_ROOT)/,$(shell python3 -c \
  "import json; print(' '.join(json.load(open('$(IOCB_ROOT)/design.json'))['files']))"))
endif
export VERILOG_FILES
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(IOCB_ROOT)/constraints/issoire_iocb_flow.sdc
# The flow unsets SDC_FILE before the tree is built, so post_cts.tcl reads
# the constraints under a name of their own.
export IOCB_FLOW_SDC = $(SDC_FILE)
export SYNTH_SCRIPT = $(IOCB_ROOT)/flow/synth.tcl
export SYNTH_HIERARCHICAL = 0
# Smaller enable groups keep their hold muxes, so that every inferred clock
# gate drives at least one full leaf of the tree.
export IOCB_CLOCK_GATE_MIN_REGISTERS = 8
# ABC's area script, which maps for delay, gives faster logic on this kit
# than the default script.
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1

# REPORTS
# The stock reports run report_checks from every input, and test_mode selects
# the clock ahead of the ports' reference pins, where that search never ends.
export SKIP_REPORT_METRICS = 1
export LAYER_PARASITICS_FILE = $(IOCB_ROOT)/flow/set_rc.tcl

# FLOORPLAN
# Core area = (macro area + cell area) / 0.53 and width = sqrt(1.6 x core
# area), with the cell area from the synthesis report (scan flops included).
# The plan's 0.80 mm2 of macros and 0.55 mm2 of cells give 2020 x 1262 um.
# The synthesized RTL has 0.53 mm2 of cells (1.33 mm2 with the macros), which
# gives 2004 x 1252 um. The plan's outline is kept, because the south macro
# rows need 1866 um plus open channel ends, and the floorplan starts at 53%. The
# die is the core with about 10 um all round, rows aligned.
export CORE_AREA = 10.08 11.34 2030.40 1273.86
export DIE_AREA = 0 0 2040.48 1285.20
export MAKE_TRACKS = $(IOCB_ROOT)/flow/make_tracks.tcl
export FASTROUTE_TCL = $(IOCB_ROOT)/flow/fastroute.tcl
export IO_CONSTRAINTS = $(IOCB_ROOT)/flow/io.tcl
export MACRO_PLACEMENT_TCL = $(IOCB_ROOT)/flow/floorplan.tcl
export IOCB_FLOW_DIR = $(IOCB_ROOT)/flow
export MACRO_PLACE_HALO = 40 40
# Pinless macro edges keep a narrow halo, so that the slots between the south
# band's columns stay open to cells.
export IOCB_EDGE_HALO ?= 10
export IOCB_SOUTH_CHANNEL ?= 160
export IOCB_NONPOSTED_ORIENT ?= R0
# floorplan.tcl places every macro, so the macro placer only finds them fixed.
export RTLMP_ARGS = -halo_width 40 -halo_height 40 -target_util 0.95
export PDN_TCL = $(IOCB_ROOT)/flow/pdn.tcl

# PLACEMENT
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 0
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(IOCB_ROOT)/flow/dft.tcl
export POST_RESIZE_TCL = $(IOCB_ROOT)/flow/place_opt.tcl

# CLOCK TREE
# The kit's fanout limit of 8 binds the tree too.
# Leaves of at most 8 sinks within 60 um, buffers every 300 um. Balancing
# levels across the clock gates and steering round the macros were tried
# (run r6): both deepened the tree, and the macro-aware tree hung channel
# sinks on H-tree leaves 800 um away, 0.7 ns after the fclk mean.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size 8 \
  -sink_clustering_max_diameter 60 -distance_between_buffers 300
export PRE_CTS_TCL = $(IOCB_ROOT)/flow/cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(IOCB_ROOT)/flow/post_cts.tcl
export IOCB_CLOCK_OFFSETS = $(IOCB_ROOT)/flow/clock_offsets.tcl
export IOCB_SKEW_INTENT = $(IOCB_ROOT)/scripts/skew_intent.csv
# Routed wires load SRAM outputs and long nets more than the estimates, so
# repair keeps a fifth of each capacitance and transition limit in hand.
export CAP_MARGIN = 20
export SLEW_MARGIN = 20
# The flow's routed timing equals sign-off's at every endpoint that
# runs/rc_correlation.rst lists, so the setup margin holds no correlation
# allowance and only keeps the repair from stopping on the limit. The hold
# margin covers the routed detours that the fast corner's repair at global
# route cannot see yet.
export HOLD_SLACK_MARGIN = 0.1
export SETUP_SLACK_MARGIN = 0.05
export IOCB_HOLD_MARGIN = $(HOLD_SLACK_MARGIN)
export IOCB_SETUP_MARGIN = $(SETUP_SLACK_MARGIN)

# ROUTING
# Ahead of the stage's own global route and repair, the register trees are
# balanced and the macro clock pins tapped again on global routes
# (clock_balance.tcl).
export PRE_GLOBAL_ROUTE_TCL = $(IOCB_ROOT)/flow/clock_balance.tcl
# After the stage's repair, early leaves are padded up to 0.45 ns under each
# domain's latest register on the final global routes (clock_floor.tcl).
export POST_GLOBAL_ROUTE_TCL = $(IOCB_ROOT)/flow/clock_floor.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
# Global-route parasitics read about 0.9 ns worse at slow than the placement
# estimate, with slews of 2 ns on detoured nets, so slew, setup and hold are
# repaired again on them (about three minutes).
export SKIP_INCREMENTAL_REPAIR = 0
# Detailed routing keeps to the layers that fastroute.tcl sets (Metal2 to
# Metal5), so that TopMetal1 carries only the grid and TopMetal2 nothing. The
# router takes them from set_routing_layers, and no longer as arguments.
export DETAILED_ROUTE_ARGS = -drc_report_iter_step 5 -verbose 1
# Extracted parasitics after detailed routing still find a few slew, setup
# and hold misses that global routing did not show. eco.tcl repairs them and
# routes only the changed nets again, ahead of the filler cells. The extractor
# rewrites every routed wire in place and drops the router's minimum-area
# patches, so eco_wires.tcl keeps a copy of each wire across it.
export PRE_FILLCELL_TCL = $(IOCB_ROOT)/flow/eco.tcl

# FINISHING
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
