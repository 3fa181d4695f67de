# ======================================================================
# eco.mk  timing ECO on the routed base database
# ======================================================================

ECO_MK      := $(abspath $(lastword $(MAKEFILE_LIST)))
ECO_ROOT    := $(abspath $(dir $(ECO_MK))/..)
ECO_BUILD   ?= $(or $(FLOW_BUILD),$(ECO_ROOT)/build/rse)
ECO_VARIANT ?= eco
ECO_THREADS ?= $(shell sed -n 's/^export NUM_CORES *= *//p' $(ECO_ROOT)/flow/config.mk)
ECO_HALF_THREADS = $(shell expr \( $(ECO_THREADS) + 1 \) / 2)

ECO_BASE    = $(ECO_BUILD)/results/ihp-sg13g2/rse/base
ECO_RESULTS = $(ECO_BUILD)/results/ihp-sg13g2/rse/$(ECO_VARIANT)
ECO_REPORTS = $(ECO_BUILD)/reports/ihp-sg13g2/rse/$(ECO_VARIANT)
ECO_WORK    = $(ECO_BUILD)/objects/ihp-sg13g2/rse/$(ECO_VARIANT)/eco
ECO_LOGS    = $(ECO_BUILD)/logs/ihp-sg13g2/rse/$(ECO_VARIANT)

# ----------------------------------------------------------------------
# Margins and rounds
# ----------------------------------------------------------------------

# Repair times every net it changes from an incremental global route of
# that net, so the margins cover the step from global-route estimate to
# extraction on those nets only. In trial eco5 on run full4's database
# the worst setup slack went from +0.086 ns on those routes to +0.045 ns
# extracted, and hold from +0.032 ns to +0.034 ns at the fast corner, so
# 0.10 ns and 0.03 ns hold with room.
ECO_SETUP_MARGIN   ?= 0.10
ECO_HOLD_MARGIN    ?= 0.03

# Changed nets are kept this far (percent) under the slew limit on their
# global routes, as the repair after global routing keeps every net in
# the flow (pre_global_route.tcl). The limit is the constraints' one.
ECO_SLEW_MARGIN    ?= 45
ECO_SLEW_LIMIT     ?= $(shell sed -n 's/^set_max_transition \([0-9.]*\) .*/\1/p' $(ECO_ROOT)/constraints/rse_func.sdc)
ECO_ANTENNA_ROUNDS ?= 3

# Repair passes within a round, each closed by legalization and a global
# route of the changed nets; eco5 needed two of the three. A second round
# starts from the first round's own extraction when the first left a
# figure short of its limit; eco5 closed every figure in one round of
# 64 minutes at 4 threads.
ECO_REPAIR_PASSES ?= 3
ECO_ROUNDS        ?= 2

# Legalization may move a resized cell this far (um) before the resize
# is taken back.
ECO_MAX_DISPLACEMENT ?= 20

# ----------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------

# Sign-off's slow and fast parasitics are its typical extraction with
# the capacitance unit scaled, resistance unchanged (config.mk). The
# flow's own 6_final.spef is that typical extraction, from the same
# rules file.
ECO_SLOW_CAP = $(shell sed -n 's/^export RSE_SLOW_CAP *= *//p' $(ECO_ROOT)/flow/config.mk)
ECO_FAST_CAP = $(shell sed -n 's/^export RSE_FAST_CAP *= *//p' $(ECO_ROOT)/flow/config.mk)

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
# typical SPEF, changed nets. Two such sessions run side by side on half
# the threads.
define eco_timing
ECO_TIMING_ODB=$(3) ECO_TIMING_MODE=$(2) ECO_TIMING_LABEL=$(1) ECO_TIMING_CHANGED=$(6) \
ECO_TIMING_SDC=$(ECO_ROOT)/constraints/rse_$(2).sdc ECO_TIMING_DIR=$(ECO_WORK)/$(1)_$(2) \
ECO_TIMING_OUT=$(ECO_WORK)/$(1)_$(2).txt \
ECO_SPEF_SLOW=$(4)_slow.spef ECO_SPEF_TYP=$(5) ECO_SPEF_FAST=$(4)_fast.spef \
$(ECO_ORFS) NUM_CORES=$(ECO_HALF_THREADS) CORNERS="slow typ fast" TYP_LIB_FILES="$(ECO_TYP_LIBS)" \
    run RUN_SCRIPT=$(ECO_ROOT)/flow/eco_timing.tcl RUN_LOG_NAME_STEM=eco_timing_$(1)_$(2) > /dev/null
