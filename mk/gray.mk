# ======================================================================
# gray.mk  Gray pointer skew targets
# ======================================================================

GRAY_MK      := $(abspath $(lastword $(MAKEFILE_LIST)))
GRAY_ROOT    := $(abspath $(dir $(GRAY_MK))/..)
GRAY_BUILD   ?= $(or $(FLOW_BUILD),$(GRAY_ROOT)/build/rse)
GRAY_RESULTS ?= $(or $(FLOW_RESULTS),$(GRAY_BUILD)/results/ihp-sg13g2/rse/base)
GRAY_ODB     ?= $(GRAY_RESULTS)/6_final.odb
GRAY_CORNERS ?= slow typ fast

# Sign-off's extraction, one SPEF a corner, read for a routed database.
# GRAY_SPEF names one file in their place, with %CORNER% standing for
# slow, typ or fast, and the report says so. A database with no routing
# is timed on global routing or placement estimates.
GRAY_PARASITICS ?= $(GRAY_ROOT)/build/signoff/full/parasitics
GRAY_SPEF       ?=
GRAY_PVT_slow    = slow_1p08V_125C
GRAY_PVT_typ     = typ_1p20V_25C
GRAY_PVT_fast    = fast_1p32V_m40C

GRAY_PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2
GRAY_SRAM_LIB = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
GRAY_MACROS   = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist
GRAY_LIBS_slow = $(GRAY_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                 $(foreach macro,$(GRAY_MACROS),$(GRAY_SRAM_LIB)/$(macro)_slow_1p08V_125C.lib)
GRAY_LIBS_typ  = $(GRAY_PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                 $(foreach macro,$(GRAY_MACROS),$(GRAY_SRAM_LIB)/$(macro)_typ_1p20V_25C.lib)
GRAY_LIBS_fast = $(GRAY_PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                 $(foreach macro,$(GRAY_MACROS),$(GRAY_SRAM_LIB)/$(macro)_fast_1p32V_m55C.lib)

.PHONY: gray-skew gray-skew-bad

gray_spef = $(if $(GRAY_SPEF),$(subst %CORNER%,$(1),$(GRAY_SPEF)),$(GRAY_PARASITICS)/$(GRAY_PVT_$(1)).spef)

# One session for each corner: database, corner
define gray_session
GRAY_ODB=$(1) GRAY_CORNER=$(2) GRAY_SPEF=$(call gray_spef,$(2)) GRAY_SPEF_GIVEN=$(if $(GRAY_SPEF),1) GRAY_LIBS="$(GRAY_LIBS_$(2))" \
GRAY_SDC=$(GRAY_ROOT)/constraints/rse_func.sdc GRAY_RC=$(GRAY_PLATFORM)/setRC.tcl \
openroad -no_init -threads 2 -exit $(GRAY_ROOT)/scripts/gray_skew.tcl
endef

# ----------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------

# Every corner runs, and the target fails if any of them missed.
gray-skew:
	test -f $(GRAY_ODB)
	mkdir -p $(GRAY_BUILD)
	set -o pipefail; status=0; rm -f $(GRAY_BUILD)/gray_skew.txt; \
	$(foreach corner,$(GRAY_CORNERS), \
	    $(call gray_session,$(GRAY_ODB),$(corner)) 2>&1 | tee -a $(GRAY_BUILD)/gray_skew.txt || status=1;) \
	grep -E "^(Parasitics|MISS|PASS)  " $(GRAY_BUILD)/gray_skew.txt; \
	exit $$status

# ----------------------------------------------------------------------
# Bad input
# ----------------------------------------------------------------------

# Ten delay cells on bit 2 of lane 1's write pointer must fail that bus.
GRAY_BAD_SOURCE ?= $(GRAY_RESULTS)/3_place.odb
GRAY_BAD_ODB     = $(GRAY_BUILD)/gray_bad/gray_bad.odb

gray-skew-bad:
	test -f $(GRAY_BAD_SOURCE)
	rm -f $(GRAY_BAD_ODB)
	GRAY_BAD_SOURCE=$(GRAY_BAD_SOURCE) GRAY_BAD_ODB=$(GRAY_BAD_ODB) \
	    openroad -no_init -threads 2 -exit $(GRAY_ROOT)/tests/cases/gray_bad/delay_chain.tcl
	test -f $(GRAY_BAD_ODB)
	$(call gray_session,$(GRAY_BAD_ODB),slow) > $(GRAY_BUILD)/gray_bad/gray_bad.log 2>&1; test $$? -eq 1
	grep -qE "^slow +u_lane1\.write_gray +rx_clk1 +core_clk .* MISS$$" $(GRAY_BUILD)/gray_bad/gray_bad.log
	grep -qE "^MISS  1 of 8 .*, 0 not covered," $(GRAY_BUILD)/gray_bad/gray_bad.log
