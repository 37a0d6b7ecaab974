SIGNOFF_CONFIG = signoff/issoire_iocb.toml

.PHONY: all lint bench ci early model signoff views clean

all: final

include flow/flow.mk
-include model/model.mk
include scripts/checks.mk

# FUNCTION
lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM \
	  --top-module issoire_iocb -f rtl/files.f tb/kit_cells.sv

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/bench

# CONTINUOUS INTEGRATION
ci:
	sh .ci/checks

# SIGN-OFF
early: place
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_RESULTS)/3_place.odb

signoff: final
	signoff run $(SIGNOFF_CONFIG)
