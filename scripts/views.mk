# HAND-OFF VIEWS
# The flow runs first, and a second make then compares every view and check
# with the database that the flow has left. make -j2 runs two sessions at a
# time.
VIEWS = build/views
VIEW_CHECKS = $(VIEWS)/checks
VIEW_DB = $(FLOW_RESULTS)/6_final.odb
VIEW_GDS = $(FLOW_RESULTS)/6_final.gds
VIEW_CORNERS = slow typ fast
VIEW_MODES = func shift
VIEW_SCRIPT = flow/views.tcl
VIEW_OPENROAD = VIEW_DB=$(VIEW_DB) VIEW_OUT=$(VIEWS) openroad -exit -no_splash -threads 4

VIEW_LAYOUT = $(VIEWS)/issoire_iocb.lef $(VIEWS)/issoire_iocb.v $(VIEWS)/issoire_iocb_scan_chains.txt \
  $(VIEWS)/pins.csv $(VIEWS)/supply_pins.csv $(VIEWS)/scan_chains.csv $(VIEWS)/spares.csv \
  $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/issoire_iocb_$(corner).spef)
VIEW_SDCS = $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEWS)/issoire_iocb_$(mode)_$(corner).sdc))
VIEW_MODELS = $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/issoire_iocb_$(corner).lib)
VIEW_TABLES = $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),\
  $(VIEWS)/clocks_$(mode)_$(corner).csv $(VIEWS)/budgets_$(mode)_$(corner).csv))
VIEW_PASSES = $(VIEW_CHECKS)/gds.pass $(VIEW_CHECKS)/lef.pass $(VIEW_CHECKS)/netlist.pass \
  $(foreach corner,$(VIEW_CORNERS),$(VIEW_CHECKS)/spef_$(corner).pass $(VIEW_CHECKS)/liberty_$(corner).pass) \
  $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEW_CHECKS)/sdc_$(mode)_$(corner).pass))

# A check that fails leaves its log and no pass file. Its last lines are
# printed, and the view it read stays for a look.
VIEW_RUN_CHECK = > $@.log 2>&1 || { tail -30 $@.log; exit 1; }; tail -3 $@.log; touch $@

.PHONY: views views-all views-doc views-bad views-gds-bad views-lef-bad views-netlist-bad \
  views-spef-bad views-sdc-bad views-liberty-bad
.DELETE_ON_ERROR:

views: final
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) views-all

views-all: $(VIEWS)/issoire_iocb.gds $(VIEW_LAYOUT) $(VIEW_SDCS) $(VIEW_MODELS) $(VIEW_TABLES) $(VIEW_PASSES)

# LAYOUT VIEWS
$(VIEWS)/issoire_iocb.gds: $(VIEW_GDS)
	mkdir -p $(VIEWS)
	cp $< $@

$(VIEW_LAYOUT) &: $(VIEW_DB) $(VIEW_SCRIPT)
	mkdir -p $(VIEWS)
	VIEW_STEP=layout $(VIEW_OPENROAD) $(VIEW_SCRIPT) > $(VIEWS)/layout.log 2>&1 || { tail -30 $(VIEWS)/layout.log; exit 1; }

# CONSTRAINTS, ONE SESSION FOR EACH MODE AND CORNER
# The stem is MODE_CORNER.
$(VIEWS)/issoire_iocb_%.sdc $(VIEWS)/clocks_%.csv $(VIEWS)/budgets_%.csv: $(VIEW_LAYOUT) $(VIEW_SCRIPT) \
    constraints/issoire_iocb_func.sdc constraints/issoire_iocb_shift.sdc
	VIEW_STEP=sdc VIEW_MODE=$(word 1,$(subst _, ,$*)) VIEW_CORNER=$(word 2,$(subst _, ,$*)) \
	  VIEW_SDC=constraints/issoire_iocb_$(word 1,$(subst _, ,$*)).sdc \
	  $(VIEW_OPENROAD) $(VIEW_SCRIPT) > $(VIEWS)/sdc_$*.log 2>&1 || { tail -30 $(VIEWS)/sdc_$*.log; exit 1; }

# TIMING MODELS, ONE SESSION FOR EACH CORNER
$(VIEWS)/issoire_iocb_%.lib: $(VIEWS)/issoire_iocb_func_%.sdc $(VIEW_LAYOUT) $(VIEW_SCRIPT)
	VIEW_STEP=model VIEW_CORNER=$* $(VIEW_OPENROAD) $(VIEW_SCRIPT) > $(VIEWS)/model_$*.log 2>&1 \
	  || { tail -30 $(VIEWS)/model_$*.log; exit 1; }

