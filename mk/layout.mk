# ======================================================================
# layout.mk  TopMetal2 and utilization checks
# ======================================================================

LAYOUT_MK      := $(abspath $(lastword $(MAKEFILE_LIST)))
LAYOUT_ROOT    := $(abspath $(dir $(LAYOUT_MK))/..)
LAYOUT_BUILD   ?= $(or $(FLOW_BUILD),$(LAYOUT_ROOT)/build/rse)
LAYOUT_RESULTS ?= $(or $(FLOW_RESULTS),$(LAYOUT_BUILD)/results/ihp-sg13g2/rse/base)
LAYOUT_GDS     ?= $(LAYOUT_RESULTS)/6_final.gds
LAYOUT_ODB     ?= $(LAYOUT_RESULTS)/3_place.odb
LAYOUT_PYTHON  ?= $(or $(FLOW_PYTHON),$(PYTHON_EXE),python3)
LAYOUT_LIBERTY  = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib

LAYOUT_UTILIZATION = openroad -no_init -threads 2 -exit -python $(LAYOUT_ROOT)/scripts/utilization.py \
                     --liberty $(LAYOUT_LIBERTY)

.PHONY: topmetal2-check topmetal2-check-bad utilization utilization-bad

# ----------------------------------------------------------------------
# TopMetal2
# ----------------------------------------------------------------------

topmetal2-check:
	mkdir -p $(LAYOUT_BUILD)
	set -o pipefail; $(LAYOUT_PYTHON) $(LAYOUT_ROOT)/scripts/check_topmetal2.py --gds $(LAYOUT_GDS) --top rse \
	    | tee $(LAYOUT_BUILD)/topmetal2.txt

# Two wide straps 4 um apart must fail on the shapes and on TM2.bR.
topmetal2-check-bad:
	mkdir -p $(LAYOUT_BUILD)/topmetal2_bad
	$(LAYOUT_PYTHON) $(LAYOUT_ROOT)/tests/cases/topmetal2_bad/make_gds.py $(LAYOUT_BUILD)/topmetal2_bad/rse_bad.gds
	$(LAYOUT_PYTHON) $(LAYOUT_ROOT)/scripts/check_topmetal2.py --gds $(LAYOUT_BUILD)/topmetal2_bad/rse_bad.gds \
	    --top rse > $(LAYOUT_BUILD)/topmetal2_bad.log 2>&1; test $$? -eq 1
	grep -q "^MISS  3 shapes on TopMetal2, none allowed$$" $(LAYOUT_BUILD)/topmetal2_bad.log
	grep -q "^MISS  TM2.bR 2 edge pairs under 5.0 um, closest 4.00 um$$" $(LAYOUT_BUILD)/topmetal2_bad.log

# ----------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------

utilization:
	mkdir -p $(LAYOUT_BUILD)
	set -o pipefail; $(LAYOUT_UTILIZATION) --odb $(LAYOUT_ODB) 2>&1 | tee $(LAYOUT_BUILD)/utilization.txt

# A small core filled to 75% must fail on the row bar.
utilization-bad:
	mkdir -p $(LAYOUT_BUILD)
	$(LAYOUT_UTILIZATION) --def $(LAYOUT_ROOT)/tests/cases/utilization_bad/rse_bad.def \
	    > $(LAYOUT_BUILD)/utilization_bad.log 2>&1; test $$? -eq 1
	grep -q "^MISS  standard cells / placeable rows 75.2%, over 60%$$" $(LAYOUT_BUILD)/utilization_bad.log
