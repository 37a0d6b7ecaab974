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
include scripts/views.mk

# SIGN-OFF
early: place
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_RESULTS)/3_place.odb

# The own checks run even when the command fails, and either failure fails.
signoff: final
	status=0; signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_ARGS) || status=1; \
	  $(MAKE) -k own-checks || status=1; exit $$status