# CHECKS
$(VIEW_CHECKS)/gds.pass: $(VIEWS)/issoire_iocb.gds $(VIEW_LAYOUT) scripts/views/check_gds.py
	mkdir -p $(VIEW_CHECKS)
	$(PYTHON_EXE) scripts/views/check_gds.py $< $(VIEWS)/issoire_iocb.lef $(VIEWS)/issoire_iocb.v $(VIEW_RUN_CHECK)

$(VIEW_CHECKS)/lef.pass: $(VIEW_LAYOUT) scripts/views/check_lef.tcl
	mkdir -p $(VIEW_CHECKS)
	CHECK_DB=$(VIEW_DB) CHECK_LEF=$(VIEWS)/issoire_iocb.lef \
	  openroad -exit -no_splash scripts/views/check_lef.tcl $(VIEW_RUN_CHECK)

$(VIEW_CHECKS)/netlist.pass: $(VIEW_LAYOUT) scripts/views/check_netlist.tcl
	mkdir -p $(VIEW_CHECKS)
	CHECK_DB=$(VIEW_DB) CHECK_NETLIST=$(VIEWS)/issoire_iocb.v CHECK_CHAINS=$(VIEWS)/issoire_iocb_scan_chains.txt \
	  openroad -exit -no_splash scripts/views/check_netlist.tcl $(VIEW_RUN_CHECK)

$(VIEW_CHECKS)/spef_%.pass: $(VIEW_LAYOUT) scripts/views/check_spef.tcl
	mkdir -p $(VIEW_CHECKS)
	CHECK_CORNER=$* CHECK_SPEF=$(VIEWS)/issoire_iocb_$*.spef CHECK_TYP_SPEF=$(VIEWS)/issoire_iocb_typ.spef \
	  CHECK_NETLIST=$(VIEWS)/issoire_iocb.v sta -no_splash -exit scripts/views/check_spef.tcl $(VIEW_RUN_CHECK)

# The stem is MODE_CORNER.
$(VIEW_CHECKS)/sdc_%.pass: $(VIEWS)/issoire_iocb_%.sdc $(VIEW_LAYOUT) scripts/views/check_sdc.tcl
	mkdir -p $(VIEW_CHECKS)
	CHECK_MODE=$(word 1,$(subst _, ,$*)) CHECK_CORNER=$(word 2,$(subst _, ,$*)) CHECK_WORK=$(VIEW_CHECKS)/work \
	  CHECK_SDC=$< CHECK_BLOCK_SDC=constraints/issoire_iocb_$(word 1,$(subst _, ,$*)).sdc CHECK_DB=$(VIEW_DB) \
	  CHECK_NETLIST=$(VIEWS)/issoire_iocb.v CHECK_SPEF=$(VIEWS)/issoire_iocb_$(word 2,$(subst _, ,$*)).spef \
	  sta -no_splash -exit scripts/views/check_sdc.tcl $(VIEW_RUN_CHECK)

$(VIEW_CHECKS)/liberty_%.pass: $(VIEWS)/issoire_iocb_%.lib $(VIEWS)/issoire_iocb_func_%.sdc $(VIEW_LAYOUT) \
    scripts/views/check_liberty.tcl
	mkdir -p $(VIEW_CHECKS)
	CHECK_CORNER=$* CHECK_WORK=$(VIEW_CHECKS)/work CHECK_MODEL=$< CHECK_LEF=$(VIEWS)/issoire_iocb.lef \
	  CHECK_NETLIST=$(VIEWS)/issoire_iocb.v CHECK_SPEF=$(VIEWS)/issoire_iocb_$*.spef \
	  CHECK_SDC=$(VIEWS)/issoire_iocb_func_$*.sdc sta -no_splash -exit scripts/views/check_liberty.tcl $(VIEW_RUN_CHECK)

# INTEGRATION NOTES
# The tables between the markers in doc/integration.rst are written from the
# checked views and the sign-off report of the same database. RUN names the
# run, as in 'make views-doc RUN="base_full4, flow commit 32c6246"
# SIGNOFF_OUT=build/signoff/full4'.
VIEW_SIGNOFF_REPORT = $(SIGNOFF_OUT)/report.json

views-doc: views-all
	@test -n "$(RUN)" || { echo "views-doc: name the run, as in RUN=\"base_full4, flow commit 32c6246\""; exit 1; }
	@test -f "$(VIEW_SIGNOFF_REPORT)" || { echo "views-doc: no sign-off report at '$(VIEW_SIGNOFF_REPORT)'"; exit 1; }
	tclsh scripts/views/integration_tables.tcl $(VIEWS) "$(RUN)" doc/integration.rst $(VIEW_SIGNOFF_REPORT)

