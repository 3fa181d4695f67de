# ======================================================================
# Makefile  RSE build, test and sign-off targets
# ======================================================================

SHELL       := /bin/bash
SIGNOFF     ?= signoff
CONFIG      := signoff/rse.toml
BUILD       := build

.PHONY: all bench mutants coverage check ci signoff clean

all: bench

# ----------------------------------------------------------------------
# Function
# ----------------------------------------------------------------------

bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench --out $(BUILD)/signoff/bench

mutants:
	$(SIGNOFF) run $(CONFIG) --only mutants --out $(BUILD)/signoff/mutants

coverage:
	$(SIGNOFF) run $(CONFIG) --only coverage --out $(BUILD)/signoff/coverage

# ----------------------------------------------------------------------
# Models and flow
# ----------------------------------------------------------------------

-include model/model.mk
-include mk/flow.mk
-include mk/bench.mk
-include mk/scan.mk
-include mk/clock.mk
-include mk/gray.mk
-include mk/layout.mk
-include mk/fourstate.mk

# ----------------------------------------------------------------------
# Continuous integration and sign-off
# ----------------------------------------------------------------------

ci:
	bash .ci/checks

# Every stage from synthesis to GDS, then the whole sign-off run
signoff: finish
	$(SIGNOFF) run $(CONFIG) --out $(BUILD)/signoff/full

clean:
	rm -rf $(BUILD)/rse $(BUILD)/signoff
