SIGNOFF_CONFIG = signoff/issoire_iocb.toml

.PHONY: all lint bench ci early model signoff views clean

all: final

include flow/flow.mk
-include model/model.mk
include scripts/checks.mk
include scripts/clock_tree.mk

# FUNCTION
lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM \
	  --top-module issoire_iocb -f rtl/files.f tb/kit_cells.sv

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/bench

# CONTINUOUS INTEGRATION
ci:
	sh .ci/checks

# HAND-OFF VIEWS
VIEWS = build/views

views: final
	mkdir -p $(VIEWS)
	for corner in slow typ fast; do \
	  VIEW_RESULTS=$(FLOW_RESULTS) VIEW_OUT=$(VIEWS) VIEW_CORNER=$$corner \
	    openroad -exit -no_splash -threads 8 flow/views.tcl || exit 1; \
	done
	cp $(FLOW_RESULTS)/6_final.gds $(VIEWS)/issoire_iocb.gds
	cp constraints/issoire_iocb_func.sdc constraints/issoire_iocb_shift.sdc $(VIEWS)/

# SIGN-OFF
early: place
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_RESULTS)/3_place.odb

# The own checks run even when the command fails, and either failure fails.
signoff: final
	status=0; signoff run $(SIGNOFF_CONFIG) || status=1; \
	  $(MAKE) -k own-checks || status=1; exit $$status