# BAD INPUTS
# Each of these runs a check on a broken view and must fail.
VIEW_BAD = $(VIEW_CHECKS)/bad

# views-bad runs them all and fails unless each of them fails in its check.
views-bad: views-all
	status=0; for check in gds lef netlist spef sdc liberty; do \
	  log=$(VIEW_CHECKS)/bad_$$check.log; \
	  if $(MAKE) -f $(firstword $(MAKEFILE_LIST)) views-$$check-bad > $$log 2>&1; then \
	    echo "views-$$check-bad passed a broken view"; status=1; \
	  elif grep -q "CHECK FAIL" $$log; then \
	    echo "views-$$check-bad: $$(grep -m1 '^FAIL' $$log)"; \
	  else echo "views-$$check-bad stopped before its check, see $$log"; status=1; fi; \
	done; exit $$status

views-gds-bad:
	mkdir -p $(VIEW_BAD)
	$(PYTHON_EXE) tests/cases/views_gds_empty_sram.py $(VIEWS)/issoire_iocb.gds $(VIEW_BAD)/empty_sram.gds
	$(PYTHON_EXE) scripts/views/check_gds.py $(VIEW_BAD)/empty_sram.gds $(VIEWS)/issoire_iocb.lef $(VIEWS)/issoire_iocb.v

views-lef-bad:
	mkdir -p $(VIEW_BAD)
	sed -f tests/cases/views_lef_open_metal4.sed $(VIEWS)/issoire_iocb.lef > $(VIEW_BAD)/open_metal4.lef
	CHECK_DB=$(VIEW_DB) CHECK_LEF=$(VIEW_BAD)/open_metal4.lef openroad -exit -no_splash scripts/views/check_lef.tcl

views-netlist-bad:
	mkdir -p $(VIEW_BAD)
	sed -f tests/cases/views_netlist_cut_chain.sed $(VIEWS)/issoire_iocb.v > $(VIEW_BAD)/cut_chain.v
	CHECK_DB=$(VIEW_DB) CHECK_NETLIST=$(VIEW_BAD)/cut_chain.v CHECK_CHAINS=$(VIEWS)/issoire_iocb_scan_chains.txt \
	  openroad -exit -no_splash scripts/views/check_netlist.tcl

views-spef-bad:
	mkdir -p $(VIEW_BAD)
	sed -f tests/cases/views_spef_unscaled.sed $(VIEWS)/issoire_iocb_slow.spef > $(VIEW_BAD)/unscaled_slow.spef
	CHECK_CORNER=slow CHECK_SPEF=$(VIEW_BAD)/unscaled_slow.spef CHECK_TYP_SPEF=$(VIEWS)/issoire_iocb_typ.spef \
	  CHECK_NETLIST=$(VIEWS)/issoire_iocb.v sta -no_splash -exit scripts/views/check_spef.tcl

views-sdc-bad:
	mkdir -p $(VIEW_BAD)
	sed -f tests/cases/views_sdc_sourced_budget.sed $(VIEWS)/issoire_iocb_func_slow.sdc > $(VIEW_BAD)/func_slow.sdc
	CHECK_MODE=func CHECK_CORNER=slow CHECK_WORK=$(VIEW_BAD) CHECK_SDC=$(VIEW_BAD)/func_slow.sdc \
	  CHECK_BLOCK_SDC=constraints/issoire_iocb_func.sdc CHECK_DB=$(VIEW_DB) CHECK_NETLIST=$(VIEWS)/issoire_iocb.v \
	  CHECK_SPEF=$(VIEWS)/issoire_iocb_slow.spef sta -no_splash -exit scripts/views/check_sdc.tcl

views-liberty-bad:
	mkdir -p $(VIEW_BAD)
	CHECK_WORK=$(VIEW_BAD) CHECK_VIEWS=$(VIEWS) CHECK_DB=$(VIEW_DB) \
	  openroad -exit -no_splash -threads 4 tests/cases/views_liberty_two_corners.tcl
	CHECK_CORNER=fast CHECK_WORK=$(VIEW_BAD) CHECK_MODEL=$(VIEW_BAD)/issoire_iocb_fast_two_corners.lib \
	  CHECK_LEF=$(VIEWS)/issoire_iocb.lef CHECK_NETLIST=$(VIEWS)/issoire_iocb.v CHECK_SPEF=$(VIEWS)/issoire_iocb_fast.spef \
	  CHECK_SDC=$(VIEWS)/issoire_iocb_func_fast.sdc sta -no_splash -exit scripts/views/check_liberty.tcl
