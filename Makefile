# ============================================================================
# Makefile
# Build, test and sign-off targets of the L1.5 cache
# ============================================================================

THREADS ?= 4
export THREADS

.DEFAULT_GOAL := help

include flow/flow.mk
include tools/sim.mk
include tools/equiv.mk
include checks/checks.mk
include model/murphi/model.mk

SIGNOFF := signoff
LEVELS  := l15_bank l15

# --record renews runs/signoff.csv after a change that moves the figures.
SIGNOFF_FLAGS ?=

.PHONY: help test function early signoff signoff-l15_bank signoff-l15 pictures hold-census

help:
	@echo "make test        checks of every landing (about 20 minutes)"
	@echo "make bench       testbench runs in the simulator"
	@echo "make model       protocol models (outside CI)"
	@echo "make bank        bank partition through placement"
	@echo "make top-placed  both levels through placement"
	@echo "make signoff     both levels to GDS, then the sign-off and own checks"
	@echo "make handoff     GDS, LEF, Liberty, netlist, SPEF and SDC of both levels"
	@echo "make hold-census hold buffers of both routed levels by class and stage"

# ----------------------------------------------------------------------------
# Checks of every landing
# ----------------------------------------------------------------------------

# The sign-off's function checks at both levels (bench, coverage, mutants),
# the bank flow through global placement with its layout check, the
# equivalence of that netlist, the early constraint checks of both levels,
# and the project's own checks on their broken cases.
test: function ci equivalence early own-checks-bad

# Both levels run side by side, each on its own cores and folder.
FUNCTION_CHECKS := lock,design,bench,coverage,mutants

function:
	@mkdir -p build/signoff
	$(SIGNOFF) run signoff/l15_bank.toml --only $(FUNCTION_CHECKS) -j $(THREADS) \
	    --out build/signoff/ci_l15_bank > build/signoff/ci_l15_bank.log 2>&1 & bank=$$!; \
	$(SIGNOFF) run signoff/l15.toml --only $(FUNCTION_CHECKS) -j $(THREADS) --out build/signoff/ci_l15; top=$$?; \
	wait $$bank; bank=$$?; \
	cat build/signoff/ci_l15_bank.log; \
	test $$top -eq 0 -a $$bank -eq 0

early: l15_bank-place_global l15-synth
	$(SIGNOFF) run signoff/l15_bank.toml --early build/l15_bank/3_3_place_global.def -j $(THREADS) --out build/signoff/early_l15_bank
	$(SIGNOFF) run signoff/l15.toml --early build/l15/1_synth.v -j $(THREADS) --out build/signoff/early_l15

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# Each level is rebuilt from its sources to GDS first; the top's check of
# levels reads the bank's run.
signoff-l15_bank: bank-routed
	$(SIGNOFF) run signoff/l15_bank.toml -j $(THREADS) $(SIGNOFF_FLAGS)

# The top's power sources are the bumps that the routed layout gives; the
# configuration includes a committed copy, which must be the same.
signoff-l15: signoff-l15_bank top-routed
	@cmp -s build/l15/reports/bumps.toml signoff/l15.bumps.toml || \
	    { echo "signoff/l15.bumps.toml differs from build/l15/reports/bumps.toml: commit the new one"; exit 1; }
	$(SIGNOFF) run signoff/l15.toml -j $(THREADS) $(SIGNOFF_FLAGS)

signoff: signoff-l15 own-checks

# ----------------------------------------------------------------------------
# Pictures of the routed levels for the documents
# ----------------------------------------------------------------------------

pictures:
	LEVEL=l15 STAGE=6_final RESOLUTION=0.4 IMAGE=doc/images/l15_routed.png $(VIEWER) flow/scripts/image.tcl
	LEVEL=l15_bank STAGE=6_final RESOLUTION=0.2 IMAGE=doc/images/l15_bank_routed.png $(VIEWER) flow/scripts/image.tcl
	LEVEL=l15 STAGE=6_final RESOLUTION=0.2 AREA="300 85 475.2 172" IMAGE=doc/images/l15_east_end.png \
	    $(VIEWER) flow/scripts/image.tcl
	$(or $(PYTHON),python3) -B flow/scripts/congestion_map.py --def build/l15/5_1_global_route.def \
	    --guide build/l15/5_1_global_route.guide --lef $(PLATFORM_DIR)/lef/fakeram7_64x256.lef \
	    --lef build/l15_bank/views/l15_bank.lef --window 10.368 88.02 475.2 169.02 --scale 2 \
	    --out doc/images/l15_spine_congestion.png

# ----------------------------------------------------------------------------
# Hold buffers of the routed levels
# ----------------------------------------------------------------------------

# By class, by the stage that inserted them and with their slack before
# repair, into build/checks/hold_census.
HOLD_CENSUS := build/checks/hold_census

hold-census: l15_bank-final l15-final
	@mkdir -p $(HOLD_CENSUS)
	@for level in l15_bank l15; do \
	    echo "[$$level] hold census"; \
	    LEVEL=$$level THREADS=$(THREADS) CENSUS_BUILD=build CENSUS_OUTPUT=$(HOLD_CENSUS)/$$level.records \
	        $(PLACE_ROUTE) checks/hold_census.tcl > $(HOLD_CENSUS)/$$level.log 2>&1 || \
	        { tail -5 $(HOLD_CENSUS)/$$level.log; exit 1; }; \
	done
	python3 -B checks/hold_census.py $(HOLD_CENSUS)/l15.records $(HOLD_CENSUS)/l15_bank.records \
	    --json $(HOLD_CENSUS)/hold_census.json --table $(HOLD_CENSUS)/hold_census.txt
