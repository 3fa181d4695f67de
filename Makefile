# ======================================================================
# Makefile  RSE build, test and sign-off targets
# ======================================================================

SHELL       := /bin/bash
SIGNOFF     ?= signoff
CONFIG      := signoff/rse.toml
BUILD       := build

.PHONY: all bench mutants coverage check ci signoff final-signoff v11-release final-checks clean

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
-include mk/reset.mk
-include mk/layout.mk
-include mk/fourstate.mk
-include mk/eco.mk
-include mk/v11.mk
-include mk/views.mk
-include mk/formal.mk
-include mk/units.mk

# ----------------------------------------------------------------------
# Continuous integration and sign-off
# ----------------------------------------------------------------------

ci:
	bash .ci/checks

# Every stage from synthesis to GDS, the ECO stage on the routed database,
# then every check of the final layout
signoff: finish
	$(MAKE) --no-print-directory eco
	$(MAKE) --no-print-directory final-signoff

# The sign-off run on the ECO stage's output, which renews the design's rows
# of runs/signoff.csv, the project's own checks and the hand-off views. The
# checks that read no extraction run beside the sign-off run (the strict
# antenna check in a job of its own, since its deck takes over half an hour),
# and the three that time its corner SPEFs run side by side after it. A
# miss in any of them fails the target.
final-signoff:
	status=0; \
	{ $(MAKE) --no-print-directory views views-check-bad > $(BUILD)/views.log 2>&1; } & views=$$!; \
	{ $(MAKE) --no-print-directory final-checks FINAL_CHECKS="$(FINAL_CHECKS_LAYOUT)" FINAL_SUMMARY=layout \
	    > $(BUILD)/final_checks_layout.log 2>&1; } & layout=$$!; \
	{ $(MAKE) --no-print-directory final-checks FINAL_CHECKS="$(FINAL_CHECKS_ANTENNA)" FINAL_SUMMARY=antenna \
	    > $(BUILD)/final_checks_antenna.log 2>&1; } & antenna=$$!; \
	$(SIGNOFF) run $(CONFIG) --record --out $(BUILD)/signoff/full || status=1; \
	timing=; for check in $(FINAL_CHECKS_TIMING_GROUPS); do \
	    { $(MAKE) --no-print-directory final-checks FINAL_CHECKS="$$check $$check-bad" FINAL_SUMMARY=$$check \
	        > $(BUILD)/final_checks_$$check.log 2>&1; } & timing="$$timing $$!"; \
	done; \
	for job in $$timing; do wait $$job || status=1; done; \
	for check in $(FINAL_CHECKS_TIMING_GROUPS); do cat $(BUILD)/final_checks_$$check.log; done; \
	wait $$layout || status=1; \
	cat $(BUILD)/final_checks_layout.log; \
	wait $$antenna || status=1; \
	cat $(BUILD)/final_checks_antenna.log; \
	wait $$views || status=1; \
	tail -n 20 $(BUILD)/views.log; \
	exit $$status

# Release 1.1, the counter saturation ECO on the final layout: the patched
# copy, its synthesis and layout, its own sign-off run, which renews its
# rows of runs/signoff.csv, the own checks whose inputs the ECO changes,
# its views and the port comparison
v11-release:
	$(MAKE) --no-print-directory v11-build
	status=0; \
	{ $(MAKE) --no-print-directory v11-views > $(BUILD)/v11_views.log 2>&1; } & v11_views=$$!; \
	$(MAKE) --no-print-directory v11-signoff || status=1; \
	$(MAKE) --no-print-directory v11-paths || status=1; \
	$(MAKE) --no-print-directory v11-checks || status=1; \
	wait $$v11_views || status=1; \
	tail -n 20 $(BUILD)/v11_views.log; \
	$(MAKE) --no-print-directory v11-ports v11-ports-bad || status=1; \
	exit $$status

# ----------------------------------------------------------------------
# Own checks on the final database
# ----------------------------------------------------------------------

# Each corner is timed on sign-off's own extraction for it
FINAL_ODB        ?= $(FINAL_RESULTS)/6_final.odb
FINAL_GDS        ?= $(FINAL_RESULTS)/6_final.gds
FINAL_PARASITICS ?= $(CURDIR)/$(BUILD)/signoff/full/parasitics

FINAL_CHECKS_LAYOUT = floorplan-check floorplan-check-bad \
                      scan-shift scan-shift-bad \
                      lanes-long lanes-long-fail \
                      fourstate fourstate-bad \
                      utilization utilization-bad \
                      topmetal2-check topmetal2-check-bad
FINAL_CHECKS_ANTENNA = antenna-strict antenna-strict-bad
FINAL_CHECKS_TIMING_GROUPS = clock-report gray-skew reset-crossing
FINAL_CHECKS_TIMING = $(foreach check,$(FINAL_CHECKS_TIMING_GROUPS),$(check) $(check)-bad)
FINAL_CHECKS        = $(FINAL_CHECKS_LAYOUT) $(FINAL_CHECKS_ANTENNA) $(FINAL_CHECKS_TIMING)
FINAL_SUMMARY      ?= summary

# Every check runs, each into its own log, and any miss fails the target
final-checks:
	mkdir -p $(BUILD)/final_checks; rm -f $(BUILD)/final_checks/$(FINAL_SUMMARY).txt; status=0; \
	for check in $(FINAL_CHECKS); do \
	    if $(MAKE) --no-print-directory $$check CLOCK_ODB=$(FINAL_ODB) CLOCK_PARASITICS=$(FINAL_PARASITICS) \
	        GRAY_ODB=$(FINAL_ODB) GRAY_PARASITICS=$(FINAL_PARASITICS) SCAN_ODB=$(FINAL_ODB) \
	        RESET_ODB=$(FINAL_ODB) RESET_PARASITICS=$(FINAL_PARASITICS) \
	        LAYOUT_GDS=$(FINAL_GDS) > $(BUILD)/final_checks/$$check.log 2>&1; \
	    then result=PASS; else result=FAIL; status=1; fi; \
	    echo "$$result  $$check" | tee -a $(BUILD)/final_checks/$(FINAL_SUMMARY).txt; \
	done; exit $$status

clean:
	rm -rf $(BUILD)/rse $(BUILD)/signoff