endef

# Both modes at once; either failing fails the step: label, database,
# prefix, typical, changed nets
define eco_modes
mkdir -p $(ECO_WORK)/$(1)_func $(ECO_WORK)/$(1)_shift; \
{ $(call eco_timing,$(1),func,$(2),$(3),$(4),$(5)); } & func=$$!; \
{ $(call eco_timing,$(1),shift,$(2),$(3),$(4),$(5)); } & shift=$$!; \
wait $$func; func_status=$$?; wait $$shift; shift_status=$$?; \
test $$func_status -eq 0 -a $$shift_status -eq 0 || { echo "eco: $(1) timing failed, see $(ECO_LOGS)/eco_timing_$(1)_*.log"; exit 1; }
endef

# Figures of a stage that are worse than before, one a line: folder of
# the figure files, stage, output. A slack counts when it fell and now
# misses zero, a count when it rose, both at sign-off's slow and fast
# corners only. An unparsed line counts as well.
define eco_worse
awk 'function slack(name, old, new) { if (new < old && new < 0) print mode, corner, name, old, new } \
     function count(name, old, new) { if (new > old) print mode, corner, name, old, new } \
     NF != 13 { print "unparsed", FILENAME, $$0; next } \
     $$1 == "before" { for (i = 4; i <= 13; i++) base[$$2, $$3, i] = $$i; next } \
     $$3 == "typ" { next } \
     { mode = $$2; corner = $$3; \
       if (!(($$2, $$3, 4) in base)) { print mode, corner, "no figures before"; next } \
       slack("setup", base[mode, corner, 4], $$4); slack("setup_tns", base[mode, corner, 5], $$5); \
       count("setup_endpoints", base[mode, corner, 6], $$6); \
       slack("hold", base[mode, corner, 7], $$7); slack("hold_tns", base[mode, corner, 8], $$8); \
       count("hold_endpoints", base[mode, corner, 9], $$9); \
       count("slew_pins", base[mode, corner, 10], $$10); count("capacitance_pins", base[mode, corner, 12], $$12); \
       count("fanout_pins", base[mode, corner, 13], $$13) }' \
    $(1)/before_func.txt $(1)/before_shift.txt $(1)/$(2)_func.txt $(1)/$(2)_shift.txt > $(3)
endef

ECO_FINAL = 6_final.odb 6_final.def 6_final.v 6_final.sdc 6_final.spef 6_final.gds

.PHONY: eco eco-round eco-figures eco-check-bad eco-probe eco-track-check

# ----------------------------------------------------------------------
# ECO stage
# ----------------------------------------------------------------------

