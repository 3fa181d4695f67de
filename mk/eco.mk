# ======================================================================
# eco.mk  timing ECO on the routed base database
# ======================================================================

ECO_MK      := $(abspath $(lastword $(MAKEFILE_LIST)))
ECO_ROOT    := $(abspath $(dir $(ECO_MK))/..)
ECO_BUILD   ?= $(or $(FLOW_BUILD),$(ECO_ROOT)/build/rse)
ECO_VARIANT ?= eco
ECO_THREADS ?= 8
ECO_HALF_THREADS = $(shell expr \( $(ECO_THREADS) + 1 \) / 2)

ECO_BASE    = $(ECO_BUILD)/results/ihp-sg13g2/rse/base
ECO_RESULTS = $(ECO_BUILD)/results/ihp-sg13g2/rse/$(ECO_VARIANT)
ECO_REPORTS = $(ECO_BUILD)/reports/ihp-sg13g2/rse/$(ECO_VARIANT)
ECO_WORK    = $(ECO_BUILD)/objects/ihp-sg13g2/rse/$(ECO_VARIANT)/eco
ECO_LOGS    = $(ECO_BUILD)/logs/ihp-sg13g2/rse/$(ECO_VARIANT)

# ----------------------------------------------------------------------
# Margins
# ----------------------------------------------------------------------

# The ECO reads the same extraction as sign-off, so the margins cover
# only the nets that are estimated during repair and routed afterwards.
ECO_SETUP_MARGIN   ?= 0.05
ECO_HOLD_MARGIN    ?= 0.03
ECO_ANTENNA_ROUNDS ?= 3

# ----------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------

# Sign-off's slow and fast parasitics are its typical extraction with
# the capacitance unit scaled, resistance unchanged. The flow's own
# 6_final.spef is that typical extraction, from the same rules file.
ECO_SLOW_CAP = 1.12
ECO_FAST_CAP = 0.88

# Typical SPEF in, slow and fast copies out: typical, output prefix
define eco_corner_spefs
head -n 20 $(1) | grep -q '^\*C_UNIT 1 PF$$' || { echo "eco: no '*C_UNIT 1 PF' line in $(1)"; exit 1; }
sed '1,20s/^\*C_UNIT 1 PF$$/*C_UNIT $(ECO_SLOW_CAP) PF/' $(1) > $(2)_slow.spef
sed '1,20s/^\*C_UNIT 1 PF$$/*C_UNIT $(ECO_FAST_CAP) PF/' $(1) > $(2)_fast.spef
endef

# ----------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------

