FLOW_RESULTS ?= build/flow/results/ihp-sg13g2/issoire_iocb/base
SIGNOFF_OUT ?= build/signoff/issoire_iocb
CHECKS_WORK = build/checks

SCAN_NETLIST ?= $(FLOW_RESULTS)/6_final.v
SKEW_DB ?= $(FLOW_RESULTS)/6_final.odb
SKEW_SPEF_DIR ?= $(SIGNOFF_OUT)/parasitics
HOLD_DB ?= $(FLOW_RESULTS)/6_final.odb
START_DB ?= $(FLOW_RESULTS)/2_floorplan.odb
FINAL_DB ?= $(FLOW_RESULTS)/6_final.odb
# RTL files that take the place of rtl/'s files of the same name
FOUR_STATE_SOURCES ?=

.PHONY: own-checks four-state-sim scan-shift-sim skew-schedule offset-slacks hold-share utilization-em \
  four-state-bad scan-shift-bad scan-shift-spare-bad skew-schedule-bad skew-schedule-over-bound hold-share-bad utilization-em-bad \
  utilization-em-unmatched-bad link-reset-reach link-reset-reach-bad

own-checks: four-state-sim scan-shift-sim skew-schedule hold-share utilization-em link-reset-reach

# OWN CHECKS
four-state-sim:
	scripts/four_state_sim $(FOUR_STATE_SOURCES)

scan-shift-sim:
	scripts/scan_shift_sim $(SCAN_NETLIST)

skew-schedule:
	SKEW_DB=$(SKEW_DB) SKEW_SPEF_DIR=$(SKEW_SPEF_DIR) openroad -exit -no_splash scripts/skew_schedule.tcl

# Slacks at the macro clock pins, from which the intent table is written
offset-slacks:
	SLACK_DB=$(SKEW_DB) SLACK_SPEF_DIR=$(SKEW_SPEF_DIR) openroad -exit -no_splash scripts/offset_slacks.tcl

hold-share:
	HOLD_DB=$(HOLD_DB) openroad -exit -no_splash scripts/hold_share.tcl

utilization-em:
	python3 scripts/utilization_em.py $(START_DB) $(FINAL_DB) $(SIGNOFF_OUT)

link-reset-reach:
	REACH_NETLIST=$(SCAN_NETLIST) sta -no_splash -exit scripts/link_reset_reach.tcl

# BAD INPUTS
# Each of these runs a check on a broken input and must fail.
four-state-bad:
	mkdir -p $(CHECKS_WORK)/four_state_bad
	sed -f tests/cases/four_state_unreset_credit.sed rtl/link_credit.sv > $(CHECKS_WORK)/four_state_bad/link_credit.sv
	scripts/four_state_sim $(CHECKS_WORK)/four_state_bad/link_credit.sv

scan-shift-bad:
	python3 tests/cases/cut_scan_link.py $(SCAN_NETLIST) $(CHECKS_WORK)/scan_shift_bad/scan_cut.v
	scripts/scan_shift_sim $(CHECKS_WORK)/scan_shift_bad/scan_cut.v

scan-shift-spare-bad:
	python3 tests/cases/spare_flop_enabled.py $(SCAN_NETLIST) $(CHECKS_WORK)/scan_shift_bad/spare_enabled.v
	scripts/scan_shift_sim $(CHECKS_WORK)/scan_shift_bad/spare_enabled.v

skew-schedule-bad:
	SKEW_DB=$(SKEW_DB) SKEW_SPEF_DIR=$(SKEW_SPEF_DIR) SKEW_INTENT=tests/cases/skew_intent_wrong_offset.csv \
	  SKEW_REPORT=$(CHECKS_WORK)/skew_schedule_bad.rst SKEW_WORK=$(CHECKS_WORK)/skew_schedule_bad \
	  openroad -exit -no_splash scripts/skew_schedule.tcl

skew-schedule-over-bound:
	SKEW_DB=$(SKEW_DB) SKEW_SPEF_DIR=$(SKEW_SPEF_DIR) SKEW_INTENT=tests/cases/skew_intent_over_bound.csv \
	  SKEW_REPORT=$(CHECKS_WORK)/skew_schedule_over_bound.rst SKEW_WORK=$(CHECKS_WORK)/skew_schedule_over_bound \
	  openroad -exit -no_splash scripts/skew_schedule.tcl

hold-share-bad:
	HOLD_DB=$(HOLD_DB) HOLD_LIMIT_PCT=0.01 openroad -exit -no_splash scripts/hold_share.tcl

utilization-em-bad:
	python3 scripts/utilization_em.py $(START_DB) $(FINAL_DB) tests/cases/em_over_limit

utilization-em-unmatched-bad:
	python3 scripts/utilization_em.py $(START_DB) $(FINAL_DB) tests/cases/em_unmatched

link-reset-reach-bad:
	python3 tests/cases/ingress_async_clear.py $(SCAN_NETLIST) $(CHECKS_WORK)/link_reset_reach_bad/ingress_async.v
	REACH_NETLIST=$(CHECKS_WORK)/link_reset_reach_bad/ingress_async.v sta -no_splash -exit scripts/link_reset_reach.tcl
