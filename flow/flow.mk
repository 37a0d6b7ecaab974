IOCB_FLOW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

FLOW_HOME ?= /opt/orfs/flow
FLOW_VARIANT ?= base
FLOW_THREADS ?= 8
FLOW_WORK = $(IOCB_FLOW_ROOT)/build/flow
FLOW_CONFIG = $(IOCB_FLOW_ROOT)/flow/config.mk
FLOW_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/issoire_iocb/$(FLOW_VARIANT)

# A variant built from other sources than rtl/ names them in FLOW_RTL.
FLOW_MAKE = $(MAKE) -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FLOW_CONFIG) FLOW_VARIANT=$(FLOW_VARIANT) \
  WORK_HOME=$(FLOW_WORK) NUM_CORES=$(FLOW_THREADS) \
  $(if $(FLOW_RTL),VERILOG_FILES="$(FLOW_RTL)")

.PHONY: synth floorplan place cts route final flow-check flow-clean route-picture density-map

synth:
	$(FLOW_MAKE) synth

floorplan:
	$(FLOW_MAKE) floorplan

place:
	$(FLOW_MAKE) place

cts:
	$(FLOW_MAKE) cts

route:
	$(FLOW_MAKE) route

final:
	$(FLOW_MAKE) finish

flow-check: place
	CHECK_DB=$(FLOW_RESULTS)/3_place.odb \
	  openroad -exit -no_splash $(IOCB_FLOW_ROOT)/scripts/check_floorplan.tcl

flow-clean:
	$(FLOW_MAKE) clean_all

# One step of the flow on its saved inputs, as in 'make flow-do-4_1_cts'.
flow-%:
	$(FLOW_MAKE) $*

# Feed points for [power] in the sign-off configuration
power-sources:
	IOCB_DB=$(FLOW_RESULTS)/3_place.odb IOCB_SOURCES=$(FLOW_WORK)/power_sources.toml \
	  openroad -exit -no_splash $(IOCB_FLOW_ROOT)/flow/power_sources.tcl

# LAYOUT PICTURES
# The routed database without its power grid (macros, halos, cells, clock
# wires) and its standard-cell area per 20 um bin.
PYTHON_EXE ?= /opt/eda/bin/python
IMAGE_DB = $(FLOW_RESULTS)/6_final.odb
IMAGE_DIR = $(IOCB_FLOW_ROOT)/runs
IMAGE_WORK = $(FLOW_WORK)/images
IMAGE_DUMP = mkdir -p $(IMAGE_WORK) && IMAGE_DB=$(IMAGE_DB) IMAGE_BOXES=$(IMAGE_WORK)/$@.txt \
  openroad -exit -no_splash $(IOCB_FLOW_ROOT)/flow/place_dump.tcl

route-picture: $(IMAGE_DB)
	$(IMAGE_DUMP)
	IMAGE_BOXES=$(IMAGE_WORK)/$@.txt IMAGE_STYLE=route IMAGE_FILE=$(IMAGE_DIR)/route.png \
	  $(PYTHON_EXE) $(IOCB_FLOW_ROOT)/flow/place_image.py

density-map: $(IMAGE_DB)
	$(IMAGE_DUMP)
	IMAGE_BOXES=$(IMAGE_WORK)/$@.txt IMAGE_STYLE=density IMAGE_FILE=$(IMAGE_DIR)/density.png \
	  $(PYTHON_EXE) $(IOCB_FLOW_ROOT)/flow/place_image.py
