# RELEASE 1.4 ECO
# Release 1.4 patched release 1.3's layout. These rules run at commit cc4d093,
# whose Makefile includes this file and whose rtl/ and tb/ are release 1.3's.
# Later releases are laid out from rtl/ by the flow.

# RELEASE 1.4 SOURCES
# The RTL and testbench of release 1.3 stay as they are. The change of function
# is a patch on a copy of them, and everything of release 1.4 is built from
# that copy.
ECO_SRC = build/eco/src
ECO_PATCHES = eco/rtl.patch $(wildcard eco/tb.patch)

.PHONY: eco-sources
eco-sources: $(ECO_SRC)/.applied

$(ECO_SRC)/.applied: $(ECO_PATCHES) $(wildcard rtl/*.sv tb/*.sv)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC) < $$patch || exit 1; done
	touch $@

# RELEASE 1.4 SYNTHESIS
# files.synth of the patched design, for equiv. Only this stage of the flow
# runs in the variant: its layout is release 1.3's, patched.
ECO_VARIANT = eco_1_4
ECO_RTL = $(addprefix $(CURDIR)/,$(shell python3 -c \
  "import json; print(' '.join(json.load(open('eco/design.json'))['files']))"))
ECO_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/issoire_iocb/$(ECO_VARIANT)

.PHONY: eco-synth
eco-synth: $(ECO_RESULTS)/1_2_yosys.v

$(ECO_RESULTS)/1_2_yosys.v: $(ECO_SRC)/.applied
	$(MAKE) synth FLOW_VARIANT=$(ECO_VARIANT) FLOW_RTL="$(ECO_RTL)"

# PATCH
# The base is release 1.3's routed database, rebuilt by the flow. The patch
# connects spare cells on it, routes only the nets it changed on Metal2 to
# Metal4, and is finished by the flow's own report and GDS steps.
BASE_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/issoire_iocb/base
ECO_LIBERTY = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
ECO_THREADS ?= 4

# The base as the flow builds it, when it is not there yet
$(BASE_RESULTS)/6_final.odb $(BASE_RESULTS)/6_final.v $(BASE_RESULTS)/1_2_yosys.v &:
	$(MAKE) final FLOW_VARIANT=base

# The registers whose next state the change of function moves, found from
# the two syntheses (a report for the patch record)
$(ECO_RESULTS)/eco_diff.txt: flow/eco_1_4_diff.py flow/eco_netlist.py $(BASE_RESULTS)/1_2_yosys.v $(ECO_RESULTS)/1_2_yosys.v
	python3 flow/eco_1_4_diff.py $(BASE_RESULTS)/1_2_yosys.v $(ECO_RESULTS)/1_2_yosys.v $(ECO_LIBERTY) > $@

.PHONY: eco-map eco-patch eco-route eco-final
eco-map: $(ECO_RESULTS)/eco_edits.tcl
eco-patch: $(ECO_RESULTS)/6_0_patched.odb
eco-route: $(ECO_RESULTS)/6_1_fill.odb
eco-final: $(ECO_RESULTS)/6_final.gds

$(ECO_RESULTS)/eco_upper_nets.txt $(ECO_RESULTS)/eco_places.txt &: flow/eco_base_facts.tcl $(BASE_RESULTS)/6_final.odb
	mkdir -p $(ECO_RESULTS)
	ECO_BASE_DB=$(BASE_RESULTS)/6_final.odb ECO_UPPER_NETS=$(ECO_RESULTS)/eco_upper_nets.txt \
	  ECO_PLACES=$(ECO_RESULTS)/eco_places.txt openroad -exit -no_splash flow/eco_base_facts.tcl

$(ECO_RESULTS)/eco_edits.tcl: flow/eco_1_4_map.py flow/eco_netlist.py $(BASE_RESULTS)/6_final.v \
  $(ECO_RESULTS)/eco_upper_nets.txt $(ECO_RESULTS)/eco_places.txt
	python3 flow/eco_1_4_map.py $(BASE_RESULTS)/6_final.v $(ECO_LIBERTY) $(ECO_RESULTS)/eco_upper_nets.txt \
	  $(ECO_RESULTS)/eco_places.txt $@

$(ECO_RESULTS)/6_0_patched.odb: flow/eco_1_4_patch.tcl $(ECO_RESULTS)/eco_edits.tcl $(BASE_RESULTS)/6_final.odb
	ECO_BASE_DB=$(BASE_RESULTS)/6_final.odb ECO_EDITS=$(ECO_RESULTS)/eco_edits.tcl \
	  ECO_NETS=$(ECO_RESULTS)/eco_nets.txt ECO_PATCHED_DB=$@ \
	  openroad -exit -no_splash flow/eco_1_4_patch.tcl

# The router reads the kit's LEFs as the flow gives them.
ECO_LEFS = TECH_LEF=$(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
  SC_LEF=$(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
  ADDITIONAL_LEFS="$(foreach macro,RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$(macro).lef)"

$(ECO_RESULTS)/6_1_fill.odb: flow/eco_route.tcl scripts/layout_checksum.tcl $(ECO_RESULTS)/6_0_patched.odb
	$(ECO_LEFS) ECO_ROUTE_DB=$(ECO_RESULTS)/6_0_patched.odb ECO_ROUTE_NETS=$(ECO_RESULTS)/eco_nets.txt \
	  ECO_ROUTE_OUT=$@ ECO_ROUTE_WORK=$(FLOW_WORK)/eco_route/$(ECO_VARIANT) ECO_ROUTE_THREADS=$(ECO_THREADS) \
	  openroad -exit -no_splash -threads $(ECO_THREADS) flow/eco_route.tcl
	cp $(BASE_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_1_fill.sdc

# FINISHING
# The flow's own final report and GDS steps, on the patched and routed
# database, give 6_final.odb, .v, .def and .gds of the variant.
$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_1_fill.odb $(ECO_RESULTS)/1_2_yosys.v $(ECO_RESULTS)/eco_diff.txt
	cp $(BASE_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_final.sdc
	$(MAKE) flow-do-6_report flow-do-gds FLOW_VARIANT=$(ECO_VARIANT) FLOW_RTL="$(ECO_RTL)"

# PATCH PATHS
# Worst slack through each spare cell in use, on placement estimates before
# routing and on sign-off's extraction of the routed patch
ECO_SIGNOFF_OUT ?= build/signoff/issoire_iocb_eco_1_4
ECO_PATHS = build/checks/eco_paths
ECO_PATHS_RUN = ECO_ROOT=$(CURDIR) openroad -exit -no_splash flow/eco_1_4_paths.tcl | grep -E '^(pin,|spare_)'

.PHONY: eco-paths
eco-paths:
	mkdir -p $(ECO_PATHS)
	for corner in slow typ fast; do \
	  ECO_CORNER=$$corner ECO_DB=$(ECO_RESULTS)/6_0_patched.odb $(ECO_PATHS_RUN) > $(ECO_PATHS)/estimate_$$corner.csv || exit 1; \
	  spef=$$(ls $(ECO_SIGNOFF_OUT)/parasitics/$${corner}_*.spef) || exit 1; \
	  ECO_CORNER=$$corner ECO_DB=$(ECO_RESULTS)/6_final.odb ECO_SPEF=$$spef $(ECO_PATHS_RUN) > $(ECO_PATHS)/routed_$$corner.csv || exit 1; \
	done

# RELEASE 1.3 BASE
# Release 1.4 patches release 1.3's layout as the flow rebuilds it, which must
# equal run rc13's database in every cell, place, connection and shape.
BASE_DB ?= build/flow/results/ihp-sg13g2/issoire_iocb/base/6_final.odb
BASE_SUM ?= runs/release_1_3_layout.sum
BASE_SUM_LINES = grep -E '^(instances|connectivity|layer|total) '

.PHONY: base-identity base-identity-bad
base-identity:
	mkdir -p $(CHECKS_WORK)
	CHECKSUM_DB=$(BASE_DB) openroad -exit -no_splash scripts/layout_checksum.tcl | $(BASE_SUM_LINES) > $(CHECKS_WORK)/base_layout.sum || true
	if $(BASE_SUM_LINES) $(BASE_SUM) | diff - $(CHECKS_WORK)/base_layout.sum; then echo "BASE IDENTITY PASS"; \
	  else echo "BASE IDENTITY FAIL: $(BASE_DB) differs from $(BASE_SUM)"; exit 1; fi

# One cell moved by a site
base-identity-bad:
	mkdir -p $(CHECKS_WORK)
	printf '%s\n' "read_db $(BASE_DB)" "set inst [[ord::get_db_block] findInst spare_0_nand2]" \
	  'lassign [$$inst getLocation] x y' '$$inst setLocation [expr {$$x + 480}] $$y' \
	  "write_db $(CHECKS_WORK)/base_moved.odb" > $(CHECKS_WORK)/base_moved.tcl
	openroad -exit -no_splash $(CHECKS_WORK)/base_moved.tcl
	! $(MAKE) base-identity BASE_DB=$(CHECKS_WORK)/base_moved.odb
