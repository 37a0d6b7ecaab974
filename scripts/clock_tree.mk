FLOW_RESULTS ?= build/flow/results/ihp-sg13g2/issoire_iocb/base
SIGNOFF_OUT ?= build/signoff/issoire_iocb
CLOCK_TREE_WORK ?= build/checks/clock_tree
CTS_DB ?= $(FLOW_RESULTS)/4_cts.odb
FINAL_DB ?= $(FLOW_RESULTS)/6_final.odb
CLOCK_TREE = openroad -exit -no_splash -threads 4 scripts/clock_tree_report.tcl

.PHONY: clock-tree clock-tree-cts

# CLOCK TREE REPORTS
# Routed trees on the parasitics that sign-off extracted, one corner a session
clock-tree:
	mkdir -p $(CLOCK_TREE_WORK)
	for corner in slow typ fast; do \
	  spef=$$(ls $(SIGNOFF_OUT)/parasitics/$${corner}_*.spef) || exit 1; \
	  CLOCK_TREE_DB=$(FINAL_DB) CLOCK_TREE_CORNER=$$corner CLOCK_TREE_SPEF=$$spef \
	  CLOCK_TREE_REPORT=$(CLOCK_TREE_WORK)/final_$$corner.rst CLOCK_TREE_PINS=$(CLOCK_TREE_WORK)/final_$$corner.csv \
	    $(CLOCK_TREE) || exit 1; \
	done

# Built trees with placement-estimated wires, before routing
clock-tree-cts:
	mkdir -p $(CLOCK_TREE_WORK)
	CLOCK_TREE_DB=$(CTS_DB) CLOCK_TREE_CORNER=typ \
	CLOCK_TREE_REPORT=$(CLOCK_TREE_WORK)/cts_typ.rst CLOCK_TREE_PINS=$(CLOCK_TREE_WORK)/cts_typ.csv \
	  $(CLOCK_TREE)
