# ======================================================================
# clock.mk  clock tree measurement targets
# ======================================================================

CLOCK_MK      := $(abspath $(lastword $(MAKEFILE_LIST)))
CLOCK_ROOT    := $(abspath $(dir $(CLOCK_MK))/..)
CLOCK_BUILD   ?= $(or $(FLOW_BUILD),$(CLOCK_ROOT)/build/rse)
CLOCK_ODB     ?= $(CLOCK_BUILD)/results/ihp-sg13g2/rse/base/4_cts.odb
CLOCK_MODES   ?= func shift
CLOCK_CORNERS ?= slow typ fast

# Sign-off's extraction, one SPEF a corner, read for a routed database.
# CLOCK_SPEF names one file in their place, with %CORNER% standing for
# slow, typ or fast, and the report says so. A database with no routing
# is timed on placement estimates.
CLOCK_PARASITICS ?= $(CLOCK_ROOT)/build/signoff/full/parasitics
CLOCK_SPEF       ?=
CLOCK_PVT_slow    = slow_1p08V_125C
CLOCK_PVT_typ     = typ_1p20V_25C
CLOCK_PVT_fast    = fast_1p32V_m40C

CLOCK_PLATFORM  = $(FLOW_HOME)/platforms/ihp-sg13g2
CLOCK_SRAM_LIB  = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
CLOCK_MACROS    = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist
CLOCK_LIBS_slow = $(CLOCK_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                  $(foreach macro,$(CLOCK_MACROS),$(CLOCK_SRAM_LIB)/$(macro)_slow_1p08V_125C.lib)
CLOCK_LIBS_typ  = $(CLOCK_PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                  $(foreach macro,$(CLOCK_MACROS),$(CLOCK_SRAM_LIB)/$(macro)_typ_1p20V_25C.lib)
CLOCK_LIBS_fast = $(CLOCK_PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                  $(foreach macro,$(CLOCK_MACROS),$(CLOCK_SRAM_LIB)/$(macro)_fast_1p32V_m55C.lib)

.PHONY: clock-report clock-report-bad clock-estimate

clock_spef = $(if $(CLOCK_SPEF),$(subst %CORNER%,$(1),$(CLOCK_SPEF)),$(CLOCK_PARASITICS)/$(CLOCK_PVT_$(1)).spef)

# One session for each mode and corner: mode, corner, limits file
define clock_session
CLOCK_ODB=$(CLOCK_ODB) CLOCK_MODE=$(1) CLOCK_CORNER=$(2) CLOCK_LIMITS=$(3) \
CLOCK_SDC=$(CLOCK_ROOT)/constraints/rse_$(1).sdc CLOCK_LIBS="$(CLOCK_LIBS_$(2))" \
CLOCK_SPEF=$(call clock_spef,$(2)) CLOCK_SPEF_GIVEN=$(if $(CLOCK_SPEF),1) CLOCK_RC=$(CLOCK_PLATFORM)/setRC.tcl \
openroad -no_init -threads 2 -exit $(CLOCK_ROOT)/scripts/clock_report.tcl
endef

# ----------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------

# Every mode and corner runs, and the target fails if any of them missed.
clock-report:
	test -f $(CLOCK_ODB)
	set -o pipefail; status=0; rm -f $(CLOCK_BUILD)/clock_report.txt; \
	$(foreach mode,$(CLOCK_MODES),$(foreach corner,$(CLOCK_CORNERS), \
	    $(call clock_session,$(mode),$(corner),) 2>&1 | tee -a $(CLOCK_BUILD)/clock_report.txt || status=1;)) \
	grep -E "^(Parasitics|MISS|PASS)  " $(CLOCK_BUILD)/clock_report.txt; \
	exit $$status

# ----------------------------------------------------------------------
# Bad input
# ----------------------------------------------------------------------

# A core_clk skew limit of 0.05 ns must fail the report on that row.
clock-report-bad:
	test -f $(CLOCK_ODB)
	$(call clock_session,func,slow,$(CLOCK_ROOT)/tests/cases/clock_bad/limits.tcl) \
	    > $(CLOCK_BUILD)/clock_bad.log 2>&1; test $$? -eq 1
	grep -qE "^func +slow +core_clk .* 0.05 / 2.7 +MISS$$" $(CLOCK_BUILD)/clock_bad.log
	grep -q "^MISS  " $(CLOCK_BUILD)/clock_bad.log

# ----------------------------------------------------------------------
# Estimate against extraction
# ----------------------------------------------------------------------

# Tap and SRAM clock arrivals at the slow corner on sign-off's extraction
# and on the estimate that the tree step balances on. The session has a
# single unnamed corner, so the flow's layer file is given no corners to
# scale and keeps the fitted typical layer values.
CLOCK_ESTIMATE_ENV = CORNERS="" \
    RSE_SLOW_CAP=$(shell sed -n 's/^export RSE_SLOW_CAP *= *//p' $(CLOCK_ROOT)/flow/config.mk) \
    RSE_FAST_CAP=$(shell sed -n 's/^export RSE_FAST_CAP *= *//p' $(CLOCK_ROOT)/flow/config.mk)

clock-estimate:
	test -f $(CLOCK_ODB)
	set -o pipefail; $(CLOCK_ESTIMATE_ENV) CLOCK_ODB=$(CLOCK_ODB) CLOCK_LIBS="$(CLOCK_LIBS_slow)" \
	CLOCK_SDC=$(CLOCK_ROOT)/constraints/rse_func.sdc CLOCK_SPEF=$(call clock_spef,slow) \
	CLOCK_RC=$(CLOCK_PLATFORM)/setRC.tcl CLOCK_LAYER_RC=$(CLOCK_ROOT)/flow/layer_rc.tcl \
	openroad -no_init -threads 2 -exit $(CLOCK_ROOT)/scripts/clock_estimate.tcl 2>&1 \
	    | grep -v "^\[" | tee $(CLOCK_BUILD)/clock_estimate.txt