ECO_PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2
ECO_SRAM_LIB = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
ECO_MACROS   = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist
ECO_TYP_LIBS = $(ECO_PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
               $(foreach macro,$(ECO_MACROS),$(ECO_SRAM_LIB)/$(macro)_typ_1p20V_25C.lib)

ECO_ORFS = $(ORFS) FLOW_VARIANT=$(ECO_VARIANT)

# Figures of one mode at every corner: label, mode, database, SPEF prefix,
# typical SPEF. Two such sessions run side by side on half the threads.
define eco_timing
ECO_TIMING_ODB=$(3) ECO_TIMING_MODE=$(2) ECO_TIMING_LABEL=$(1) \
ECO_TIMING_SDC=$(ECO_ROOT)/constraints/rse_$(2).sdc ECO_TIMING_DIR=$(ECO_WORK)/$(1)_$(2) \
ECO_TIMING_OUT=$(ECO_WORK)/$(1)_$(2).txt \
ECO_SPEF_SLOW=$(4)_slow.spef ECO_SPEF_TYP=$(5) ECO_SPEF_FAST=$(4)_fast.spef \
$(ECO_ORFS) NUM_CORES=$(ECO_HALF_THREADS) CORNERS="slow typ fast" TYP_LIB_FILES="$(ECO_TYP_LIBS)" \
    run RUN_SCRIPT=$(ECO_ROOT)/flow/eco_timing.tcl RUN_LOG_NAME_STEM=eco_timing_$(1)_$(2) > /dev/null
endef

# Both modes at once; either failing fails the step: label, database, prefix, typical
define eco_modes
mkdir -p $(ECO_WORK)/$(1)_func $(ECO_WORK)/$(1)_shift; \
{ $(call eco_timing,$(1),func,$(2),$(3),$(4)); } & func=$$!; \
{ $(call eco_timing,$(1),shift,$(2),$(3),$(4)); } & shift=$$!; \
wait $$func; func_status=$$?; wait $$shift; shift_status=$$?; \
test $$func_status -eq 0 -a $$shift_status -eq 0 || { echo "eco: $(1) timing failed, see $(ECO_LOGS)/eco_timing_$(1)_*.log"; exit 1; }
endef

ECO_FINAL = 6_final.odb 6_final.def 6_final.v 6_final.sdc 6_final.spef 6_final.gds

.PHONY: eco eco-check-bad

# ----------------------------------------------------------------------
# ECO round
# ----------------------------------------------------------------------

eco:
	rm -rf $(ECO_RESULTS) $(ECO_REPORTS) $(ECO_WORK) $(ECO_LOGS)
	mkdir -p $(ECO_RESULTS) $(ECO_REPORTS) $(ECO_WORK) $(ECO_LOGS)
	@start=$$(date +%s); echo $$start > $(ECO_WORK)/start
	test $(ECO_BASE)/6_final.spef -nt $(ECO_BASE)/6_final.odb || { echo "eco: $(ECO_BASE)/6_final.spef is older than its database"; exit 1; }
	$(call eco_corner_spefs,$(ECO_BASE)/6_final.spef,$(ECO_WORK)/before)
	$(call eco_modes,before,$(ECO_BASE)/6_final.odb,$(ECO_WORK)/before,$(ECO_BASE)/6_final.spef)
	ECO_BASE_ODB=$(ECO_BASE)/6_final.odb ECO_CHANGES=$(ECO_WORK)/changes.txt \
	ECO_SPEF_SLOW=$(ECO_WORK)/before_slow.spef ECO_SPEF_FAST=$(ECO_WORK)/before_fast.spef \
	ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_ANTENNA_ROUNDS=$(ECO_ANTENNA_ROUNDS) \
	    $(ECO_ORFS) NUM_CORES=$(ECO_THREADS) run RUN_SCRIPT=$(ECO_ROOT)/flow/eco.tcl RUN_LOG_NAME_STEM=eco > /dev/null \
	    || { tail -n 30 $(ECO_LOGS)/eco.log; exit 1; }
	if grep -q '^status  *copy' $(ECO_WORK)/changes.txt; then \
	    for file in $(ECO_FINAL); do cp $(ECO_BASE)/$$file $(ECO_RESULTS)/$$file || exit 1; done; \
	else \
	    cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc && \
	    $(ECO_ORFS) NUM_CORES=$(ECO_THREADS) SKIP_REPORT_METRICS=1 do-6_report > /dev/null && \
	    $(ECO_ORFS) do-gds > /dev/null || { echo "eco: final report or GDS failed, see $(ECO_LOGS)"; exit 1; }; \
	fi
	$(call eco_corner_spefs,$(ECO_RESULTS)/6_final.spef,$(ECO_WORK)/after)
	$(call eco_modes,after,$(ECO_RESULTS)/6_final.odb,$(ECO_WORK)/after,$(ECO_RESULTS)/6_final.spef)
	rm -f $(ECO_WORK)/*_slow.spef $(ECO_WORK)/*_fast.spef
	{ echo "ECO of $(ECO_BASE)/6_final.odb into $(ECO_RESULTS)"; echo; \
	  cat $(ECO_WORK)/changes.txt; echo; \
	  echo "Slack in ns by the flow's STA, sign-off modes, each corner read from its SPEF:"; \
	  echo "  before: $(ECO_BASE)/6_final.spef, capacitance x$(ECO_SLOW_CAP) slow, x1 typ, x$(ECO_FAST_CAP) fast"; \
	  echo "  after:  $(ECO_RESULTS)/6_final.spef, scaled alike"; echo; \
	  printf "%-7s %-6s %-5s %9s %10s %6s %9s %10s %6s %6s %8s %6s %6s\n" \
	      stage mode corner setup tns fail hold tns fail slew worst cap fanout; \
	  cat $(ECO_WORK)/before_func.txt $(ECO_WORK)/before_shift.txt $(ECO_WORK)/after_func.txt $(ECO_WORK)/after_shift.txt; \
	  echo; echo "run time $$(( ($$(date +%s) - $$(cat $(ECO_WORK)/start)) / 60 )) min"; \
	} > $(ECO_REPORTS)/eco_report.txt
	cat $(ECO_REPORTS)/eco_report.txt

# ----------------------------------------------------------------------
# Router gate on a bad input
# ----------------------------------------------------------------------

# The bad report holds three markers, and a missing report must stop the
# count as well.
eco-check-bad:
	echo 'source $(ECO_ROOT)/flow/eco_util.tcl; \
	    set count [route_markers $(ECO_ROOT)/tests/cases/eco_bad/route_drc.rpt]; \
	    puts "markers $$count"; \
	    if {$$count != 3} { exit 1 }; \
	    if {![catch {route_markers $(ECO_ROOT)/tests/cases/eco_bad/missing.rpt} message]} { exit 1 }; \
	    puts $$message' | tclsh