# Rounds run while the last one changed the database and still misses a
# limit. The result is the last round with no figure worse than before,
# or else the input database unchanged. A round that stops on an error
# (routing left with markers, say) ends the rounds, and its error stands
# in the report; its databases stay in kept_N for make eco-probe.
eco:
	rm -rf $(ECO_RESULTS) $(ECO_REPORTS) $(ECO_WORK) $(ECO_LOGS)
	mkdir -p $(ECO_RESULTS) $(ECO_REPORTS) $(ECO_WORK) $(ECO_LOGS)
	@start=$$(date +%s); echo $$start > $(ECO_WORK)/start
	test $(ECO_BASE)/6_final.spef -nt $(ECO_BASE)/6_final.odb || { echo "eco: $(ECO_BASE)/6_final.spef is older than its database"; exit 1; }
	$(call eco_corner_spefs,$(ECO_BASE)/6_final.spef,$(ECO_WORK)/before)
	$(call eco_modes,before,$(ECO_BASE)/6_final.odb,$(ECO_WORK)/before,$(ECO_BASE)/6_final.spef,)
	round=1; input=$(ECO_WORK)/before; database=$(ECO_BASE); \
	while [ $$round -le $(ECO_ROUNDS) ]; do \
	    if ! $(MAKE) --no-print-directory -C $(ECO_ROOT) eco-round ECO_ROUND=$$round ECO_INPUT=$$input \
	        ECO_INPUT_RESULTS=$$database; then \
	        grep -m 1 "^Error\|^\[ERROR\|^eco:" $(ECO_LOGS)/eco_$$round.log > $(ECO_WORK)/failed_$$round.txt \
	            || echo "no error line in $(ECO_LOGS)/eco_$$round.log" > $(ECO_WORK)/failed_$$round.txt; \
	        break; \
	    fi; \
	    test -f $(ECO_WORK)/round$$round/6_final.odb || break; \
	    $(MAKE) --no-print-directory -C $(ECO_ROOT) eco-figures ECO_ROUND=$$round || exit 1; \
	    echo $$round > $(ECO_WORK)/rounds; \
	    awk '$$3 != "typ" && ($$4 < 0 || $$7 < 0 || $$10 + $$12 + $$13 > 0)' $(ECO_WORK)/round$${round}_func.txt \
	        $(ECO_WORK)/round$${round}_shift.txt | grep -q . || break; \
	    input=$(ECO_WORK)/round$$round; database=$(ECO_WORK)/round$$round; round=$$((round + 1)); \
	done
	chosen=input; rounds=$$(cat $(ECO_WORK)/rounds 2>/dev/null || echo 0); \
	for round in $$(seq $$rounds -1 1); do \
	    if ! grep -q . $(ECO_WORK)/round$${round}_worse.txt; then chosen=round$$round; break; fi; \
	done; \
	if [ $$chosen = input ]; then source=$(ECO_BASE); else source=$(ECO_WORK)/$$chosen; fi; \
	for file in $(ECO_FINAL); do cp $$source/$$file $(ECO_RESULTS)/$$file || exit 1; done; \
	echo $$chosen > $(ECO_WORK)/chosen
	rm -f $(ECO_WORK)/*_slow.spef $(ECO_WORK)/*_fast.spef
	{ echo "ECO of $(ECO_BASE)/6_final.odb into $(ECO_RESULTS)"; \
	  for changes in $(ECO_WORK)/changes_*.txt; do echo; echo "$$(basename $$changes .txt | sed 's/changes_/Round /')"; cat $$changes; done; echo; \
	  echo "Slack in ns by the flow's STA, sign-off modes, each corner read from its SPEF:"; \
	  echo "  before: $(ECO_BASE)/6_final.spef, capacitance x$(ECO_SLOW_CAP) slow, x1 typ, x$(ECO_FAST_CAP) fast"; \
	  echo "  roundN: that round's own 6_final.spef, scaled alike"; echo; \
	  printf "%-7s %-6s %-5s %9s %10s %6s %9s %10s %6s %6s %8s %6s %6s\n" \
	      stage mode corner setup tns fail hold tns fail slew worst cap fanout; \
	  cat $(ECO_WORK)/before_func.txt $(ECO_WORK)/before_shift.txt; \
	  for round in $$(seq 1 $$(cat $(ECO_WORK)/rounds 2>/dev/null || echo 0)); do \
	      cat $(ECO_WORK)/round$${round}_func.txt $(ECO_WORK)/round$${round}_shift.txt; done; \
	  echo; \
	  for round in $$(seq 1 $$(cat $(ECO_WORK)/rounds 2>/dev/null || echo 0)); do \
	      if grep -q . $(ECO_WORK)/round$${round}_worse.txt; then \
	          echo "Round $$round is worse than the input in these figures (mode, corner, figure, before, after):"; \
	          sed 's/^/  /' $(ECO_WORK)/round$${round}_worse.txt; \
	          echo "Worst paths and violating pins of round $$round against the nets it changed:"; \
	          cat $(ECO_WORK)/round$${round}_func.txt.cause $(ECO_WORK)/round$${round}_shift.txt.cause | sed 's/^/  /'; \
	      else echo "Round $$round is nowhere worse than the input."; fi; \
	  done; \
	  for failed in $(ECO_WORK)/failed_*.txt; do \
	      test -f $$failed || continue; \
	      echo "$$(basename $$failed .txt | sed 's/failed_/Round /') stopped and was dropped: $$(cat $$failed)"; done; \
	  echo "result  $$(cat $(ECO_WORK)/chosen)"; \
	  echo; echo "run time $$(( ($$(date +%s) - $$(cat $(ECO_WORK)/start)) / 60 )) min"; \
	} > $(ECO_REPORTS)/eco_report.txt
	cat $(ECO_REPORTS)/eco_report.txt

# ----------------------------------------------------------------------
# One round
# ----------------------------------------------------------------------

# ECO_ROUND, ECO_INPUT (corner SPEF prefix of the input) and
# ECO_INPUT_RESULTS (folder of the input's 6_final files). A round that
# repairs nothing leaves no round folder.
ECO_ROUND_DIR = $(ECO_WORK)/round$(ECO_ROUND)

eco-round:
	rm -f $(ECO_RESULTS)/6_*
	ECO_BASE_ODB=$(ECO_INPUT_RESULTS)/6_final.odb ECO_CHANGES=$(ECO_WORK)/changes_$(ECO_ROUND).txt \
	ECO_CHANGED_NETS=$(ECO_WORK)/changed_nets_$(ECO_ROUND).txt ECO_LOG=$(ECO_LOGS)/eco_$(ECO_ROUND).log \
	ECO_SPEF_SLOW=$(ECO_INPUT)_slow.spef ECO_SPEF_FAST=$(ECO_INPUT)_fast.spef \
	ECO_SLOW_CAP=$(ECO_SLOW_CAP) ECO_FAST_CAP=$(ECO_FAST_CAP) \
	ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
	ECO_SLEW_MARGIN=$(ECO_SLEW_MARGIN) ECO_SLEW_LIMIT=$(ECO_SLEW_LIMIT) \
	ECO_REPAIR_PASSES=$(ECO_REPAIR_PASSES) ECO_MAX_DISPLACEMENT=$(ECO_MAX_DISPLACEMENT) \
	ECO_ANTENNA_ROUNDS=$(ECO_ANTENNA_ROUNDS) \
	ECO_KEEP_DIR=$(ECO_WORK)/kept_$(ECO_ROUND) \
	    $(ECO_ORFS) NUM_CORES=$(ECO_THREADS) run RUN_SCRIPT=$(ECO_ROOT)/flow/eco.tcl RUN_LOG_NAME_STEM=eco_$(ECO_ROUND) > /dev/null \
	    || { tail -n 30 $(ECO_LOGS)/eco_$(ECO_ROUND).log; exit 1; }
	if ! grep -q '^status  *copy' $(ECO_WORK)/changes_$(ECO_ROUND).txt; then \
	    cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc && \
	    $(ECO_ORFS) NUM_CORES=$(ECO_THREADS) SKIP_REPORT_METRICS=1 do-6_report > /dev/null && \
	    $(ECO_ORFS) do-gds > /dev/null || { echo "eco: final report or GDS failed, see $(ECO_LOGS)"; exit 1; }; \
	    mkdir -p $(ECO_ROUND_DIR) && \
	    for file in $(ECO_FINAL); do cp $(ECO_RESULTS)/$$file $(ECO_ROUND_DIR)/$$file || exit 1; done; \
	fi

# Figures of a round on its own extraction, and those worse than before
eco-figures:
	$(call eco_corner_spefs,$(ECO_ROUND_DIR)/6_final.spef,$(ECO_ROUND_DIR))
	$(call eco_modes,round$(ECO_ROUND),$(ECO_ROUND_DIR)/6_final.odb,$(ECO_ROUND_DIR),$(ECO_ROUND_DIR)/6_final.spef,$(ECO_WORK)/changed_nets_$(ECO_ROUND).txt)
	$(call eco_worse,$(ECO_WORK),round$(ECO_ROUND),$(ECO_WORK)/round$(ECO_ROUND)_worse.txt)

# ----------------------------------------------------------------------
# A failed round opened
# ----------------------------------------------------------------------

# Each round keeps its repaired database before routing, and a round that
# fails keeps its routed database and marker report, in kept_N of the
# ECO's work folder. The probe lists each marker's neighbourhood against
# the round's input.
ECO_PROBE_ROUND ?= 1
ECO_PROBE_INPUT ?= $(ECO_BASE)/6_final.odb

eco-probe:
	test -f $(ECO_WORK)/kept_$(ECO_PROBE_ROUND)/eco_failed.odb || { echo "eco: round $(ECO_PROBE_ROUND) kept no failed database"; exit 1; }
	ECO_PROBE_ODB=$(ECO_WORK)/kept_$(ECO_PROBE_ROUND)/eco_failed.odb ECO_PROBE_BASE=$(ECO_PROBE_INPUT) \
	ECO_PROBE_DRC=$(ECO_WORK)/kept_$(ECO_PROBE_ROUND)/eco_route_drc.rpt \
	    openroad -no_init -exit $(ECO_ROOT)/flow/eco_probe.tcl > $(ECO_WORK)/kept_$(ECO_PROBE_ROUND)/probe.log 2>&1 \
	    || { tail -n 20 $(ECO_WORK)/kept_$(ECO_PROBE_ROUND)/probe.log; exit 1; }
	grep -v '^\[INFO' $(ECO_WORK)/kept_$(ECO_PROBE_ROUND)/probe.log | tee $(ECO_WORK)/kept_$(ECO_PROBE_ROUND)/probe.txt

# The stage's clock-track move on a kept repaired database: with
# ECO_TRACK_EXPECT=found it must find a cell, as on the round that shorted.
ECO_TRACK_ODB    ?= $(ECO_WORK)/kept_$(ECO_PROBE_ROUND)/eco_repaired.odb
ECO_TRACK_EXPECT ?=

eco-track-check:
	set -o pipefail; ECO_TRACK_ODB=$(ECO_TRACK_ODB) ECO_TRACK_BASE=$(ECO_PROBE_INPUT) ECO_TRACK_EXPECT=$(ECO_TRACK_EXPECT) \
	    openroad -no_init -exit $(ECO_ROOT)/flow/eco_track_check.tcl 2>&1 \
	    | grep -E '^(clock|cells|Error|eco_track)'

# ----------------------------------------------------------------------
# Gates on bad inputs
# ----------------------------------------------------------------------

# The bad router report holds three markers, and a missing report must
# stop the count as well. The bad round is worse than before in seven
# figures and holds one unparsed line. A positive slack that fell, a
# capacitance count that fell and a typical corner that got worse must
# not be flagged.
ECO_BAD = $(ECO_ROOT)/tests/cases/eco_bad

eco-check-bad:
	echo 'source $(ECO_ROOT)/flow/eco_util.tcl; \
	    set count [route_markers $(ECO_BAD)/route_drc.rpt]; \
	    puts "markers $$count"; \
	    if {$$count != 3} { exit 1 }; \
	    if {![catch {route_markers $(ECO_BAD)/missing.rpt} message]} { exit 1 }; \
	    puts $$message' | tclsh
	worse=$$(mktemp); $(call eco_worse,$(ECO_BAD),round1,$$worse); \
	cat $$worse; count=$$(grep -c . $$worse); rm -f $$worse; \
	test $$count -eq 8 || { echo "eco: $$count worse figures found in $(ECO_BAD), 8 expected"; exit 1; }
