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

.PHONY: help test function early signoff signoff-l15_bank signoff-l15

help:
	@echo "make test        checks of every landing (about 20 minutes)"
	@echo "make bench       testbench runs in the simulator"
	@echo "make model       protocol models (outside CI)"
	@echo "make bank        bank partition through placement"
	@echo "make top-placed  both levels through placement"
	@echo "make signoff     both levels to GDS, then the sign-off and own checks"

# ----------------------------------------------------------------------------
# Checks of every landing
# ----------------------------------------------------------------------------

# The sign-off's function checks at both levels, the bank flow through
# global placement with its layout check, the equivalence of that netlist,
# and the early constraint checks of both levels.
test: function ci equivalence early

function:
	$(SIGNOFF) run signoff/l15_bank.toml --only lock,design,bench -j $(THREADS) --out build/signoff/ci_l15_bank
	$(SIGNOFF) run signoff/l15.toml --only lock,design,bench -j $(THREADS) --out build/signoff/ci_l15

early: l15_bank-place_global l15-synth
	$(SIGNOFF) run signoff/l15_bank.toml --early build/l15_bank/3_3_place_global.def -j $(THREADS) --out build/signoff/early_l15_bank
	$(SIGNOFF) run signoff/l15.toml --early build/l15/1_synth.v -j $(THREADS) --out build/signoff/early_l15

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

signoff-l15_bank:
	$(SIGNOFF) run signoff/l15_bank.toml -j $(THREADS)

signoff-l15: signoff-l15_bank
	$(SIGNOFF) run signoff/l15.toml -j $(THREADS)

signoff: signoff-l15 own-checks
