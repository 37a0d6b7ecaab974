SIGNOFF_CONFIG = signoff/issoire_iocb.toml

.PHONY: all lint bench ci early model signoff signoff-1.3 views clean

all: final

include flow/flow.mk
include eco/eco.mk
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

# Release 1.4 is release 1.3's layout, rebuilt and patched (eco/eco.mk). The
# own checks run on the patched design even when the command fails, and either
# failure fails.
ECO_SIGNOFF_CONFIG = signoff/issoire_iocb_eco_1_4.toml
ECO_CHECKS = FLOW_VARIANT=$(ECO_VARIANT) SIGNOFF_OUT=build/signoff/issoire_iocb_eco_1_4 \
  START_DB=$(BASE_RESULTS)/2_floorplan.odb FOUR_STATE_SOURCES="$(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(wildcard rtl/*.sv))"

signoff: eco-final
	status=0; signoff run $(ECO_SIGNOFF_CONFIG) $(SIGNOFF_ARGS) || status=1; \
	  $(MAKE) -k own-checks base-identity $(ECO_CHECKS) || status=1; exit $$status

# Release 1.3 alone
signoff-1.3: final
	status=0; signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_ARGS) || status=1; \
	  $(MAKE) -k own-checks || status=1; exit $$status
